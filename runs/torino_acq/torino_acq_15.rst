torino_acq_15 and acq_tile_19: make signoff from a clean checkout
=================================================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit c133083,
started on 2026-12-27 at 04:28 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, 8 threads for each level, on a
new machine (no earlier build). The tile (``acq_tile_19``) and the top
(``torino_acq_15``) were built side by side, the top on the committed tile
views. No file of the clone changed while it ran. It took 4 hours 0
minutes from start to the last script.

.. image:: torino_acq_15_final.png

The picture shows standard cells by density (grey), the tiles, the three
SRAM kinds, the routed clock nets (red) and the keep-out (hatched).

The tile gave SIGNOFF PASS. The top's ECO finished in one round for the
first time at the top, and every timing, clock, electrical, power, IR,
routing, DRC and LVS check of its sign-off passed. The run's verdict was
SIGNOFF FAIL on two bookkeeping items only: ``slack`` failed because the
pending row ``torino_acq:slack`` had nothing left under it, and ``record``
failed because ``runs/signoff.csv`` held run 14's hold slack (-22.4 ps,
now +0.4 ps). Every project script passed, flat timing included.

Tile: acq_tile_19
-----------------

The tile was built from RTL to abstract in 49.9 minutes (detailed route
34.5 minutes, 13.7 GiB). Its ECO found no miss at either corner and passed
the routed database on; the Vt step swapped no cell. Its LEF and its three
Liberty views came out byte for byte as the committed ones in ``views/``.
The whole ``signoff`` run gave SIGNOFF PASS (28 passed, 3.2 minutes) with
the figures of ``acq_tile_15``: setup +7.9 ps, hold +3.6 ps, 4,051.8 um2 of
cells, 16.47 mW, 179,960 um of wire. Its scan shift, register-file, SLVT,
tile power, four-state, bank-check and mutant-proof steps passed.

Top: placement, tree and global route
-------------------------------------

Synthesis 1.6 minutes, floorplan 1.0, placement 12.1. The tree step (8.2
minutes) gave the same result as run 14 (the same scripts): setup -30.4
ps, hold +8.7 ps after 2,062 hold buffers, one root delay buffer, and flop
clock-pin slew at TT of 30.4 ps on the placement estimate (``make
top-clock-slew``, limit 48 ps).

Global route (41.5 minutes, 3.3 GiB) had no overflow (6.5% of the
resources used, M3 the fullest at 9.7%). On its own estimate 24 of the 32
clock branches first landed more than 8 ps off (worst 65.5 ps, the
accumulator and port SRAMs early by up to 38.1 ps); the re-aim, which now
takes a buffer away or sizes the repeaters up once the Vt trim has no step
left (commit 230de88), brought them to 11, 3, 1 and then 0 of 32 in five
passes (worst 8.0 ps; run 14 left tiles 2 and 6 at +12.5 and +11.2 ps).
Setup repair left one endpoint at -71.1 ps, the window gate's enable
``u_bank.u_win_gate.u_icg/ENA`` from the core reset register (as on run
14, recovered after the route). Hold repair took 316 buffers, 955
endpoints, and left +1.5 ps (margin 10 ps). Clock-pin slew at TT on the
global-route estimate: 32.9 ps.

Route
-----

Detailed route took 62.3 minutes and 18.7 GiB and ended with 0 violations.

ECO
---

The ECO (63.8 minutes, 20.8 GiB) read the routed database's extraction at
setup +21.8 ps and hold -21.8 ps (with the tiles' 28 ps hold uncertainty),
with 2 slew violations and 108 endpoints under zero. The AXI match added no
chain buffer (core ahead of AXI by 2.2 ps at SS and 19.0 ps at FF). Design
repair resized 26 cells and took 40 buffers on 131 nets, setup repair found
nothing, hold repair took 11 buffers for 232 endpoints, and the repair read
+21.8 ps and +10.0 ps on its estimates. 760 cells changed, 1,803 with their
row neighbours.

With ``ECO_REROUTE=guides`` the wires of all 49,477 kept nets were taken
off and their guides kept, and one detailed route routed every net::

    pass 0   15,757 violations
    pass 1    1,842
    pass 2    1,281
    pass 3       16
    pass 4        2
    pass 5        2
    pass 6        0      (54 min 58 s in all, 20.8 GiB peak)

(This table is corrected from the router's log: its first version left out
pass 1, so that the later counts and their times stood one pass early.)

No DRT-1231 came up, and antenna checks found nothing. The extraction
after the route read setup +21.1 ps, hold +0.4 ps and no slew or
capacitance miss, so no second round was needed (commit c133083 would have
kept the first round's wires in it, and let the first round stand on
DRT-1231). This is the first top ECO to finish: the routing is fresh but
follows the kept guides, and setup moved by 0.7 ps through it.

Sign-off
--------

The Vt step swapped no cell (2.6 minutes) and the final stage took 5.6
minutes. The whole ``signoff`` run on the final database (23.2 minutes,
16.9 GiB)::

    PASS  size, placement, equiv, structure, design, crossings, bench,
          coverage, parasitics, electrical, corners, grid, constrained,
          exceptions, clocks, sdc, gatesim, macros, power, lvs, mutants,
          ir, rtl, routing, drc, levels, goals
    FAIL  slack   nothing fails under the pending row torino_acq:slack
    FAIL  record  hold_slack_ns: 0.000447, recorded as -0.022406 (within 0.0178)
    SIGNOFF FAIL torino_acq (not signed off): 27 passed; failed: slack, record

Worst slack by mode and corner (func; shift is the same for hold)::

    setup SS   +21.1 ps  u_bank.g_pair[2].u_pair.u_bin_low.u_sram.u_macro/rd_out[19]
                         -> u_bank.g_pair[2].u_pair.u_bin_low.final_q[17]/D
    hold  SS   +10.1 ps  u_bridge.u_search_err_stretch.stretched -> u_regs.irq/D
    hold  TT   +12.2 ps  u_bank.g_pair[2].u_pair.u_bin_high.final_phase[9]
                         -> u_bank.g_pair[2].u_pair.u_power.stage_phase[9]/D
    hold  FF    +0.4 ps  u_sequencer.ctl[15] -> u_spine_a_ctl.g_stage[0].data_q[14]/D
    output hold FF +35.7 ps, output setup SS +153.1 ps (res_tvalid)

Other figures: 7,312.1 um2 of cells, 554,220 um of wire, 219.41 mW (the
tiles at their own runs' 16.47 mW, the SRAMs at the assumed power), IR drop
0.80% on VDD and 0.70% on VSS, DRC clean on the 258 rules run (0 router
violations; 146,017 markers in the 17 rules that stock blocks break too are
not judged), LVS by tracing passes, 0 opens and 0 shorts on 52,699 nets.
Clock-pin slew at TT 28.9 ps against 60 ps; core port skew 24.4 ps at SS
(25.5 TT, 24.9 FF) against 44.45 ps, AXI 9.9 ps; mean clock arrival at the
top's registers 509.0 ps (core) and 535.0 ps (AXI) at SS. Worst data slew
317.1 ps against 320 ps at SS, worst load 13.1 fF against 23.0 fF.

The hold at FF is met by 0.4 ps: the ECO repaired to a 10 ps margin on the
old extraction, and the fresh route took 9.6 ps of it on the spine's stage
0 inputs from the sequencer.

Project scripts
---------------

On the final database, with the tile's netlist and SPEF of ``acq_tile_19``:

- ``make top-scan``: PASS, 48 chains, 45,277 flops, longest 991, shift
  simulated (11.6 minutes, 4.8 GiB).
- ``make top-slvt``: PASS, 14.1% SLVT of 51,421 cells.
- ``make top-clock-match``: PASS, the AXI tree 3.1 ps behind the core tree
  at SS and 18.6 ps ahead at FF at the crossing registers (limit 30 ps).
- ``make top-flat-timing``: PASS. func setup at SS +21.1 ps, func hold at
  FF +0.4 ps, shift setup at SS +2,359.7 ps, shift hold at FF +4.4 ps (run
  14: -22.4 and -8.8 ps). Hold on the boundaries at FF in func::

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

- ``make top-image STAGE_DB=6_final``: the picture above.

Records renewed on this database
--------------------------------

``signoff/pending`` loses its two rows (``torino_acq:slack`` and
``flat_timing``), under which nothing fails, and ``runs/signoff.csv`` takes
this run's figures from ``signoff run signoff/torino_acq.toml --record`` on
the same final database, run from the checkout with those two files
renewed (23 minutes)::

    N/A   record  13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS torino_acq: 29 passed; not applicable: frozen, antenna,
                 rebuilt, faults, record

In that checkout the ``lock`` check ran (the clean clone had no locked
limits beside it) and passed. With the renewed records, ``signoff run
signoff/torino_acq.toml --release`` on the same database gave SIGNOFF PASS
(30 passed, ``record`` 15 of 15 among them; 29 minutes), and ``signoff run
signoff/acq_tile.toml --release`` on ``acq_tile_19`` gave SIGNOFF PASS (29
passed).

The clean run itself stays SIGNOFF FAIL on those two items: a run from a
commit cannot pass ``record`` when its figures move, so the release run is
the next whole ``make signoff``, from the commit that holds these records;
at a fixed thread count its figures should repeat these (the tile's have,
four times), and that run will show it. As a first check, the top's
synthesis, floorplan, placement and tree were built again from a fresh
clone of commit 104b161 (which changes no file that the flow reads since
c133083): ``3_place.odb`` and ``4_cts.odb`` came out byte-identical to this
run's (SHA-1 55ed517d... and c81868ef...). Global route and the later
stages were not repeated.

``make handoff HANDOFF_RUN=torino_acq_15 HANDOFF_TILE_RUN=acq_tile_19``
wrote all 25 files of the hand-off from these databases in 10 minutes, as a
trial of the target (its manifest carries the working tree's commit with
``-modified``, so it is not a release). The top's three timing models have
no combinational arc, and no boundary path of the top passes an SRAM at any
corner.

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.
Peak memory is the largest resident set of the step's processes; the
machine column is the most memory in use on the machine during the step
(sampled every 20 s).

=====================================  ==========  ==========  ==========
Step                                   Minutes     Peak MiB    Machine MiB
=====================================  ==========  ==========  ==========
tile: build, RTL to abstract           49.9        13,984      17,764
tile: sign-off                         3.2         6,130       16,518
tile: scan, register file, SLVT, power 1.3         1,034       4,110
four-state, bank checks, mutant proofs 5.7         1,843       13,737
top: synthesis                         1.6         775         \-
top: floorplan                         1.0         936         \-
top: placement                         12.1        2,151       \-
top: tree                              8.2         2,036       \-
top: global route                      41.5        3,416       \-
top: route                             62.3        19,186      \-
top: ECO                               63.8        21,303      \-
top: Vt step                           2.6         4,278       \-
top: build, synthesis to Vt step       193.0       21,302      21,855
top: final                             5.6         4,849       5,117
top: sign-off                          23.2        17,345      28,225
top: scan shift                        11.6        4,932       4,163
top: clock match, SLVT                 0.9         1,306       1,842
top: flat timing                       6.1         3,313       4,074
=====================================  ==========  ==========  ==========

The machine column of the top's build covers all of its stages, the tile's
build and checks beside its first hour included. A scan shift's machine
figure below its own peak is the 20 s sampling missing the peak.
