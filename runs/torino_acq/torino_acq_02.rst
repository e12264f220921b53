torino_acq_02: the top on the tile's own abstract
=================================================

This run places the top against the views of the routed tile (108.0 x
68.04 um, TAPS = 68). The wider tile moves the array west, which keeps its
east edge at x 264 and now spans x 36 to 264 and y 8 to 316, with a pitch of
120.0 x 80.04 um. That leaves a west strip of 32 um instead of 56 um, the
snapshot and keystream SRAMs with 15 um of logic beside them. The SRAM views
are typical only, so every figure here is an estimate.

.. image:: torino_acq_02_place.png

Synthesis gave 43,693 cells with 7,580 flip-flops. After placement the top
holds 43,733 cells (6,440 um2, 9% of the area free of macros) and eight
chains of its own, seven of 989 or 990 core_clk flops and one of 653
axi_clk flops. The floorplan check and the early sign-off passed::

    TOP FLOORPLAN PASS
    SIGNOFF PARTIAL torino_acq (not signed off): 5 passed; not run: design, ...

Placement
---------

At SS on ideal clocks, read with the functional mode's case analysis, the
top missed on six endpoints. Four are the ready outputs that the
specification clears from their port resets, which a combinational path
from the reset input cannot meet within the two port budgets::

    ks_ready (output)                     382.0  486.3 -104.3 (VIOLATED)
    s_axil_awready (output)               861.0  964.1 -103.1 (VIOLATED)

The other two are sequencer flops at -6.9 and -5.2 ps, so the top's own
logic is within the -45 ps target. Every chain hop between tiles met on
the tile's views. The accumulator loop met by 3.0 ps::

    239.8  239.8 v u_bank.g_pair[1].u_pair.u_bin_high.u_sram.u_macro/rd_out[19]
      1.9  809.0 v u_bank.g_pair[1].u_pair.u_bin_high.u_sram.u_macro/wd_in[34]
             3.0   slack (MET)

Hold at FF before repair was -15.0 ps, all at SRAM inputs. Global placement
ended at an overflow of 0.19 with the note "could not reach target", which
only global routing can judge.

Clock tree
----------

The tree builder gave the flops a mean latency of 603 ps at SS. The tiles'
clock pins were hung on the tree 252 ps earlier, their insertion delay from
the clock tree path of the tile's view, and landed between 325 and 406 ps
against 351 ps. The AXI root took 14 buffers. The SRAM clock pins missed
their targets by -154 to +234 ps, because the second pass that corrects
for the wire is undone where ``repair_clock_nets`` buffers it::

    u_snapshot.g_sram\[1\].u_sram.u_macro/clk at 813.9 ps (slow), target 579.7 ps
    u_bank.g_pair\[3\].u_pair.u_bin_high.u_sram.u_macro/clk at 500.1 ps (slow), target 591.8 ps

Hold repair therefore needed 11,983 buffers, with chains of seven or more in
front of the snapshot SRAMs. Hold then met at FF (+4.9 ps). The loop kept
its buffers on the operand side as intended, but in pair 3, whose bin 7
SRAM is clocked 134 ps before its operand register, the operand path now
misses setup by 30 ps. The rd_out to wd_in loop itself met by 5.4 ps at SS.
The clock match check passed at SS and failed at FF::

    CLOCK MATCH PASS: slow, difference 28.2 ps, within 30 ps
    CLOCK MATCH FAIL: fast: core_clk leads axi_clk by 44.2 ps at the crossing flops, over 30 ps

On the tree as built, before the match, it failed by 318.0 ps at SS.

=======================  ===========  ===========
Figure                   Placement    Clock tree
=======================  ===========  ===========
WNS at SS (ps)           -104.3       -103.1
TNS at SS (ps)           -422.2       -1,580.8
Failing setup endpoints  6            53
Hold at FF (ps)          -15.0        +4.9
Cells                    43,733       57,613
Cell area (um2)          6,440        7,638
SLVT share               12.6%        10.2%
=======================  ===========  ===========

Open after this run: the SRAM clock pins must land within a few ps of their
targets before hold repair, the AXI match must hold at FF as well, the
path from the read window request to ``u_bridge.win_data`` misses by up to
63 ps after the tree, and no global or detailed route has been run.
