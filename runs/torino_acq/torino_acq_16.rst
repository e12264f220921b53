torino_acq_16 and acq_tile_20: the release run
==============================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit f31049e,
started on 2026-12-27 at 10:37 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, 8 threads for each level. The
tile (``acq_tile_20``) and the top (``torino_acq_16``) were built side by
side, the top on the committed tile views. No file of the clone changed
while it ran. It took 3 hours 57 minutes from start to the last script. Both levels
gave SIGNOFF PASS, and every project script passed. This is the release
run of release 1.0.

.. image:: torino_acq_16_final.png

The picture (``make top-image STAGE_DB=6_final``) shows standard cells by
density (grey), the tiles, the three SRAM kinds, the routed clock nets (red)
and the keep-out (hatched). It is byte for byte the picture of run
torino_acq_15.

Repeatability
-------------

Commit f31049e changes no file that the flow reads since commit c133083,
the commit of run torino_acq_15, and the runs repeat at the fixed thread
count. The top's ``3_place.odb`` is byte-identical to run 15's. The tree
step's database differs in 30 bytes of its binary form while its log (every
line but paths) and its DEF are identical; from there each stage's log gave
the same figures as run 15 (global route, branch aims, repair counts, ECO
before and after, violations at each pass of the ECO's route). The
sign-off's figures and every item's text equal run 15's, apart from folder
names and the ``record`` baselines. The tile's four views are byte for byte
the committed ones, and the tile's figures are those of ``acq_tile_15``.

Tile: acq_tile_20
-----------------

Built from RTL to abstract in 48.6 minutes (detailed route 34.7 minutes,
13.7 GiB). Its ECO found no miss and the Vt step swapped no cell. The whole
``signoff`` run gave SIGNOFF PASS (28 passed, 3.5 minutes; ``record`` 14 of
14)::

    figures: synth_cells=20132 die_area_um2=7388.7 core_area_um2=7011.9
             cell_area_um2=4051.8 wire_length_um=1.7996e+05 power_mw=16.468
             period_ns=0.889 setup_slack_ns=0.007916 hold_slack_ns=0.003567
             timed_endpoints=23951 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS acq_tile: 28 passed; not applicable: lock, frozen, macros,
                 antenna, levels, faults

Its scan shift (``make tile-scan``), register-file (``make tile-regfile``:
area 2,483.3 um2, read path +491.9 ps at SS, +31.0 ps at FF), SLVT (15.0%
of 22,254 cells), tile power (16.468 mW), four-state, bank-check and
mutant-proof steps passed.

Top: placement, tree and global route
-------------------------------------

Synthesis 1.5 minutes, floorplan 0.9, placement 11.1, tree 7.7: setup
-30.4 ps, hold +8.7 ps after 2,062 hold buffers, as on run 15. Global route
(41.4 minutes, 3.3 GiB): no overflow, 6.54% of the resources used, M3 the
fullest at 9.74%. The clock branches' re-aim went 24, 11, 3, 1, 1, 0 of 32
branches more than 8 ps off (worst 65.5, 35.4, 21.4, 12.3, 8.2, 8.0 ps).
Hold repair took 316 buffers. Setup repair left the window gate's enable
``u_bank.u_win_gate.u_icg/ENA`` at -71.1 ps (from the core reset register;
recovered after the route, as on runs 14 and 15).

Route and ECO
-------------

Detailed route: 56.2 minutes, 18.5 GiB, 0 violations. The ECO (63.7
minutes, 21.2 GiB) read the routed database's extraction at setup +21.8 ps
and hold -21.8 ps with 2 slew violations, changed 760 cells (1,803 with
their row neighbours), and with ``ECO_REROUTE=guides`` kept the guides of
49,477 nets and routed all 52,662 again in one detailed route::

    pass 0   15,757 violations
    pass 1    1,842
    pass 2    1,281
    pass 3       16
    pass 4        2
    pass 5        2
    pass 6        0      (54 min 20 s, 21.2 GiB peak)

After it, the extraction read setup +21.1 ps, hold +0.4 ps, no slew or
capacitance miss: one round. The Vt step swapped no cell (2.7 minutes), and
the final stage took 5.6 minutes.

(Run 15's record listed this route without pass 1; its table is corrected,
and both runs' logs give the sequence above.)

Sign-off
--------

The whole ``signoff`` run on the final database (25.8 minutes, 16.6 GiB;
the hand-off, the picture and the tile's ``--release`` run ran beside it,
so the machine held 34.5 GiB at its peak)::

    PASS  size, placement, equiv, structure, design, crossings, bench,
          coverage, electrical, parasitics, slack, corners, grid, gatesim,
          exceptions, constrained, clocks, sdc, power, macros, lvs, mutants,
          ir, rtl, routing, drc, levels, goals, record (15 of 15)
    SIGNOFF PASS torino_acq: 29 passed; not applicable: lock, frozen,
                 antenna, rebuilt, faults

``lock`` was not applicable in the clone (no locked limits beside it) and
``rebuilt`` because commit f31049e listed no top view; both are judged in
the ``--release`` run below.

Worst slack by mode and corner (func; shift is the same for hold)::

    setup SS   +21.1 ps  u_bank.g_pair[2].u_pair.u_bin_low.u_sram.u_macro/rd_out[19]
                         -> u_bank.g_pair[2].u_pair.u_bin_low.final_q[17]/D
    hold  SS   +10.1 ps  u_bridge.u_search_err_stretch.stretched -> u_regs.irq/D
    hold  TT   +12.2 ps  u_bank.g_pair[2].u_pair.u_bin_high.final_phase[9]
                         -> u_bank.g_pair[2].u_pair.u_power.stage_phase[9]/D
    hold  FF    +0.4 ps  u_sequencer.ctl[15] -> u_spine_a_ctl.g_stage[0].data_q[14]/D
    output setup SS +153.1 ps (res_tvalid), output hold SS +95.9 ps (res_tdata[9])

Other figures: 51,421 cells of 7,312.1 um2, 554,217 um of wire and 514,041
vias, 219.41 mW (the tiles at their own runs' 16.47 mW, the SRAMs at the
assumed power, so an estimate), IR drop 0.80% (5.62 mV), DRC clean on the
258 rules run (0 router violations; 146,017 markers in the 17 rules that
stock blocks break too are not judged), LVS passes. Clock-pin slew at TT
28.9 ps against 60 ps; mean clock arrival at the top's registers 509.0 ps
(core) and 535.0 ps (AXI) at SS, 387.7 and 403.6 ps at TT, 321.1 and 329.6
ps at FF.

Project scripts
---------------

On the final database, with the tile's netlist and SPEF of ``acq_tile_20``:

- ``make top-scan``: PASS, 48 chains, 45,277 flops, longest 991, every
  chain shifts its pattern with the traced length and polarity (13.6
  minutes, 4.8 GiB).
- ``make top-slvt``: PASS, 14.1% SLVT of 51,421 cells.
- ``make top-clock-match``: PASS, -3.1 ps at SS and 18.6 ps at FF (limit
  30 ps).
- ``make top-flat-timing``: PASS. func setup at SS +21.1 ps, func hold at
  FF +0.4 ps, shift setup at SS +2,359.7 ps, shift hold at FF +4.4 ps. Hold
  on the boundaries at FF in func, as on run 15::

      chain hop 0 to 1                   22.1 ps
      chain hop 1 to 2                   50.0
      chain hop 2 to 3                   39.7
      chain hop 3 to 4                   48.5
      chain hop 4 to 5                   28.5
      chain hop 5 to 6                   54.5
      chain hop 6 to 7                   15.9
      spines into the tiles              48.8
      tile 7 into the bank               31.8
      reset and scan ports of the tiles  56.1

The floorplan checks are not steps of ``make signoff`` (CI runs them on its
own placement); run afterwards on this run's placed databases, ``make
tile-check`` gave FLOORPLAN CHECK PASSED and ``make top-check`` TOP
FLOORPLAN PASS.

Release bars and hand-off
-------------------------

``make handoff HANDOFF_RUN=torino_acq_16 HANDOFF_TILE_RUN=acq_tile_20`` ran
in the release run's clean clone after the final stage (about 4 minutes,
beside the sign-off) and wrote all 25 files; the manifest names commit
f31049e without modification. The top's three timing models have no
combinational arc, and the view script found no boundary path through an
SRAM at any corner (``sram_paths 0``). Against run 15's trial hand-off the
LEF, the six Liberty views and the netlists are byte for byte the same; the
SPEF differs only in its ``*DATE`` line, and the GDS in 1,518 bytes of date
stamps (KLayout's layout comparison finds the two layouts equal).

The top's LEF and Liberty views and the manifest were then committed in
``views/``, with a ``[[rebuilt]]`` table for them in the top's sign-off
configuration and a hand-off step before the top's sign-off in
``scripts/signoff_all.sh``. From that checkout, on the release run's
databases:

- ``signoff run signoff/acq_tile.toml --release``: SIGNOFF PASS, 29 passed
  (``lock`` included).
- ``signoff run signoff/torino_acq.toml --release``: SIGNOFF PASS, 31 passed
  (25 minutes): ``lock`` 2 of 2, ``rebuilt`` 4 of 4 (the committed top LEF
  and three Liberty views against this run's hand-off), ``record`` 15 of 15;
  not applicable: frozen, antenna, faults.

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.
Peak memory is the largest resident set of the step's processes; the
machine column is the most memory in use on the machine during the step
(sampled every 20 s; a dash where no sample fell inside the step).

=====================================  ==========  ==========  ==========
Step                                   Minutes     Peak MiB    Machine MiB
=====================================  ==========  ==========  ==========
tile: synthesis                        0.8         714         \-
tile: floorplan                        3.9         812         \-
tile: placement                        2.1         1,101       \-
tile: tree                             0.8         1,092       \-
tile: global route                     1.9         1,374       \-
tile: route                            34.7        13,984      \-
tile: ECO                              1.0         1,803       \-
tile: Vt step                          1.5         1,876       \-
tile: final                            1.3         1,449       \-
tile: abstract                         0.8         844         \-
tile: build, RTL to abstract           48.6        13,984      18,023
tile: sign-off                         3.5         6,120       17,422
tile: scan, register file, SLVT, power 1.0         1,033       4,940
four-state, bank checks, mutant proofs 5.6         1,843       5,875
top: synthesis                         1.5         775         \-
top: floorplan                         0.9         935         \-
top: placement                         11.1        2,151       \-
top: tree                              7.7         2,036       \-
top: global route                      41.4        3,418       \-
top: route                             56.2        18,989      \-
top: ECO                               63.7        21,659      \-
top: Vt step                           2.7         4,278       \-
top: build, synthesis to Vt step       185.2       21,658      22,386
top: final                             5.6         4,928       5,446
top: sign-off                          25.8        17,045      35,375
top: scan shift                        13.6        4,932       31,520
top: clock match, SLVT                 0.8         1,306       21,592
top: flat timing                       6.3         3,316       23,297
=====================================  ==========  ==========  ==========

The machine column of the top's build covers all of its stages, the tile's
build and checks beside its first hour included. The machine figures of
the top's sign-off and the scripts after it include the hand-off, the
picture and both ``--release`` sign-off runs, started by hand beside them;
the steps before the hand-off peaked at 22,386 MiB (in the top's ECO), and
no later step's own processes exceeded 17,045 MiB.
