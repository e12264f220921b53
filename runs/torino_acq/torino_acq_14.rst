torino_acq_14 and acq_tile_18: make signoff from a clean checkout
=================================================================

The whole ``make signoff`` (``scripts/signoff_all.sh``) of commit 51085df,
started on 2026-12-26 at 21:49 UTC from a fresh clone of main with build/
linked to an empty folder under /var/cache, 8 threads for each level. The
tile (``acq_tile_18``) and the top (``torino_acq_14``) were built side by
side, the top on the committed tile views. No file of the clone changed
while it ran.

.. image:: torino_acq_14_final.png

The picture shows standard cells by density (grey), the tiles, the three
SRAM kinds, the routed clock nets (red) and the keep-out (hatched).

The tile gave SIGNOFF PASS. The top's ECO stopped on DRT-1231 and its
second detailed route in the same session stalled (below), so the stage was
stopped and the routed database went on without the ECO's repair. Its
sign-off gives SIGNOFF FAIL: hold misses at FF by 22.4 ps on 109 endpoints
and at TT by 7.6 ps on 27, and ``clocks`` and ``electrical`` fail only
because their pending rows, kept from run 12, had nothing left under them.
The clock-pin slew, the port skew and every slew and capacitance limit
pass, as does flat setup; flat hold fails on the top's own misses, while
every chain hop between tiles now holds by 26.2 ps or more at FF.

Tile: acq_tile_18
-----------------

The tile was built from RTL to abstract in 65 minutes (detailed route 45
minutes, 13.6 GiB). Its ECO found no miss at either corner and passed the
routed database on; the Vt step swapped no cell. Its LEF and its three
Liberty views came out byte for byte as the committed ones in ``views/``.
The whole ``signoff`` run gave SIGNOFF PASS (28 passed) with the figures of
``acq_tile_15``: setup +7.9 ps, hold +3.6 ps, 4,051.8 um2 of cells, 16.47 mW,
179,960 um of wire. Its scan shift, register-file, SLVT, tile power,
four-state, bank-check and mutant-proof steps passed.

Top: placement, tree and global route
-------------------------------------

Synthesis 2.4 minutes, floorplan 1.2, placement 21.1 (with the tile's route
beside it). The spine packing moved 434 single-input cells between spine
stages to the middle of their driver and register (FLW-0982, as in the
trial of ``torino_acq_13``).

The tree step (10.8 minutes) aimed the 32 clock branches within -9.8 to
+7.5 ps of their aims on the placement estimate (tiles within 5.6 ps), took
one root delay buffer and 16 AXI match buffers (core leads the AXI tree by
4.9 ps at SS), and read setup -30.4 ps and hold +8.7 ps after 2,062 hold
buffers. Flop clock-pin slew at TT on the placement estimate: 30.4 ps
(``make top-clock-slew``, limit 48 ps).

Global route (44.7 minutes, 3.3 GiB) had no overflow. On its own estimate
24 of the 32 branches first landed more than 8 ps off, worst 65.5 ps; the
re-aim brought them to 2 of 32 after three passes, and from then on tiles 2
and 6 stayed 12.5 and 11.2 ps late, since their errors were under one
buffer's delay and their sink buffers already at SLVT, so the Vt trim had
nothing left (commit 230de88 now takes a buffer away, or sizes the
repeaters up, in that case). Setup repair left one endpoint at -71.1 ps:
the window gate's enable ``u_bank.u_win_gate.u_icg/ENA``, from the core
reset register ``rst_n`` through 10 buffers and a NAND2 across the die
(645 ps of data path, most of it wire). Hold repair took 316 buffers, 953
endpoints, and left +1.5 ps (margin 10 ps). Clock-pin slew at TT on the
global-route estimate: 32.9 ps.

Route
-----

Detailed route took 68.7 minutes and 18.8 GiB and ended with 0 violations.

ECO
---

The ECO read the routed database's extraction at setup +13.8 ps and hold
-22.4 ps (with the tiles' 28 ps hold uncertainty), with 2 slew violations
and 112 endpoints under its margins. The AXI match put one chain buffer on
(core ahead of AXI by 19.8 ps at FF). Design repair took 38 buffers on 129
nets, setup repair one endpoint, hold repair 270 endpoints, and the repair
read +20.6 ps and +7.7 ps on its estimates. 789 cells changed, 1,895 with
their row neighbours; the ECO kept the wires of 49,348 nets and routed
3,358 of 52,706.

Its detailed route went from 10,117 violations to 1,240 in two passes and
stopped at the start of the third, about 56 minutes into the stage::

    [ERROR DRT-1231] Pin u_loader.g_nco\[6\].u_nco.phase_q\[13\]$_DFF_P_/SE does not have access point

This is the third top ECO in three that stopped so at the router's
rip-up-all pass (``torino_acq_12``: ``out_power[5]/SI`` and
``value[30]/SE``), each time on the scan pin of a register whose net had
kept its wires. Commit 51085df then took the wires off every net and routed
again in the same session from the guides. That route went from 17,173 to
1,240 violations in four passes, and passes 5 to 64 took no CPU time and
left exactly 1,240, the count of the failed call's last pass: 889 metal
spacing (mostly M1 and M2 against the VDD and VSS rails at clock-gate
outputs), 118 recheck, 100 end-of-line keep-out, 68 shorts, 65 cut and
end-of-line spacing. The router evidently kept the failed call's markers,
so a second detailed route in the session after DRT-1231 does not serve.

The stage was stopped 126 minutes in, since its second round would have
routed again and the sign-off could not then have finished within the
session. The installed router cannot keep the routing at the top; its messages are
above. The next ECO routes
every net again in detail from the kept guides in one call
(``ECO_REROUTE=guides``); a trial of it on this run's routed database
(``build/flow_top_14e``) was started after this record's sign-off began and
is not part of it.

The run's routed database (0 violations) then went through the Vt step,
final stage, sign-off and the project's scripts by the commands of
``scripts/signoff_all.sh``, in the same clone as run 12 did.

Sign-off
--------

The Vt step swapped 9 cells to a slower Vt for hold (2.8 minutes)
and the final stage took 6.7 minutes. The whole ``signoff`` run on the
final database (32.2 minutes, 16.9 GiB)::

    PASS  size, structure, design, placement, equiv, crossings, bench,
          coverage, grid, parasitics, corners, macros, gatesim, exceptions,
          constrained, sdc, power, lvs, routing, ir, rtl, mutants, drc,
          levels, goals
    FAIL  electrical  nothing fails under the pending row torino_acq:electrical
    FAIL  clocks      nothing fails under the pending row torino_acq:clocks
    OPEN  slack       hold/func/FF: -0.022406 ns, u_feeder.even_q[0]$_DFF_P_/QN to
                      u_feeder.g_port[0].u_sram.u_macro/wd_in[0]; 109 of 18411
                      endpoints miss, by 1.361 ns in all (the same in shift);
                      hold/func/TT: -0.007602 ns, u_feeder.even_q[30] to
                      u_feeder.hold_data_q[4]/SI, 27 endpoints
    FAIL  record      wire_length_um: 5.5407e+05, recorded as 5.6782e+05
    SIGNOFF FAIL torino_acq (not signed off): 25 passed; failed: clocks,
    electrical, record; open: slack

Figures: setup +13.8 ps at SS, hold -22.4 ps at FF, 7,283.6 um2 of cells,
554,070 um of wire, 219.41 mW (the tiles at their own runs' 16.47 mW, the
SRAMs at the assumed power), IR drop 0.79% on VDD and 0.70% on VSS, DRC
clean. Clock-pin slew at TT 30.6 ps against 60 ps; core port skew 28.9 ps
at SS against 44.45 ps (run 12: 46.05 ps), AXI 9.7 ps; mean clock arrival at
the top's registers 507.9 ps (core) and 534.4 ps (AXI) at SS, 320.7 and
329.3 ps at FF. The record fails only because ``runs/signoff.csv`` held run
12's figures; it now holds this run's, and ``signoff/pending`` loses the
``clocks`` and ``electrical`` rows.

The hold misses are the feeder's scan-input and SRAM-input paths, as on
run 12, which the ECO's repair had brought to +7.7 ps on its estimate.

Project scripts
---------------

On the final database, with the tile's netlist and SPEF of ``acq_tile_18``:

- ``make top-scan``: PASS, 48 chains, 45,277 flops, longest 991, shift
  simulated (19.5 minutes, 4.8 GiB).
- ``make top-slvt``: PASS, 14.2% SLVT of 51,088 cells.
- ``make top-clock-match``: PASS, the AXI tree 0.6 ps ahead of the core tree
  at SS and 21.9 ps ahead at FF at the crossing registers.
- ``make top-flat-timing``: FAIL. func setup at SS +13.8 ps and shift setup
  +2,355.4 ps pass (run 12: -19.5 ps); func hold at FF -22.4 ps (1.36 ns in
  all) and shift hold at FF -8.8 ps fail, on the top's own paths (feeder,
  and ``u_bridge.st_ks_slots`` into ``u_regs.s_axil_rdata``). Hold on the
  boundaries at FF in func::

      chain hop 0 to 1                   26.2 ps
      chain hop 1 to 2                   37.8
      chain hop 2 to 3                   36.5
      chain hop 3 to 4                   53.1
      chain hop 4 to 5                   31.6
      chain hop 5 to 6                   38.9
      chain hop 6 to 7                   29.0
      spines into the tiles              50.7
      tile 7 into the bank               29.7
      reset and scan ports of the tiles  53.6

  (run 12: -30.0 ps from tile 0 into tile 1, whose clock pin the global
  router's detour had made late).
- ``make top-image STAGE_DB=6_final``: the picture above.

The ECO trial with ``ECO_REROUTE=guides`` on this run's routed database,
started beside this sign-off with a raised out-of-memory score, was killed
by the out-of-memory killer at 18.7 GiB during its detailed route, while
the sign-off (16.9 GiB) and the scan simulation ran; it is recorded as
failed. It was started again after the sign-off; its result is not part of
this record.

Stage times and memory
----------------------

From ``build/signoff_logs/times.csv`` and the builds' ``stamps/times.csv``.
Peak memory is the largest resident set of the step's processes; the
machine column is the most memory in use on the machine during the step.

=====================================  ==========  ==========  ==========
Step                                   Minutes     Peak MiB    Machine MiB
=====================================  ==========  ==========  ==========
tile: build, RTL to abstract           64.7        13,973      18,050
tile: sign-off                         4.5         6,130       16,175
tile: scan, register file, SLVT        1.6         1,033       5,010
four-state, bank checks, mutant proofs 6.1         1,843       5,685
top: synthesis                         2.4         775         \-
top: floorplan                         1.2         936         \-
top: placement                         21.1        2,151       \-
top: tree                              10.8        2,039       \-
top: global route                      44.7        3,420       \-
top: route                             68.7        19,258      \-
top: ECO, stopped                      126         22,627      \-
top: Vt step                           2.8         4,196       \-
top: final                             6.7         4,719       \-
top: sign-off                          32.2        17,304      \-
top: scan shift                        19.5        4,929       \-
top: clock match, SLVT                 1.1         1,253       \-
top: flat timing                       5.6         3,312       \-
=====================================  ==========  ==========  ==========

The machine column comes from ``make signoff``'s memory log, which ended
when the run was stopped during the top's ECO; the steps after it were run
by hand and record their own peak only. The ECO's peak is the detailed
router's own figure.
