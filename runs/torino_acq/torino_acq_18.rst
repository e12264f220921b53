torino_acq_18 and acq_tile_22: the new layout for the abort sums, shift hold and skew window
=============================================================================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit cf439ee,
started on 2026-12-29 at 00:40 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, 8 threads for each level. It is
the first layout built from RTL since release 1.0, and it carries three
changes against release 1.1:

- The sequencer keeps the head stream's shifts on their schedule for 13
  cycles after an abort, so that the slots already issued meet their own
  chips in tile 7. On release 1.1 the head stream stopped in the cycle of the
  abort, and words near the cut held neither the sum of the completed windows
  nor that of those and the cut window. ECO 1's bridge change is part of the
  RTL now.
- Shift mode holds the SE pins of the scan flops at 1, where it held the
  ``scan_en`` port. OpenSTA disables the CLK to GCLK arc of an ICG whose SE
  is constant 1, so every flop behind a clock gate had no clock in shift,
  and the hold of its SI pin was timed in neither mode.
- The crossings between ``core_clk`` and ``axi_clk`` carry the SoC's pin
  skew window (``axi_clk`` from 40 ps before to 20 ps after ``core_clk``) as
  inter-clock uncertainty: setup 67 ps and hold 28 ps from core to AXI, setup
  47 ps and hold 48 ps from AXI to core.

Three commits went into the clone while it ran, each after the steps that
read the files it changes and before those that read them next:

- b7b67a1 (at 01:50, after the tile's sign-off had failed ``constrained``):
  the tile's shift constraints give ``scan_en`` its input delay, since the
  port is no longer held by case analysis there. The tile's sign-off was run
  again by hand on the same database.
- 589109d (at 03:32, before the top's final stage): the top bench's run
  ``abort_sums``. At cf439ee the bench held an unfinished draft of it that
  did not compile, which failed the bank checks of the tile job.
- ba954b7 (at 03:48, after the hand-off and before the top's sign-off): the
  top's Liberty views and manifest from this run's hand-off in ``views/``.

None of the three changes a file that the flow reads.

.. image:: torino_acq_18_final.png

The picture (``make top-image STAGE_DB=6_final``) shows standard cells by
density (grey), the tiles, the three SRAM kinds, the routed clock nets (red)
and the keep-out (hatched). The floorplan is that of release 1.0.

Tile: acq_tile_22
-----------------

Built from RTL to abstract in 52.6 minutes (detailed route 36.6 minutes,
13.7 GiB), beside the top. Its four views are byte for byte the committed
ones, and its figures equal those of acq_tile_15. The sign-off inside
``make signoff`` failed one item::

    FAIL  constrained  18 of 19 items passed
          fail input_delay/shift: 1 inputs have no set_input_delay: scan_en

With commit b7b67a1, ``signoff run signoff/acq_tile.toml`` on the same
database gave SIGNOFF PASS (28 passed; 24,004 timed endpoints against
23,951 before, since the flops behind the register file's gates are now
timed in shift). Hold in shift is +22.7 ps at SS, +10.1 ps at TT and +3.6 ps
at FF, equal to func. Its scan shift, register-file, SLVT, tile power,
four-state and mutant-proof steps passed; the bank checks did not build at
cf439ee (above) and pass at 38adaf5 (below).

Top: placement, tree and global route
-------------------------------------

Synthesis 1.9 minutes (43,759 cells against 43,917 in 1.0), floorplan 1.1,
placement 15.3, tree 8.8. The tree's hold repair inserted 5,756 buffers
against 2,062 in run 16, for the crossings' new hold uncertainty; setup
after the tree +1.2 ps, hold +7.2 ps. Global route (26.5 minutes, 3.3 GiB):
no overflow, 6.34% of the resources used, M3 the fullest::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2       2522538   217778     8.63%     0
    M3       3167814   301991     9.53%     0
    M4       2426779   153186     6.31%     0
    M5       2670159   115252     4.32%     0
    M6       2005171   121319     6.05%     0
    M7       1953098    25532     1.31%     0

The clock branches' re-aim went 20, 7, 5, 4, 3, 3, 3 of 29 branches more
than 8 ps off (worst 42.9 ps at pass 0, 11.4 ps from pass 3 on, where the
sink buffers of branches 12 and 22 reached the end of the Vt range). Hold
repair took 819 buffers, and setup repair ended at +2.7 ps
(``u_bank.g_pair[0].u_pair.u_bin_high.u_sram.u_macro/wd_in[15]``).

Route and ECO
-------------

Detailed route: 52.8 minutes, 18.4 GiB, 14,922, 1,783, 1,231, 15, 5, 5 and
0 violations at its passes. The ECO (63.1 minutes, 20.9 GiB) read the routed
database's extraction at setup +12.4 ps and hold -16.7 ps, repaired to
setup +15.3 ps and hold +10.0 ps, changed 1,524 cells (3,303 with their row
neighbours) and routed again with the guides of 49,772 nets kept: 14,779,
1,750, 1,147, 8 and 0 violations. After it the extraction read setup
+16.3 ps and hold +1.8 ps with no slew or capacitance miss: one round. The
Vt step swapped no cell, and the final stage took 7.8 minutes.

Sign-off
--------

The whole ``signoff`` run on the final database inside ``make signoff``
(42.1 minutes, 17.1 GiB; CI ran beside it)::

    FAIL  levels   0 of 1: acq_tile: build/signoff/acq_tile/report.json says FAIL
    FAIL  record   14 of 15: wire_length_um: 5.373e+05, recorded as 5.5422e+05
    SIGNOFF FAIL torino_acq (not signed off): 29 passed; failed: levels, record;
                 not applicable: lock, frozen, antenna

Every other check passed, ``rebuilt`` 4 of 4 against the views committed at
ba954b7 and ``faults`` 2 of 2: the 1.1 sequencer is caught by
``abort_sums`` (``38 words hold neither sum, the first bin 0 I phase 603
reads -76, windows 0 to 0 give -12 and 0 to 1 give -74``) and the 1.0
bridge by ``withdrawn_reads``. The two failures are the tile's report of the
failed first run and the wire length, 3% under the 1.1 figure. The runs that
renewed them are under "Record run" below.

Worst slack by mode and corner::

    setup func SS   +16.3 ps  u_bank.g_pair[2].u_pair.u_bin_low.u_sram.u_macro/rd_out[1]
                              -> u_bank.g_pair[2].u_pair.u_bin_low.final_i[16]/D
    hold  func SS   +19.8 ps  u_bridge.st_ks_slots[0] -> u_bridge.u_search_err_stretch.stretched/SI
    hold  func TT   +14.4 ps  u_bank.request_bin[2] -> u_bank.g_pair[0].u_pair.u_bin_high.win_read/D
    hold  func FF    +1.8 ps  the same path
    hold  shift     +19.8 ps (SS), +14.4 ps (TT), +1.8 ps (FF), the same paths
    setup shift SS  +1,926 ps scan_en -> u_bank.g_pair[3].u_pair.u_peak_high.u_state_gate.u_icg/SE

Other figures: 53,428 cells of 7,414.5 um2, 537,302 um of wire and 513,647
vias, 219.44 mW (SRAMs at the assumed power, so an estimate), IR drop 0.87%
on VDD and 1.15% on VSS against 2.0%, DRC clean on the 258 rules run
(146,291 markers in the rules that stock blocks break too are not judged),
LVS passes, 37,201 timed endpoints (37,000 in 1.1). Clock-pin slew at TT
29.0 ps; core port skew 23.2 ps at SS and 34.2 ps at FF against 44.45 ps;
mean clock arrival at the top's port registers 503.5 ps (core) and 489.6 ps
(AXI) at SS, 385.5 and 368.7 ps at TT, 319.1 and 300.6 ps at FF.

Project scripts
---------------

- ``make top-scan``: PASS, 48 chains, 45,296 flops, longest 994 (19.1
  minutes).
- ``make top-slvt``: PASS, 12.6% SLVT of 53,428 cells.
- ``make top-clock-match``: PASS, the AXI tree 1.6 ps ahead of the core tree
  at SS and 17.1 ps ahead at FF at the crossing registers (limit 30 ps).
- ``make top-flat-timing``: func setup at SS +16.3 ps, func hold +19.8 ps at
  SS, +14.4 ps at TT and +1.8 ps at FF. Worst crossing each way, the skew
  window counted::

      core_clk to axi_clk   setup SS +91.1   hold SS +63.3   TT +32.4   FF  +9.0 ps
      axi_clk to core_clk   setup SS +97.1   hold SS +143.8  TT +64.6   FF +20.6 ps

  The core-to-AXI hold at FF ends at ``u_regs.irq`` from
  ``u_bridge.u_ks_err_stretch.stretched``. In shift, setup at SS +1,926.0
  ps, hold +19.8 ps at SS, +14.4 ps at TT and +1.8 ps at FF, with every
  scan flop clocked (20.7 minutes for the eight sessions).
- ``make top-chain-hops``: PASS, worst flat hold on a chain hop 13.6 ps (the
  func sum hop from tile 2 to tile 3). Flat timing reads a hop up to
  20.4 ps worse than the tiles' Liberty views do (the func replica hop from
  tile 5 to tile 4), 0.4 ps beyond the 20 ps ``TILE_HOLD_MARGIN`` that the
  tile keeps for it; the flat figure is the one that holds.
- On the tile's databases: ``make tile-scan``, ``make tile-regfile``,
  ``make tile-slvt``, ``make top-tile-power``, ``make check-four-state`` and
  ``make top-mutant-proofs`` passed. ``make top-bank-checks`` did not build
  at cf439ee; CI on commit 38adaf5, the same RTL, gave BANK CHECKS PASS, 7
  of 7 runs, ``abort_sums`` among them.

Record run
----------

After ``make signoff`` had ended its sign-off steps, two runs on the same
databases renewed what the first runs had left failed, in the run's clone
at commit ba954b7 with b7b67a1 in it:

- ``signoff run signoff/acq_tile.toml`` into the tile's own folder, which
  the top's ``levels`` check reads: SIGNOFF PASS, 28 passed (4.4 minutes).
- ``signoff run signoff/torino_acq.toml --record`` into a folder of its own,
  started beside the flat timing and the chain hops (44.0 minutes)::

      PASS  ... rebuilt 4 of 4, levels 1 of 1, goals 1 of 1, faults 2 of 2
      N/A   record  13 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS torino_acq: 30 passed; not applicable: lock, frozen,
                   antenna, record

  Its figures equal those of the first run. ``lock`` is not applicable in a
  clone without the locked limits beside it; ``signoff lock`` passes in the
  checkout. ``runs/signoff.csv`` holds the figures it wrote, so ``record``
  is judged against them from now on.

Before-and-after
----------------

========================  ==========================  ==========================
Figure                    Release 1.1 (eco1_03)       torino_acq_18
========================  ==========================  ==========================
Setup, func SS            +21.1 ps                    +16.3 ps
Hold, func FF             +3.7 ps                     +1.8 ps
Hold, shift FF            not timed behind gates      +1.8 ps, every scan flop
Crossing hold, FF         no window counted           +9.0 ps with the window
Cells (final netlist)     51,425                      53,428
Cell area                 7,312.1 um2                 7,414.5 um2
Wire length               554,246 um                  537,302 um
IR drop                   0.80%                       1.15%
Power (estimate)          219.4 mW                    219.4 mW
Words wrong after ABORT   38 to 52 a cut              0
========================  ==========================  ==========================

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.

=====================================  ==========  ==========
Step                                   Minutes     Peak MiB
=====================================  ==========  ==========
tile: build to abstract                52.6        13,981
tile: sign-off (failed, see above)     4.4         6,129
top: synthesis                         1.9         774
top: floorplan                         1.1         935
top: placement                         15.3        2,059
top: tree                              8.8         2,018
top: global route                      26.5        3,411
top: detailed route                    52.8        18,807
top: ECO                               63.1        21,416
top: Vt step                           3.4         4,271
top: final                             7.8         4,917
top: hand-off                          4.6         1,736
top: scan shift                        19.1        4,943
top: clock match                       1.2         1,304
top: sign-off                          42.1        17,547
top: flat timing                       20.7        3,319
top: chain hops                        5.8         3,300
=====================================  ==========  ==========

``make signoff`` ended at 05:15, 4 hours 35 minutes after it started; the
machine held 31.3 GiB at its peak, during the flat timing (the record run
below had started beside it).

Not run or not passed in this run
---------------------------------

- The bank checks of the tile job did not build (bench draft at cf439ee).
- The tile's and the top's sign-off inside ``make signoff`` failed as above.
- This run is not a sign-off of a landed commit with its views committed
  from the start: that whole ``make signoff`` has not been run.
- The floorplan checks (``make tile-check``, ``make top-check``) were not
  run on this run's databases; CI ran them on its own placement of commit
  38adaf5 and they passed.
