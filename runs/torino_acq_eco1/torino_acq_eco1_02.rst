torino_acq_eco1_02
==================

ECO 1 (release 1.1) on the final database of release 1.0, the top of run
torino_acq_16 (the whole ``make signoff`` of commit f31049e), with the tile
of run acq_tile_20. The ECO scripts are those of commit 5cd3b67, run stage by
stage in one session at 8 threads. In place of run torino_acq_eco1_01, which
routed every net again in detail, this run keeps the 1.0 wires of every net
but those of the changed cone. Sign-off of ``signoff/torino_acq_eco1.toml``
gives SIGNOFF PASS (32 checks passed, antenna and record not applicable),
with 24 nets routed again against the cone's bound of 28. This is not yet
the whole ``make signoff`` of a clean checkout, which release 1.1 needs.

.. image:: torino_acq_eco1_02.png

The window x 30 to 56 um, y 136 to 152 um of the final GDS (``make
eco1-image``), M1 to M4, with the four new gates in red. The bridge's state
registers and the window-request register of the slave sit at the left; the
gate of ``bank_win_req`` sits at the right, before the first of the buffers
that carry the next state 280 um east to the register beside the bank.

Fault, fix and netlist change are those of run torino_acq_eco1_01 (record
beside this one): the top bench run ``test=withdrawn_reads`` fails on the 1.0
bridge with three ``BENCH FAIL`` lines and passes on the patched RTL, and the
four gates ``u_eco1_bank_or_request`` (NAND2x1), ``u_eco1_state_0_next``,
``u_eco1_state_1_next`` and ``u_eco1_bank_req_next`` (OA21x2) take the sites
of five fill and decap cells. Release 1.0 has no spare cells, so the ECO
changes the base layers and is not metal-only.

Nets routed again
-----------------

The route stage (``eco/window_read.tcl``) takes 28 nets out of the 1.0
wiring, chosen on the 1.0 database before any route:

- 10 whose terms change: the three register outputs that gain loads, the
  three old next-state nets that now end at a gate, and the four new nets;
- 14 of the cells in the same row within 1 um of a gate, because the
  detailed router works out a pin's access from the cells that abut it;
- 4 signal nets whose 1.0 wires cross a gate on M1 or M2, where the gates'
  pins take their access (``bank_win_phase[6]``, ``net7465``, ``net7467``,
  ``net7532``). With them kept, a trial route shorted ``_01244_`` to
  ``net7465`` on M2 over the NAND2, and two passes of the router did not
  mend it.

These 28 are the bound of the goal on ``nets_rerouted``. The clock net
``clknet_leaf_9_core_clk_regs`` also crosses a gate on M2; clock nets keep
their wires, so that the tree's latencies stay those of 1.0, and the route
came out clean with it kept.

Route
-----

The global route took only the 28 nets (393 um, no overflow). The detailed
router then routed them among the kept 1.0 wires of all other nets. Run
torino_acq_eco1_01 found that the router's first pass flags 771 M1 and M2
spacing markers on the unchanged 1.0 database. Each of the 771 has among
its sources one of the 270 clock nets that the tree builder gave a
non-default rule (wider spacing); the
sign-off routing check holds those nets to the LEF's spacing. The route stage
now takes those rules off before the router reads the design and puts them
back after it. Taking them off after ``pin_access`` had no effect: the first
pass of that trial counted the same markers as far as it ran (70% of the
die), since the router reads the design at ``pin_access``. With them off first, the first pass left 73
violations along the new wires, and the second none::

  [INFO DRT-0199]   Number of violations = 73.
  Viol/Layer          M2     M3     V3     M4
  CutSpcTbl            0      0      1      0
  EOL                  8      0      0      0
  Metal Spacing        7      4      0      0
  Recheck              1      1      0      0
  Short               14      5      0      1
  eolKeepOut          27      4      0      0
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0198] Complete detail routing.

The router writes every net's wires back when it ends. On a first database
of this route, sign-off counted 294 rerouted nets (``goals``): the
270 clock nets had the same shapes, but their wires were written back without
their rule (``TAPER`` in the DEF). The route stage now keeps a copy of each
of those 270 wires and puts it back after the route, so they stay those of
1.0 exactly. Of the 28 nets taken out, 4 came back with their 1.0 wires, 20
have new ones, and the 4 new nets are routed (a DEF comparison of the route
stage's database with the 1.0 final database: 24 nets differ, all of them
among the 28).

Timing
------

The extraction after the route reads the 1.0 figures (setup +21.1 ps, hold
+0.4 ps at FF on the flow's own extraction). The ECO's hold stage
(``eco/window_hold.tcl``) gives each endpoint under its 3 ps margin a
slower Vt on the cell that drives it, or on the launching register where
that cell has none, as in run torino_acq_eco1_01; here it swapped three
sequencer registers from LVT to RVT: ``u_sequencer.ctl[15]`` (+0.4 ps),
``u_sequencer.ctl[25]`` (+1.9 ps) and ``u_sequencer.ctl[13]`` (+2.2 ps), to
+3.7 ps. Vt variants share their pins, so the wires and the extraction stand.

==========================================  ===================  ===================  ===================
Figure (sign-off)                           1.0 (torino_acq_16)  torino_acq_eco1_01   1.1 (this run)
==========================================  ===================  ===================  ===================
Setup, func, SS                             +21.1 ps             +15.4 ps             +21.1 ps
Hold, FF / TT / SS                          +0.4 / +12.2 /       +3.6 / +12.2 /       +3.7 / +12.2 /
                                            +10.1 ps             +11.2 ps             +9.5 ps
Clock-pin slew, TT                          28.9 ps              29.0 ps              28.9 ps
Port skew, core / AXI, SS                   24.4 / 9.9 ps        24.1 / 9.3 ps        24.4 / 9.9 ps
Static IR drop, VDD                         0.80%                0.80%                0.80%
Power, workload, TT                         219.4 mW             219.4 mW             219.4 mW
Cells in the final netlist                  51,421               51,425               51,425
Wire length                                 554,217 um           554,255 um           554,246 um
Nets with new wires (``nets_rerouted``)     \-                   22,305               24
Router violations, DRC, LVS                 0, pass, pass        0, pass, pass        0, pass, pass
Clock match at the crossings, SS / FF       -3.1 / 18.6 ps       -3.7 / 18.1 ps       -3.5 / 18.3 ps
SLVT share                                  14.1%                14.1%                14.1%
==========================================  ===================  ===================  ===================

The worst setup path is that of 1.0 again, and the gates' own paths keep
106.3 ps of hold or more after the route (``u_bridge.state_q[0]`` at the
fill stage's extraction).

Sign-off and project scripts
----------------------------

``signoff run signoff/torino_acq_eco1.toml --record``: SIGNOFF PASS, 32
passed, antenna not applicable (no antenna rule in the kit) and record not
applicable (its 13 figures were written to ``runs/signoff.csv`` in place of
run torino_acq_eco1_01's); 26.6 min, 18.1 GiB. Among them: bench 14 of 14
with the ten runs, gate-level simulation 20 of 20, coverage 99.8% of lines
and 99.7% of branches, mutants 30 of 30 and 17 of 20 in control logic
(survivors 98, 101 and 104 as in 1.0), equivalence (7,597 registers and 110
outputs against the synthesis of the patched RTL), RTL, routing (0 opens, 0
shorts, 0 violations), DRC, LVS, IR 0.80%, slack in both modes at SS, TT and
FF, ``frozen`` 6 of 6 (cells added 4, removed 0, resized 3, moved 0),
``goals`` 4 of 4 (``nets_rerouted`` 24 of at most 28), ``faults`` 1 of 1
(the 1.0 bridge caught by ``bench:run/test=withdrawn_reads``) and
``rebuilt`` 4 of 4 on the hand-off below. ``signoff run
signoff/torino_acq_eco1.toml --release`` on the same databases, with its own
``--out``, then gave SIGNOFF PASS with 33 passed (``record`` 15 of 15 against
the figures just written) and antenna not applicable. Release 1.1 is not cut
from it: it comes from the whole ``make signoff`` below.

On the ECO's database and the patched RTL: ``make eco1-scan`` (48 chains,
45,277 flops, longest 991, every chain shifts), ``make eco1-slvt`` (14.1% of
51,425 cells), ``make eco1-clock-match`` (-3.5 ps at SS, 18.3 ps at FF),
``make eco1-four-state`` (0 unknown of 46,748 control samples) and ``make
eco1-bank-checks`` (6 of 6 runs) pass, and so does ``make eco1-flat-timing``
with the tiles' netlists and SPEF (func: setup +21.1 ps at SS, hold +3.7 ps
at FF; shift: +2,359.8 ps and +4.2 ps, against +2,359.7 ps and +4.4 ps in
1.0; 6.0 min, 3.2 GiB).

``make handoff-eco1 ECO1_HANDOFF_RUN=torino_acq_eco1_02
ECO1_HANDOFF_TILE=acq_tile_20`` wrote the 25 files of the 1.1 hand-off
(manifest commit 22f2094). The LEF equals that of 1.0 byte for byte. The
Liberty views differ from 1.0's in area (70,674.336 against 70,673.945 um2)
and in arc values by at most 0.2 ps, in each of the 1,204 tables at SS, TT
and FF (the largest: ``s_axil_rdata[1]`` clock-to-output at SS, 701.54 to
701.74 ps). They are committed in ``views/1.1``, in place of run
torino_acq_eco1_01's.

Stage times
-----------

===========================  ===========  =================================
Stage                        Time         Largest process
===========================  ===========  =================================
Route (``window_read.tcl``)  28.4 min     20.2 GiB
Fill and extraction          1.3 min      3.0 GiB
Hold swaps                   1.0 min      2.4 GiB
Final (ORFS finish, GDS)     5.7 min      4.7 GiB
Hand-off                     3.1 min      not measured
Sign-off                     26.6 min     18.1 GiB
===========================  ===========  =================================

Not done in this run
--------------------

- The whole ``make signoff`` of a clean checkout with the ECO in it, which
  release 1.1 needs, has not run. This run reused release 1.0's databases.
  A whole run of commit dc421d2, whose ECO routes every net again, was
  stopped about 40 minutes in, during the top's global route: the kept-wire
  route had converged by then, and that run could not have ended in time to
  be recorded in the same session.
- The route is judged by sign-off's routing, DRC and LVS checks and by the
  router's own count. The 771 markers that the router gives with the
  non-default rules on were not compared one by one with sign-off's
  checks; sign-off's routing check holds those nets to the LEF's spacing.
