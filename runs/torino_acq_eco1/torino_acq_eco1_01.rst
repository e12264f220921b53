torino_acq_eco1_01
==================

ECO 1 (release 1.1) on the final database of release 1.0, the top of run
torino_acq_16 (the whole ``make signoff`` of commit f31049e), with the tile
of run acq_tile_20. The ECO scripts are those of commit 26d678a, run stage by
stage in one session at 8 threads. Sign-off of
``signoff/torino_acq_eco1.toml`` gives SIGNOFF OPEN: 31 checks pass, and the
goal on ``nets_rerouted`` is open (below). This is not yet the whole
``make signoff`` of a clean checkout, which release 1.1 needs.

.. image:: torino_acq_eco1_01.png

The window x 30 to 56 um, y 136 to 152 um of the final GDS (``make
eco1-image``), M1 to M4, with the four new gates in red. The bridge's state
registers and the window-request register of the slave sit at the left; the
gate of ``bank_win_req`` sits at the right, before the first of the buffers
that carry the next state 280 um east to the register beside the bank.

Fault and fix
-------------

With the 1.0 bridge, a window read that an AXI reset withdraws while it waits
in ``WIN_WAIT`` for the chain to drain is issued later. After two minimum AXI
resets the one-bit tag has flipped three times, and a third read is answered
OKAY with the first read's word. The top bench run ``test=withdrawn_reads``
of ``eco/tb.patch`` shows it on the 1.0 RTL (``signoff run --only bench`` on
a configuration of the 1.0 RTL with the patched bench, 13 of 14 items)::

  BENCH FAIL withdrawn reads, drained, two resets at delays 0 and 0: read 3 of 2800c answered OKAY with ffffff94 (-108) (the word of read 1), expected OKAY with 0000002a (42) (cycle 13697)
  BENCH FAIL withdrawn reads, drained, two resets at delays 1 and 0: read 3 of 2800c answered OKAY with ffffff94 (-108) (the word of read 1), expected OKAY with 0000002a (42) (cycle 14377)
  BENCH FAIL withdrawn reads, drained, two resets at delays 2 and 0: read 3 of 2800c answered OKAY with ffffff94 (-108) (the word of read 1), expected OKAY with 0000002a (42) (cycle 15057)
  BENCH FAIL 3 errors

The fix (``eco/rtl.patch``) leaves ``WIN_WAIT`` for ``WIN_IDLE`` when
``win_req`` falls and issues to the bank only while ``win_req`` is high. The
same run passes on the patched RTL with the nine runs of 1.0, and the sign-off
configuration plants the 1.0 bridge as a fault (``faults``: caught by
``bench:run/test=withdrawn_reads``).

Netlist change
--------------

In the 1.0 netlist the bridge's state is binary (``state_q`` 00 idle, 01
``WIN_WAIT``, 10 ``WIN_BANK``) on registers with inverted outputs only. The
patched RTL differs in exactly one case, ``WIN_WAIT`` with ``win_req`` low,
where both state bits and ``bank_win_req`` must take 0. So each of the three
next states is ANDed with keep = ~s0 | s1 | win_req:

====================================  ======================  ==================================
Gate                                  Cell                    Function
====================================  ======================  ==================================
``u_eco1_bank_or_request``            NAND2x1 (RVT)           s1 | win_req, from QN1 and the QN of
                                                              ``u_regs.win_req``
``u_eco1_state_0_next``               OA21x2 (RVT)            (QN0 | above) & the old next state
``u_eco1_state_1_next``               OA21x2 (RVT)            the same for ``state_q[1]``
``u_eco1_bank_req_next``              OA21x2 (RVT)            the same at the input of the first
                                                              buffer on the way to ``bank_win_req``
====================================  ======================  ==================================

The changed cone is therefore 4 cells, no cell of 1.0 taken away, and 10
nets whose terms change: the three register outputs that gain loads, the
three old next-state nets that now end at a gate, and the four new nets. The
script also routes again the nets of the cells in the same row within 1 um of
a gate (14 nets), because the detailed router works out a pin's access from
the cells that abut it. The goals of the configuration are those bounds:
``cells_added`` 4, ``cells_removed`` 0 and ``nets_rerouted`` 24. The
equivalence check proves the final netlist against the synthesis of the
patched RTL (7,597 registers and 110 outputs), and the RTL check against the
patched RTL itself. That synthesis (``make eco1-synth``, the 1.0 settings)
has 43,304 cells against the 43,917 of 1.0's and serves only those checks;
the layout keeps 1.0's netlist but for the gates.

Release 1.0 has no spare cells, so the gates take the sites of five fill and
decap cells (``FILLER_531_728``, ``FILLER_531_734``, ``FILLER_533_717``,
``FILLER_532_862``, ``FILLER_526_726``), and the rest of those runs is filled
again by six new fill cells. The ECO changes the base layers and is not
metal-only. No other cell moved (``frozen``: placement, clock tree, ports,
pins, pin order and outline unchanged).

Route
-----

The global route took only the 24 nets (236 um, no overflow). The detailed
router could not keep the 1.0 wires of the other nets. Kept, its first pass
found spacing violations over the whole die, far from the gates, both with
the fill in place and with it taken out::

  [INFO DRT-0199]   Number of violations = 800.
  Viol/Layer          M1     M2     M3     M4
  EOL                  0      1      0      0
  Metal Spacing      299    472      4      0
  Recheck              0      1      4      1
  Short                0      3      4      1
  eolKeepOut           0      6      4      0

Its second pass mended 13 of them in the first fifth of the die (``Completing
20% with 787 violations``) before it was stopped. The same router on the
unchanged 1.0 final database, fill out and no net to route, reports the same
spacing markers in its first pass, so they are not made by the ECO::

  [INFO DRT-0199]   Number of violations = 771.
  Viol/Layer          M1     M2
  Metal Spacing      299    472

Sign-off's routing check finds no violation on that database, so the
router's first pass flags wiring of 1.0 that the checker accepts; the cause
is not found. The next smallest step that
worked is the one of the 1.0 ECO: every net is routed again in detail from
its guide, the 24 nets from their new guides and all others from those of
1.0, with the fill out during the route and put back under its own names
afterwards. The router went from 15,807 violations after its first pass to 0
in seven passes, against 15,757 to 0 in the 1.0 ECO. 30,398 of the 52,703
signal nets came out with the same wires as in 1.0, and 22,305 differ, which
leaves the ``nets_rerouted`` goal open in ``signoff/pending``.

A first try of that route stopped after it, when ``filler_placement`` filled
every site again on top of the fill cells that had been put back
(``DPL-0033``, overlaps such as ``FILLER_9_882 overlaps ECO1_FILLER_9_882``).
The fill now goes back from the list that the route stage writes, and the
gaps beside the gates are filled by the script itself. The route, the fill and
the hold swaps are separate make stages with their own databases.

The instances of the gates were first named like their nets, which the
Verilog of the final netlist cannot hold (yosys: ``Cannot add cell
\eco1_bank_or_request because a signal with the same name was already
created``). They are now ``u_eco1_*``. In this run the four instances were
renamed in the route stage's database by a one-off ``dbInst rename``, and the
fill, hold and final stages ran from it; ``make eco1`` names them so from the
start.

Timing
------

The extraction after the route read hold at FF 0.8 ps short, on the 1.0
limiting path (spine stage 0 from the sequencer)::

  u_sequencer.ctl[15]$_SDFF_PN0_/QN  ->  _39714_ (INVx1_ASAP7_75t_R)  ->  u_spine_a_ctl.g_stage[0].data_q[14]$_DFF_P_/D   -0.8 (VIOLATED)

The flow's Vt stage (``flow/common/eco_vt.tcl``) swaps only the cell that
drives the endpoint, here an inverter already at RVT, and made no swap. The
ECO's hold stage (``eco/window_hold.tcl``) also takes the launching register
when that cell has no slower variant, at the flow's hold margin of 3 ps and
with 30 ps of setup slack kept, and swapped two registers from LVT to RVT
(``u_sequencer.ctl[15]`` at -0.8 ps and ``u_sequencer.ctl[25]`` at +2.7 ps).
Vt variants share their pins, so the wires and the extraction stand.

==========================================  ===================  ===================
Figure (sign-off)                           1.0 (torino_acq_16)  1.1 (this run)
==========================================  ===================  ===================
Setup, func, SS                             +21.1 ps             +15.4 ps
Hold, FF / TT / SS                          +0.4 / +12.2 /       +3.6 / +12.2 /
                                            +10.1 ps             +11.2 ps
Clock-pin slew, TT                          28.9 ps              29.0 ps
Port skew, core / AXI, SS                   24.4 / 9.9 ps        24.1 / 9.3 ps
Static IR drop, VDD                         0.80%                0.80%
Power, workload, TT                         219.4 mW             219.4 mW
Cells in the final netlist                  51,421               51,425
Wire length                                 554,217 um           554,255 um
Router violations, DRC, LVS                 0, pass, pass        0, pass, pass
Clock match at the crossings, SS / FF       -3.1 / 18.6 ps       -3.7 / 18.1 ps
SLVT share                                  14.1%                14.1%
==========================================  ===================  ===================

The worst setup path moved to the bank's peak unit
(``u_bank.g_pair[1].u_pair.u_power.out_power[15]`` to ``u_peak_low.b2[46]``),
away from the gates, by the route of every net. The gates' own paths keep
97.7 ps of setup and 47 ps of hold or more.

Sign-off and project scripts
----------------------------

``signoff run signoff/torino_acq_eco1.toml --record``: SIGNOFF OPEN, 31
passed, ``goals`` open on ``nets_rerouted`` (22,305 against 24), antenna not
applicable, and the record written to ``runs/signoff.csv`` for the first
time (30 min 17 s, 18.2 GiB). Among them: bench 14 of 14 with the ten runs,
gate-level simulation 20 of 20, coverage 99.8% of lines and 99.7% of branches,
mutants 30 of 30 and 17 of 20 in control logic (survivors 98, 101 and 104 as
in 1.0), equivalence, RTL, DRC, LVS, IR, slack in both modes at SS, TT and FF,
``frozen`` 6 of 6 and ``rebuilt`` 4 of 4 on the hand-off below.

On the ECO's database and the patched RTL: ``make eco1-scan`` (48 chains,
45,277 flops, every chain shifts), ``make eco1-slvt`` (14.1%), ``make
eco1-clock-match`` (-3.7 ps at SS, 18.1 ps at FF), ``make eco1-four-state``
(0 unknown of 46,748 control samples) and ``make eco1-bank-checks`` (6 of 6
runs) pass, and so does ``make eco1-flat-timing`` with the tiles' netlists
and SPEF (func: setup +15.4 ps at SS, hold +3.6 ps at FF; shift: +2,358.8 ps
and +4.3 ps, against +2,359.7 ps and +4.4 ps in 1.0). Mutants 98 and 101 of the 1.0
proofs lie in files that the ECO does not change (``acq_sequencer.sv`` and
``acq_bank_pair.sv`` are byte for byte those of 1.0), so ``make
top-mutant-proofs`` was not run again on the copy.

``make handoff-eco1`` wrote the 25 files of the 1.1 hand-off (manifest commit
26d678a for the top, f31049e for the tile). The LEF equals that of 1.0 byte
for byte. The Liberty views differ in area (70,674.3 against 70,673.9 um2)
and in arc values; at SS 23 of 1,204 tables move by more than 5 ps, the most
the hold constraints of ``scan_in[6]`` and ``scan_in[7]``, which the route of
every net moved by about 180 ps in opposite directions (``shift`` ports, 2 ns
budgets). They are committed in ``views/1.1``.

Stage times
-----------

===========================  ===========  =================================
Stage                        Time         Largest process
===========================  ===========  =================================
Route (``window_read.tcl``)  62.5 min     21.8 GiB
Fill and extraction          1.5 min      4.7 GiB over these three stages
Hold swaps                   1.2 min
Final (ORFS finish, GDS)     5.7 min
Hand-off                     5.5 min      not measured
Sign-off                     30.3 min     18.2 GiB
===========================  ===========  =================================

Not done in this run
--------------------

- The whole ``make signoff`` of a clean checkout with the ECO in it, which
  release 1.1 needs, has not run. This run reused release 1.0's databases,
  and its route stage's database had its four instances renamed by hand.
- ``nets_rerouted`` is open: the detailed router's first pass flags 771 M1
  and M2 spacing markers on the unchanged 1.0 wiring, which sign-off's
  routing check accepts, and then rips up nets to mend them. A route that
  keeps the 1.0 wires and stops after that first pass, judged by sign-off,
  has not been tried in a whole run.
