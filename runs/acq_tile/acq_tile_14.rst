acq_tile_14: 80 taps, signed off
================================

The first tile at 80 taps (RTL of commit 3468658), built from synthesis
through the route, ECO and Vt-swap stages. It gives SIGNOFF PASS.

.. image:: acq_tile.png

Floorplan
---------

The outline is 54% of the synthesized cell area with scan flops, 108.594 x
68.040 um (7,388.7 um2), under the 7,750 um2 goal of the sign-off limits and
under the 7,495 um2 that linear scaling of the 68-tap tile gave. The 68-tap
tile of run 13 left its south-east sixth empty. The cause was the placement
density: at 0.64 on a core used to about 58%, the placer packs the cells
towards the pins on the north, west and east edges and leaves the spare area
at the south, which has no pins. At 0.60 the cells spread over the core.
Cell density by 20 x 12 bins of the final database shows 50 to 74% in every
bin but the southernmost row of the east half (about 5 um, 2.5% of the core),
which stays nearly empty.

Flow
----

==========================  =========  =========  ===========================
Stage                       WNS (ps)   Hold (ps)  Note
==========================  =========  =========  ===========================
Placement (ideal clocks)    +0.3       -          9 endpoints repaired
Tree                        +10.0      +10.0      760 hold buffers
Global route                +6.7       +10.0      20 hold buffers, no overflow
Route                       -          -          0 router violations
ECO, before                 -0.9       +9.6       flow's extraction
ECO, after                  +2.7       +6.0       fresh route, 0 violations
Vt swap                     +10.5      +2.8       3 swaps for hold
Sign-off                    +10.2      +2.8       worst over corners and modes
==========================  =========  =========  ===========================

The first sign-off run on this database failed ``slack`` by 0.8 ps of hold
at FF on two endpoints, ``ctl_in[17]`` and ``ctl_in[6]`` into
``u_control.field_q``, where the flow had read +6 ps. The port delays count
from the mean clock arrival, whose reference pin the SDC picks from the
arrivals at the time it is read. The ECO and the Vt step read the SDC before
the parasitics, so their reference pin was off by about 7 ps at FF. Both
scripts now read the SDC again after the parasitics and the parasitics
again after it, and the Vt step's hold figure then equalled sign-off's
(-0.8 ps). The Vt step now also gives a slower Vt to the cell that drives a
hold endpoint under ``ECO_VT_HOLD_MARGIN`` (3 ps) where its setup slack
allows::

    ECO VT: hold at u_control.field_q[17]$_DFF_P_/D -0.8 ps, input15 to BUFx2_ASAP7_75t_R
    ECO VT: hold at u_control.field_q[6]$_DFF_P_/D -0.7 ps, input30 to BUFx2_ASAP7_75t_R
    ECO VT: hold at u_control.field_q[16]$_DFF_P_/D 0.5 ps, input14 to BUFx2_ASAP7_75t_R

The ECO stage ran before the change to ``flow/common/eco.tcl``, so its stamp
does not match the committed script and ``make tile`` runs it again.

Sign-off
--------

The whole run (figures in ``runs/signoff.csv``)::

    PASS  slack        30 of 30 items passed, 61 s
    PASS  clocks       10 of 10 items passed, 222 s
    PASS  drc          3 of 3 items passed, 258 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS acq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

20,132 cells at synthesis (4,710 flip-flops), 22,291 placed, 4,058.0 um2 of
cells (58.3% of the core), 180,160 um of wire, 0 DRC violations, 16.56 mW
on the workload, static IR drop 0.43%, clock slew 35.1 ps at TT, clock
latency 247.9 ps at SS, port skew 22.8 ps, coverage 100% of lines and
branches, mutants 100% and 100%.

The project's scripts on the final database:

- ``make tile-scan STAGE_DB=6_final``: PASS, 5 chains, 4,710 flops, longest 942.
- ``make tile-regfile STAGE_DB=6_final``: PASS, 2,483.5 um2, read-address
  path +491.9 ps setup at SS and +31.0 ps hold at FF.
- ``make tile-slvt``: PASS, 15.4% SLVT of 22,291 cells.
- ``make top-tile-power``: PASS, 16.56 mW.
