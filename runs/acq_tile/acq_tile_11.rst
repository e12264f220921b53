acq_tile_11: first ECO on the routed tile
=========================================

This run takes the tile RTL of commit a66ff15 (the select flops of run 10
written as generate loops, same function) through the flow again, and adds
the ECO stage (``make tile-eco``) between routing and the final stage. The
die is 93.636 x 68.04 um, 17,299 cells at synthesis.

Before the ECO, the flow's own extraction read::

    ECO before
    worst slack max -17.4
    worst slack min 5.8
    tns max -359.6

The 54 misses were all on ``scan_en`` at the SE pins, as in run 10, behind
a BUFx24 with an 84 ps wire to its loads. With a 15 ps margin the repair
resized 7 cells (one up, six to a faster Vt) and added 22 hold buffers, which
took the estimate to +15.3 ps setup and +10.0 ps hold.

A first attempt at the ECO kept the old wires and rerouted only the changed
nets. The detailed router then routed every net again over the old ones and
counted 715,423 violations in its first pass, so the stage now removes all
wires and guides, repairs, and routes from a fresh global route. Two more
attempts crashed in the resizer (``grt::GlobalRouter::addDirtyNet`` and
``makeBufferedNetGroute``) while the database still held route guides.

The fresh route cost the scan enable 20 ps (flow -4.8 ps). The sign-off run
on the result gave::

    OPEN  slack        29 of 30 items passed, 50 s
            fail setup/func/SS: -0.004494 ns (at least 0), scan_en to u_replica.taps[67]$_DFF_P_/SE; 4 of 12314 endpoints miss
    FAIL  routing      5 of 16 items passed, 156 s
            fail rules/Min_Area/M2: 7826 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed, 187 s
    SIGNOFF FAIL acq_tile (not signed off): 23 passed; failed: routing, drc, lvs; open: slack

The routing, DRC and LVS failures come from the ECO script, which wrote the
database after its closing extraction, so the router's patches were lost.
It now writes the database first, and copies the input when it passes a
database on unchanged. The setup margin of the tile's ECO is raised to
30 ps to cover the cost of the fresh route. Both go into run 12.

==================  ===========  ===========  ========================
Figure              Before ECO   After ECO    Sign-off of the result
==================  ===========  ===========  ========================
WNS at SS (ps)      -17.4        -4.8         -4.5 (4 endpoints)
TNS at SS (ps)      -359.6       -13.6        -12.0
Hold at FF (ps)     +5.8         +10.0        +8.9
DRC                 \-           \-           fail (patches lost)
==================  ===========  ===========  ========================

The figures before and after the ECO are the flow's own extraction. Every
other check of the sign-off run passed, among them equivalence, gate-level
runs, mutants (100% and 100%), coverage (100% lines and branches), IR drop
(0.35% at 14.0 mW) and clock slew (28.3 ps at TT).
