torino_acq_08: 80-tap tiles, registered handshakes, new tree
============================================================

The first top at 80 taps, built from synthesis on the views of the signed
off tile ``acq_tile_14`` (RTL of commit 3468658). Synthesis, floorplan and
placement read the tile's views from before the tile's last Vt step, which
moved the hold constraints of three ``ctl_in`` pins by a few ps; the tree and
every later stage read the final views. It brings together the
larger floorplan, the registered handshake outputs and a clock tree with
its own branches for port registers, macros and tiles.

.. image:: torino_acq_08_final.png

The picture shows standard cells by density (grey), the tiles, the three
SRAM kinds, the routed clock nets (red) and the keep-out (hatched).

Floorplan
---------

The die is 524.88 x 349.92 um at 1.5:1, derived by the generator from the
tile's abstract (108.594 x 68.040 um): the 60 um west strip with the four
small SRAMs, the 2 x 4 serpentine with channels of 11.982 um (columns) and
11.976 um (rows), the bank at the south-east and the 45 x 45 um keep-out at
the north-east. doc/floorplan.rst derives the sizes. The global route had no
overflow (6.3% of the routing resource used).

Clock tree
----------

The tree is built against the resistance of M6 and M7, on which the clock
nets mostly route (on run 07 the M5 estimate read the core tree 73 ps slower
than extraction). Every SRAM, tile and group of ungated port registers has a
branch of its own from a tap with a repeater every 100 um. After the tree
the port groups lie within 24 ps of the mean (run 07: 143 ps), the SRAMs
within 14 ps of their aim except snapshot SRAM 1 (74 ps early), and the
tiles' clock pins were::

    g_tile[0] +41.6   g_tile[1] +7.6   g_tile[2] +3.9   g_tile[3] +37.7
    g_tile[4] +23.5   g_tile[5] -9.6   g_tile[6] -6.2   g_tile[7] +27.3   (ps, slow)

so three tiles are still 27 to 42 ps late against their target. The AXI
tree took 14 match buffers and came within 3.8 ps (SS) and 9.3 ps (FF) of
the core tree at the crossing flops.

Flow
----

==========================  =========  =========  =============  ==========================
Stage                       WNS (ps)   Hold (ps)  Hold buffers   Note
==========================  =========  =========  =============  ==========================
Placement (ideal clocks)    +0.2       -          -              -
Tree                        -131.2     +10.0      1,891          window gate enable
Global route                -10.6      +10.0      685            no overflow
Route                       -          -          -              0 router violations
ECO, before                 -4.6       -14.6      -              45 slew violations
ECO, after                  +8.7       +5.7       290            0 router violations
Vt swap                     +8.7       +5.7       -              no swap needed
==========================  =========  =========  =============  ==========================

Run 07 took 4,323 hold buffers after the tree; this run took 1,891. The
worst path after the tree ran from the core reset register in the west strip
to the enable of the bank's window clock gate, whose clock arrives 163 ps
before the register's. Repair brought it to -10.6 ps at global route and
the ECO closed it. The ECO's design repair left 37 of 45 slew violations: it
judges slew from its own estimates, which read the long nets shorter than
the extraction does.

Sign-off
--------

The first whole run gave (log lines)::

    PASS  slack        36 of 37 items passed (the one failure: the stale pending row of run 07)
    PASS  drc          3 of 3 items passed, 1520 s (382 of 1,908 windows)
    OPEN  electrical   7 of 13 items passed: slew/func/SS 37 pins over; worst place7081/A 0.4762 ns
    FAIL  gatesim      14 of 16 items passed: synth and final, test=reset_edges from seed 2
    FAIL  clocks       16 of 17 items passed (the one failure: the stale pending row of run 07)
    SIGNOFF FAIL torino_acq (not signed off): 25 passed; failed: gatesim, slack, clocks, record; open: electrical

The record check failed because ``runs/signoff.csv`` held run 07's figures;
it now holds this run's. Figures: setup +8.7 ps at SS, hold +5.7 ps, clock
slew 47.1 ps at TT, port skew 36.3 ps, clock latency 441.4 ps (core) and
487.1 ps (AXI) at SS, 219.9 mW on the workload (an estimate, since the SRAMs'
power is assumed), static IR drop 1.04%, 0 router and DRC violations,
coverage 99.8% of lines and 99.7% of branches, mutants 100% and 95%.

With the figures recorded and the stale pending rows removed, a second whole
run on the same database gave::

    OPEN  electrical   7 of 13 items passed, 248 s
    OPEN  gatesim      14 of 16 items passed, 312 s
    PASS  drc          3 of 3 items passed, 1928 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN torino_acq (not signed off): 28 passed; open: gatesim, electrical; not applicable: frozen, antenna, rebuilt, faults

Project scripts on the final database:

- ``make top-scan STAGE_DB=6_final``: PASS, 48 chains, 45,274 flops,
  longest 991, 660 on ``axi_clk``.
- ``make top-slvt``: PASS, 13.9% SLVT of 47,577 cells.
- ``make top-clock-match CLOCK_DB=6_final``: FAIL at SS, core_clk leads
  axi_clk by -36.5 ps at the crossing flops (limit 30 ps; run 07: -85.0 ps).
  The FF corner was not run, since the target stops at the first corner
  that fails. At global route it read -16.7 ps (SS) and -12.1 ps (FF).
- ``make top-flat-timing``: FAIL. Setup in ``func`` at SS misses by 14.8 ps
  from ``res_tready`` into the enable of the result stream's clock gate, and
  hold at FF by 2.9 ps on chain hop 1 to 2 (``u_control.field_q[3]`` of
  tile 1 into ``u_control.select[7]`` of tile 2). ``shift`` setup passes
  (+2,420.9 ps). The flat session counts port delays from the mean clock
  arrival over all registers, the tiles' included (523.4 ps at SS), while
  sign-off's top timing, which passes, reads the tiles through their views.
  Every other boundary meets hold at FF: chain hops +0.8 ps and more, spines
  +5.6 ps, tile 7 into the bank +12.5 ps, reset and scan ports +56.8 ps.

Not run on this database: ``make handoff`` and flat timing's TT corner.
