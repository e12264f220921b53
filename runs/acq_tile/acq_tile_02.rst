acq_tile_02: chains by clock branch
===================================

This run took the budgets and chain order from the first run (TAPS = 64).
Each chain now takes the flops one clock branch at a time, snaking through
each branch in bands of ten rows.

Setup after the tree was met within 0.1 ps and the hold buffers fell to about
670. Two new faults showed.

- A branch that spans the whole tile, such as the 197 ungated registers, was
  snaked from edge to edge, so its scan hops ran up to 100 um and loaded the
  functional outputs. At placement ``ctl_out[23]`` had 14.3 fF and 185 ps of
  slew on QN (WNS -85.5 ps).
- Hold repair stopped with ``[WARNING RSZ-0064] Unable to repair all hold
  checks within margin``. The rest was on the SE pins of registers next to
  the ``scan_en`` pin::

      Startpoint: scan_en (input port clocked by core_clk)
      Endpoint: u_regfile.ld_data_q[63]$_DFF_P_
        239.3  239.3   clock network delay (propagated)
         32.5  274.0 v input200/Y (BUFx12_ASAP7_75t_SL)
        282.3  282.3   clock network delay (propagated)
                -22.6   slack (VIOLATED)

  The clock gates share that net and leave it almost no setup slack, and the
  repair will not delay a net whose worst setup slack is that small.

Fixes for the next run: each branch is ordered by nearest neighbour, and the
scan flops take ``scan_en`` through a branch of their own.

=============  =========  =========  ========  ===========
Stage          WNS (ps)   TNS (ps)   Hold      Area (um2)
=============  =========  =========  ========  ===========
placement      -85.5      -1,100.0   (ideal)   3,504
clock tree     -0.1       -0.1       -22.6     3,719
=============  =========  =========  ========  ===========
