torino_acq_eco1_03, torino_acq_17 and acq_tile_21: the release run of 1.1
=========================================================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit 7635388,
started on 2026-12-28 at 05:32 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, 8 threads for each level. It
built the tile (``acq_tile_21``) and the 1.0 top (``torino_acq_17``) side by
side from RTL, then ECO 1 on that top's final database
(``torino_acq_eco1_03``), and ran ``signoff`` on all three configurations
and every project script. No file of the clone changed while it ran. It
took 4 hours 34 minutes from start to the last script. The tile, the 1.0
top and the ECO configuration gave SIGNOFF PASS, and every project script
passed. This is the release run of release 1.1.

.. image:: torino_acq_eco1_03.png

The window x 30 to 56 um, y 136 to 152 um of the ECO's final GDS (``make
eco1-image``), M1 to M4, with the four new gates in red. It is byte for
byte the picture of run torino_acq_eco1_02.

Repeatability
-------------

Commit 7635388 changes no file that the 1.0 flow reads since release 1.0
(the 1.0 design's files are locked), and the runs repeat at the fixed thread
count:

- Tile: the four views are byte for byte the committed ones, and the
  sign-off figures are those of ``acq_tile_15`` to ``acq_tile_20``.
- 1.0 top: ``3_place.odb`` is byte-identical to run torino_acq_16's; the
  log of every stage from synthesis to the final report differs from run
  16's only in times, folder names and the order of synthesis messages, and
  the final netlist and SDC are byte for byte run 16's. The hand-off that ``make signoff`` wrote
  has the top's LEF and three Liberty views byte for byte those committed in
  ``views/``.
- ECO 1: the route stage took out the same 28 nets as run
  torino_acq_eco1_02, its router went 73 violations after the first pass
  and 0 after the second, the hold stage made the same three swaps, and the
  final DEF and netlist are byte for byte those of run torino_acq_eco1_02.
  Its hand-off's LEF and Liberty views are byte for byte those committed in
  ``views/1.1``.

The sign-off figures of all three equal those in ``runs/signoff.csv``
(``record`` 14 of 14 and 15 of 15; the printed figures below are the same
numbers). So the ECO's figures are those of run torino_acq_eco1_02, now
from a clean checkout through ``make`` (in run torino_acq_eco1_02 the ECO's
layout stages ran by hand).

Tile: acq_tile_21
-----------------

RTL to abstract in 45.0 minutes (detailed route 32.1 minutes, 13.7 GiB); its
ECO found no miss and the Vt step swapped no cell. ``signoff run
signoff/acq_tile.toml``: SIGNOFF PASS, 28 passed (3.2 minutes; ``record`` 14
of 14; not applicable: lock, frozen, macros, antenna, levels, faults)::

    figures: synth_cells=20132 die_area_um2=7388.7 core_area_um2=7011.9
             cell_area_um2=4051.8 wire_length_um=1.7996e+05 power_mw=16.468
             period_ns=0.889 setup_slack_ns=0.007916 hold_slack_ns=0.003567
             timed_endpoints=23951 exceptions=1 excepted_endpoints=0

``make tile-scan`` (5 chains, longest 942), ``make tile-regfile`` (2,483.3
um2, read +491.9 ps at SS, +31.0 ps at FF), ``make tile-slvt`` (15.0% of
22,254 cells), ``make top-tile-power`` (16.468 mW), ``make
check-four-state`` (0 unknown of 46,748 control samples), ``make
top-bank-checks`` (6 of 6 runs) and ``make top-mutant-proofs`` (m98, m101)
passed, and on the patched RTL of ``make eco1-src`` so did ``make
eco1-four-state`` (0 of 46,748) and ``make eco1-bank-checks`` (6 of 6).

Top 1.0: torino_acq_17
----------------------

Synthesis 1.5 minutes, floorplan 0.8, placement 9.7, tree 7.0, global route
31.2, route 56.6 (18.5 GiB, 0 violations), ECO 65.4 (21.4 GiB; violations
by pass 15,757, 1,842, 1,281, 16, 2, 2, 0, as on run 16), Vt step 2.6 (no
swap), final 5.9. The hand-off (``make handoff``, 3.5 minutes) wrote its 25
files into ``build/handoff`` before the sign-off.

``signoff run signoff/torino_acq.toml``: SIGNOFF PASS, 30 passed (26.5
minutes; ``rebuilt`` 4 of 4 on the hand-off above, ``record`` 15 of 15; not
applicable: lock, frozen, antenna, faults)::

    figures: bench_search_cycles=68262 synth_cells=43917
             die_area_um2=1.8367e+05 core_area_um2=1.8178e+05
             cell_area_um2=7312.1 wire_length_um=5.5422e+05 power_mw=219.41
             period_ns=0.889 setup_slack_ns=0.021122 hold_slack_ns=0.000447
             timed_endpoints=37000 exceptions=6 excepted_endpoints=96

``make top-scan`` (48 chains, 45,277 flops, longest 991, every chain
shifts), ``make top-slvt`` (14.1% of 51,421 cells), ``make
top-clock-match`` (-3.1 ps at SS, 18.6 ps at FF) and ``make
top-flat-timing`` (func: setup +21.1 ps at SS, hold +0.4 ps at FF; shift:
+2,359.7 ps and +4.4 ps) passed.

ECO 1: torino_acq_eco1_03
-------------------------

``make eco1-route`` started when the 1.0 top's final database was written
and ran beside the 1.0 top's hand-off and scan (29.0 minutes, 20.2 GiB)::

    ECO: 28 nets are routed again: _01213_ _01223_ _01244_ _01532_ _10141_
         _10577_ _10585_ _11190_ _11194_ _11195_ _35058_ _35059_ _38508_
         {bank_win_phase\[6\]} eco1_bank_or_request eco1_bank_req_next
         eco1_state_0_next eco1_state_1_next net10136 net10383 net12698
         net12699 net12784 net7183 net7465 net7467 net7532 net8458
    ECO: 270 nets lose their non-default rule for the route
    [INFO GRT-0014] Routed nets: 28
    ECO: the 1.0 wires of all other nets are kept
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 0.

``make eco1`` then ran the fill (1.5 minutes), the hold swaps (1.4 minutes;
``u_sequencer.ctl[15]``, ``[25]`` and ``[13]`` from LVT to RVT, hold at FF
+0.4 to +3.7 ps on the flow's extraction), the synthesis of the patched RTL
for the equivalence check (1.4 minutes) and the final stage (6.7 minutes).
``make eco1-scan`` (48 chains, 45,277 flops, longest 991, every chain
shifts), ``make eco1-slvt`` (14.1% of 51,425 cells), ``make
eco1-clock-match`` (-3.5 ps at SS, 18.3 ps at FF) and ``make
handoff-eco1`` (25 files into ``build/handoff_eco1``) ran beside the 1.0
top's sign-off.

``signoff run signoff/torino_acq_eco1.toml``: SIGNOFF PASS, 32 passed (29.1
minutes; not applicable: lock, since the clone has no locked limits beside
it, and antenna, since the kit has no antenna rule)::

    PASS  rebuilt, size, structure, design, equiv, crossings, bench,
          placement, parasitics, electrical, slack, corners, frozen, grid,
          coverage, gatesim, macros, constrained, exceptions, clocks, sdc,
          power, lvs, ir, mutants, rtl, routing, drc, levels, goals,
          faults, record (15 of 15)
    figures: bench_search_cycles=68262 synth_cells=43304
             die_area_um2=1.8367e+05 core_area_um2=1.8178e+05
             cell_area_um2=7312.5 wire_length_um=5.5425e+05 power_mw=219.41
             period_ns=0.889 setup_slack_ns=0.021122 hold_slack_ns=0.003743
             timed_endpoints=37000 exceptions=6 excepted_endpoints=96

Among them: ``frozen`` 6 of 6 (ports, pins, pin order, outline, clock tree
and placement unchanged; cells added 4, removed 0, resized 3, moved 0),
``goals`` 4 of 4 (``cells_added`` 4 of at most 4, ``cells_removed`` 0 of 0,
``nets_rerouted`` 24 of at most 28, search 68,262 cycles), ``faults`` 1 of
1 (the 1.0 bridge caught by ``bench:run/test=withdrawn_reads``: "read 3 of
2800c answered OKAY with ffffff94 (-108) (the word of read 1), expected OKAY
with 0000002a (42)"), bench 14 of 14 with the ten runs, gate-level
simulation 20 of 20, coverage 99.8% of lines (854 of 856) and 99.7% of
branches (360 of 361), mutants 30 of 30 and 17 of 20 in control logic
(survivors 98, 101 and 104, as in 1.0), equivalence with the synthesis of
the patched RTL (7,597 registers, 110 outputs, 3,260 macro inputs), routing
(0 opens of 52,703 signal nets, 0 shorts, 0 violations), DRC on 258 rules,
LVS, and ``rebuilt`` 4 of 4 (``views/1.1`` against the hand-off above).
The bench note read "the runs took 47 s in all; over 40 s makes gatesim and
mutants slow" (the 1.0 top's sign-off gave the same note); the machine was
loaded by the steps beside it.

Worst slack by mode and corner (func; shift is the same for hold)::

    setup SS   +21.1 ps  u_bank.g_pair[2].u_pair.u_bin_low.u_sram.u_macro/rd_out[19]
                         -> u_bank.g_pair[2].u_pair.u_bin_low.final_q[17]/D
    hold  SS    +9.5 ps  u_bridge.u_search_err_stretch.stretched -> u_regs.irq/D
    hold  TT   +12.2 ps  u_bank.g_pair[2].u_pair.u_bin_high.final_phase[9]
                         -> u_bank.g_pair[2].u_pair.u_power.stage_phase[9]/D
    hold  FF    +3.7 ps  u_sequencer.ctl[17] -> u_spine_a_ctl.g_stage[0].data_q[16]/D
    output setup SS +154.9 ps (res_tvalid), output hold FF +35.7 ps (res_tdata[9])

Clock-pin slew at TT 28.9 ps; port skew at SS 24.4 ps (core) and 9.9 ps
(AXI); IR drop 0.80% on VDD and 0.70% on VSS; 219.41 mW (the SRAMs at the
assumed power, so an estimate).

``make eco1-flat-timing`` with the tiles' netlists and SPEF of
``acq_tile_21`` passed: func setup at SS +21.1 ps, func hold at FF +3.7 ps,
shift setup at SS +2,359.8 ps, shift hold at FF +4.2 ps (6.2 minutes).

Before and after
----------------

Sign-off figures of release 1.0 (run torino_acq_17, equal to
torino_acq_16) and of release 1.1 (this run), both from this run's
sign-off reports and project scripts:

==========================================  ===================  ===================
Figure                                      1.0 (torino_acq_17)  1.1 (this run)
==========================================  ===================  ===================
Setup, func, SS                             +21.1 ps             +21.1 ps
Hold, FF / TT / SS                          +0.4 / +12.2 /       +3.7 / +12.2 /
                                            +10.1 ps             +9.5 ps
Flat timing, func setup SS / hold FF        +21.1 / +0.4 ps      +21.1 / +3.7 ps
Flat timing, shift setup SS / hold FF       +2,359.7 / +4.4 ps   +2,359.8 / +4.2 ps
Clock-pin slew, TT                          28.9 ps              28.9 ps
Port skew, core / AXI, SS                   24.4 / 9.9 ps        24.4 / 9.9 ps
Static IR drop, VDD                         0.80%                0.80%
Power, workload, TT                         219.41 mW            219.41 mW
Cell area                                   7,312.1 um2          7,312.5 um2
Cells in the final netlist                  51,421               51,425
Wire length                                 554,217 um           554,246 um
Nets with new wires (``nets_rerouted``)     \-                   24 (at most 28)
Router violations, DRC, LVS                 0, pass, pass        0, pass, pass
Clock match at the crossings, SS / FF       -3.1 / 18.6 ps       -3.5 / 18.3 ps
SLVT share                                  14.1%                14.1%
Scan chains                                 48, longest 991      48, longest 991
==========================================  ===================  ===================

Release bars and hand-off
-------------------------

``signoff run signoff/torino_acq_eco1.toml --release``, from a checkout of
commit 7635388 with the locked limits beside it and build/ linked to this
run's build folder, with its own ``--out`` (started at 10:00, beside the
ECO's flat timing only): SIGNOFF PASS, 33 passed (26.6 minutes,
17.9 GiB; not applicable: antenna)::

    PASS  rebuilt (4 of 4), lock (2 of 2), size, design, structure, equiv,
          crossings, bench, placement, frozen, parasitics, electrical,
          slack, corners, coverage, grid, exceptions, clocks, constrained,
          sdc, gatesim, macros, power, lvs, rtl, mutants, ir, routing, drc,
          levels, goals, faults, record (15 of 15)
    SIGNOFF PASS torino_acq_eco1: 33 passed; not applicable: antenna

with the same figures as the run's own sign-off (its bench note read 43 s).

``make handoff-eco1 ECO1_HANDOFF_RUN=torino_acq_eco1_03
ECO1_HANDOFF_TILE=acq_tile_21`` then ran in the release run's clone (3.5
minutes) and wrote the 25 files of the 1.1 hand-off into
``build/handoff_eco1``; the manifest names commit 7635388 without
modification. Its LEF and three Liberty views are byte for byte those in
``views/1.1`` (the ones run torino_acq_eco1_02 wrote), and so are they in
the hand-off that ``make signoff`` itself wrote before the ECO's sign-off
with the run names ``make-signoff``. The manifest is committed as
``views/1.1/MANIFEST``. Against release 1.0 the LEF is byte for byte the
same; the Liberty views differ in area (70,674.336 against 70,673.945 um2)
and in arc values by at most 0.2 ps. The tile's views, GDS and netlist are
those of 1.0.

The 1.0 top's hand-off, written inside the run before its sign-off (3.5
minutes), has the LEF and three Liberty views byte for byte those committed
in ``views/`` for release 1.0; that sign-off's ``rebuilt`` check compared
them (4 of 4). This is the first whole ``make signoff`` recorded here that
ran the hand-off step.

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.
Peak memory is the largest resident set of the step's processes; the
machine column is the most memory in use on the machine during the step
(sampled every 20 s; a dash where the step has no machine figure of its
own).

======================================  ==========  ==========  ==========
Step                                    Minutes     Peak MiB    Machine MiB
======================================  ==========  ==========  ==========
tile: synthesis                         0.8         714         \-
tile: floorplan                         3.5         811         \-
tile: placement                         1.9         1,102       \-
tile: tree                              0.8         1,092       \-
tile: global route                      1.9         1,374       \-
tile: route                             32.1        13,983      \-
tile: ECO                               0.8         1,803       \-
tile: Vt step                           1.4         1,876       \-
tile: final                             1.2         1,460       \-
tile: abstract                          0.8         845         \-
tile: build, RTL to abstract            45.0        13,982      18,032
tile: sign-off                          3.2         6,120       17,124
tile: scan, register file, SLVT, power  1.1         1,033       4,843
four-state, bank checks, mutant proofs  5.5         1,843       15,713
ECO source, four-state, bank checks     4.5         1,842       18,000
top: synthesis                          1.5         775         \-
top: floorplan                          0.8         935         \-
top: placement                          9.7         2,150       \-
top: tree                               7.0         2,038       \-
top: global route                       31.2        3,417       \-
top: route                              56.6        18,985      \-
top: ECO                                65.4        21,900      \-
top: Vt step                            2.6         4,278       \-
top: build, synthesis to Vt step        174.7       21,899      22,627
top: final                              5.9         4,928       5,442
top: hand-off                           3.5         1,725       6,444
top: scan shift                         11.7        4,932       23,418
top: SLVT, clock match                  0.9         1,306       21,830
ECO 1: route                            29.0        20,667      23,418
ECO 1: fill                             1.5         3,027       \-
ECO 1: hold swaps                       1.4         2,408       \-
ECO 1: synthesis of the patched RTL     1.4         575         \-
ECO 1: final                            6.7         4,815       \-
ECO 1: fill to final (``make eco1``)    10.9        4,814       30,384
ECO 1: scan shift                       14.0        4,931       25,275
ECO 1: SLVT, clock match                1.0         1,307       13,576
ECO 1: hand-off                         3.4         1,736       11,546
top: sign-off                           26.5        17,145      30,384
top: flat timing                        8.2         3,312       48,148 (a)
ECO 1: sign-off                         29.1        18,218      48,148 (a)
ECO 1: flat timing                      6.2         3,314       26,980 (b)
======================================  ==========  ==========  ==========

The run started at 05:32:54 and its last step ended at 10:07:01. The ECO's
route began at 08:33 (when the 1.0 top's final database was written), and
the 1.0 top's sign-off began at 09:02 when that route ended, beside the
ECO's fill to final stage and scan.

(a) From 09:31 to 09:37 a ``signoff run --release`` on the ECO
configuration was started by hand beside the ECO's sign-off and the 1.0
top's flat timing, with its OOM score raised to 1000. At 09:36:42 the
machine held 48,148 MiB, and the kernel's OOM killer ended a process of
that hand-started run (7.3 GB resident); no process of ``make signoff`` was
touched, and every step above exited 0. That figure is therefore not one of
``make signoff``; from 09:37 to the end of the ECO's sign-off the machine
peaked at 29,002 MiB. The largest machine figure of ``make signoff``'s own
steps is 30,384 MiB (the 1.0 top's sign-off beside the ECO's final stage
and scan).

(b) Includes the ``--release`` run below, started again beside the ECO's
flat timing alone.

Not done in this run, and listed
--------------------------------

- The floorplan checks (``make tile-check``, ``make top-check``) are not
  steps of ``make signoff`` and were not run on this run's placed databases
  (CI runs them on its own placement). The 1.0 top's picture was not made
  again; the one of run torino_acq_16 stands in the README.
- The ten top bench runs took 47 s together in both top sign-offs of this
  run, against the 40 s that sign-off advises (39 s on an idle machine).
- A refused START across a core reset (design review row A12) is still not
  covered by a bench run.
- The first ``--release`` attempt beside the ECO's sign-off ran the machine
  out of memory and was ended by the OOM killer (note (a) above); it gave no
  verdict and is not counted. The release bar is the second run.
