torino_acq_12: the new tree routed and signed off without its ECO; trial torino_acq_13
=====================================================================================

The top on the RTL of commit 698d576 and the committed views of
``acq_tile_15``, on the placement of ``torino_acq_11``. The tree and the
global route are the trial of that record (scripts of commit b85faed); the
route, the ECO, the Vt step and the final stage were run by direct ORFS calls
with the scripts of commits e38de0a to 139047d (the ECO that keeps unchanged
wires, the Vt step that leaves out size changes, ECO margins of 15 and
10 ps). The tile was rebuilt from the ECO on with those scripts
(``acq_tile_17``): its LEF and Liberty views came out byte for byte as the
committed ones, and its sign-off gave SIGNOFF PASS with the figures of
``acq_tile_15``.

.. image:: torino_acq_12_final.png

The picture shows standard cells by density (grey), the tiles, the three
SRAM kinds, the routed clock nets (red) and the keep-out (hatched).

The ECO's detailed route stopped on DRT-1231 (below), so the database that
went to sign-off is the routed one with only the Vt step's swaps on it.
Sign-off gives SIGNOFF FAIL. The clock-pin slew at TT passes (run 09:
170.6 ps on 71 pins). What fails is what the ECO repairs or what the clock
branches decide: hold at FF on 138 endpoints, up to -22.1 ps, one clock
branch pin 13.4 ps over the slew limit at SS, and the core port registers'
skew at 46.05 ps against 44.45 ps.

Clock tree and global route
---------------------------

As recorded for the trial in ``torino_acq_11``: 78 clock leaves split and
238 leaf buffers moved, flop clock-pin slew 30.1 ps at TT on the estimate,
every SRAM and tile branch within 8.4 ps of its aim, setup -25.8 ps after
the tree and 1,947 hold buffers. The global route had no overflow and
repaired hold at 1,035 endpoints (up to -57.6 ps) until it stopped at
-21.5 ps on ``g_tile[1].u_tile/ctl_in[17]``.

That difference between the two estimates is now traced. A fresh global
route of the tree's database and its estimate, against the placement
estimate (``clock_branch_*``, arrival less aim at SS)::

                        placement   global route
    tile 1 (branch 13)   +37.2 ps    +130.6 ps
    tiles 2 to 7          +6 to +48   +11 to +47
    port groups          -20 to +14  -39 to +34
    flop mean            532.0 ps    568.2 ps

Two causes:

- Tile 1's second repeater had been put on the straight line from its tap
  to the tile, inside tile 2's outline, and the detailed placement at the
  end of the tree step moved it 36 um into the west gap after the branch had
  been aimed. Its pin landed 37 ps late already on the placement estimate.
- Between the tiles only the 12 um channels and the 4 um gap along the west
  strip carry wires below M7. The global router took that branch's wire
  from the west gap south to the channel at y = 168 um, east to the column
  gap and north again: 280 um of wire for 100 um of distance, 49.2 fF on a
  BUFx4 (16.9 fF on the placement estimate), 127 ps where the estimate had
  33 ps. The tree builder's own net from ``max_length8267`` to the leaf of
  spine A load stage 0 ran 211 um on M2 to M4 along a channel, 165 ps at FF
  where the placement estimate had 45 ps.

Commit 4ce8991 keeps branch repeaters out of the blocks and legalizes each
pass before it measures, and aims every branch again at global route on
that step's own estimate (trial ``torino_acq_13`` below).

Route
-----

Detailed route took 75.7 minutes and 19.6 GB with 8 threads and ended with
0 violations.

ECO
---

The extraction of the routed database read setup +11.5 ps and hold
-30.5 ps with the tile margin (tile 0's ``ctl_out`` into tile 1), 228
endpoints under the margins and one slew violation. Design repair took 42
buffers on 131 nets, setup repair three endpoints, hold repair 465
endpoints, and the repair read +22.7 ps and +10.0 ps on its estimates. The
ECO then kept the wires of 50,687 nets and routed 2,087 of 52,774.

Its detailed route found 6,839 violations in the new nets' regions, 1,153
after the first pass, and stopped 20% into the second pass, 45 minutes in
and 53.5 minutes into the stage (23.0 GB)::

    [ERROR DRT-1231] Pin u_bank.g_pair\[3\].u_pair.u_power.out_power\[5\]$_DFF_P_/SI does not have access point

The register had not moved. The router works out pin access from the
abutting cells, and the register's nets kept their wires beside a changed
cell. Commit 70a1d2b routes the nets of every cell in the same row within
1 um of a changed cell again too, and on DRT-1231 takes the wires off the
named cell's nets and routes again, five times at most. A second ECO of this
routed database with that script (in a copy of the build, 1,099 cells
changed, 2,424 with their row neighbours, 3,975 nets to route) was killed by
the out-of-memory killer 21 minutes in, at 20.6 GB, while this run's
sign-off (17.3 GB) and scan simulation ran beside it. It was counted as
failed and started again alone; its result is not part of this record.

Sign-off without the ECO
------------------------

The routed database went through the Vt step unrepaired: 2 cells to a slower
Vt for hold and 1 to a faster one for slew, at setup +11.5 ps and hold
-22.1 ps (no tile margin). The whole ``signoff`` run on its final database::

    PASS  lock, size, design, structure, placement, equiv, crossings, bench,
          coverage, parasitics, corners, grid, exceptions, constrained, sdc,
          gatesim, macros, power, lvs, ir, mutants, rtl, routing, drc, goals
    OPEN  electrical  slew/func/SS: 1 pins over; worst clock_branch_13_2/A 0.3334 ns (at most 0.32)
    OPEN  slack       hold/func/FF: -0.022079 ns, u_feeder.even_q[30]$_DFF_P_/QN to
                      u_feeder.hold_data_q[4]$_DFF_P_/SI; 138 of 18411 endpoints miss,
                      by 0.8516 ns in all (the same in shift; SS 1 endpoint, TT 3)
    OPEN  clocks      port_skew/func/SS/core_clk: 0.04605 ns (at most 0.04445),
                      u_snapshot.cap_ready$_SDFF_PN0_/CLK at 0.5433, mean 0.4973;
                      9 of 124 port registers over (TT 43.0 ps and FF 41.1 ps pass)
    FAIL  levels      acq_tile: no run of its own has judged this GDS
    FAIL  record      power_mw: 87.539, recorded as 219.39; wire_length_um: 5.6781e+05,
                      recorded as 5.554e+05
    SIGNOFF FAIL torino_acq (not signed off): 25 passed; failed: levels, record;
    open: slack, clocks, electrical

The clock-pin slew at TT is 31.7 ps against 60 ps (``u_feeder.hold_data_q[63]``),
setup +11.5 ps at SS, DRC 0 violations, IR drop 0.74%. ``levels`` failed
because the tile's GDS had been written again by the tile's rebuild and no
sign-off of the tile had judged it yet, and the power figure, without the
tile's own run, counted the tiles at nothing. After the tile's sign-off
(``acq_tile_17``: SIGNOFF PASS, setup +7.9 ps, hold +3.6 ps),
``signoff run signoff/torino_acq.toml --only levels,power,ir,record`` with
its own output folder passed all four: power 219.3 mW, IR drop 0.74%.
``runs/signoff.csv`` now holds this run's figures, and ``signoff/pending``
this run's three open items and the flat timing. The whole run took 37.5
minutes and 17.3 GB.

The hold misses are scan-input and SRAM-input paths of the feeder, whose
registers see up to 65 ps of clock skew at FF (``u_feeder.even_q[30]`` at
280.6 ps, ``u_feeder.hold_data_q[4]`` at 346.0 ps), which the ECO repairs
and this database never got. The slew pin is the input of tile 1's third
branch repeater, at the end of the 280 um detour above. The port skew
comes from the port groups' branches, which the global route put -39 to
+34 ps off their aim.

Project scripts
---------------

On the final database, with the tile's netlist and SPEF of ``acq_tile_17``:

- ``make top-scan``: PASS, 48 chains, 45,277 flops, longest 991, shift
  simulated (15 minutes, 4.9 GB).
- ``make top-slvt``: PASS, 14.3% SLVT of 50,747 cells.
- ``make top-clock-match``: PASS, -15.1 ps at SS and +7.2 ps at FF.
- ``make top-clock-slew STAGE_DB=6_final``: PASS, 31.7 ps on the extraction.
- ``make top-flat-timing``: FAIL. func setup at SS -19.5 ps (tile 1's
  ``g_tree[3].u_tree.sum_out[0]`` into tile 2's ``sum_out[9]``: tile 1's
  register clocked at 698.4 ps, tile 2's at 524.7 ps), func hold at FF
  -30.0 ps and shift hold at FF -29.8 ps (tile 0 into tile 1: 292.6 ps
  against 436.5 ps); shift setup passes. Every miss is on a hop out of or
  into tile 1, whose clock pin the branch detour made late.
- ``make top-chain-hops`` (hold at FF, flat against the tiles' views)::

      Mode   Chain    From   To   Abstract       Flat  Flat - abstract
      func   sum         0    1      -10.4      -30.0            -19.6
      func   sum         1    2      133.9      116.0            -17.9
      func   sum         2    3       67.0       47.1            -20.0
      func   sum         3    4       95.6       75.8            -19.8
      func   sum         4    5       39.6       21.2            -18.3
      func   sum         5    6       87.4       71.0            -16.4
      func   sum         6    7       54.7       34.9            -19.8
      func   replica     7    6       76.4       58.0            -18.4
      func   replica     6    5       56.7       47.0             -9.7
      func   replica     5    4       80.3       60.4            -20.0
      func   replica     4    3      101.4      107.5             +6.2
      func   replica     3    2       60.4       42.2            -18.2
      func   replica     2    1       21.0        5.0            -15.9
      func   replica     1    0      159.4      140.0            -19.4

  12 of the 14 func hops read 15.9 to 20.0 ps worse flat, so
  ``TILE_HOLD_MARGIN`` goes from 15 to 20 ps. The seven shift replica hops
  stay untimed flat (clock gates with SE held at 1 pass no edge in sta).
- ``make top-image STAGE_DB=6_final``: the picture above.

Trial torino_acq_13
-------------------

The tree and global route of this run's placement again, with commit
4ce8991 (repeaters kept out of the blocks, legalized before each
measurement; branches aimed again at global route):

=====================================  ==============  ==============
                                       torino_acq_12   torino_acq_13
=====================================  ==============  ==============
tree step: worst branch off its aim    8.4 ps          10.2 ps
tree step: worst tile branch           \-              7.7 ps
tree step: setup, hold buffers         -25.8 ps, 1947  -25.8 ps, 1869
global route: worst branch before aim  130.6 ps (1)    115.6 ps
global route: worst branch after aim   \-              14.6 ps
global route: worst tile branch        \-              9.7 ps
global route: hold endpoints           1,035           999
global route: hold after repair        -21.5 ps        +10.0 ps
global route: stage time               46.2 min        41.0 min
=====================================  ==============  ==============

(1) measured afterwards on a fresh global route of the tree's database.

The re-aim took six passes: the first removed the extra buffers of the late
branches and sized up their repeaters (tile 1 from +115.6 ps to -93.2 ps),
the later ones put extra buffers back and trimmed Vt. Setup after the
step's repair was -64.7 ps at the window gate's enable
(``u_bank.u_win_gate.u_icg/ENA``; run 12: -15.2 ps), not yet looked into.

A fresh global route of the trial's database read -364.1 ps of setup from
spine A load stage 0 to its output registers through an INVx1 that took
798.5 ps: the inverters between spine stages had stayed where global
placement put them, 40 um east of both packed stages (``_49690_`` at
x = 111.4 um, its driver and load at about 60 um). The same kind of net
took 1,219 ps after run 11's fresh ECO route. Commit 0ac7662 moves these
cells with the packing (434 of them on this placement). The trial was not
routed.

Stage times and memory
----------------------

Peak memory is the largest resident set of the stage's processes.

=============================  ==========  ==========
Stage                          Top (min)   Top (MiB)
=============================  ==========  ==========
tree                           10.7        1,952
global route                   46.2        3,407
route                          75.7        19,622
ECO, stopped on DRT-1231       53.5        22,984
second ECO, killed (OOM)       21.4        20,592
Vt step (routed database)      2.7         4,109
final                          6.7         4,911
sign-off                       37.5        17,338
trial tree                     9.6         1,950
trial global route             41.0        3,408
=============================  ==========  ==========
