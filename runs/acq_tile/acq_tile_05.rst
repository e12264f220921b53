acq_tile_05 and acq_tile_06: TAPS = 68 and setup repair at placement
====================================================================

From run 05 on the tile has TAPS = 68. Synthesis gave 25,657 cells and
3,434 um2, with 4,044 flip-flops and 47 clock gates, so the four chains hold
1,011 flops each. The die grew to 108.0 x 68.0 um for 54%.

Run 05 started the scan enable branch with two inverters. The tree and its
repair came out clean (WNS 0.0 ps, hold +5.1 ps against a margin of 5 ps). At
placement a few outputs still missed by up to 89 ps, because the placement
step repairs slew and load only, and the weakest scan flops drove their
outputs unsized::

    u_replica.taps[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   132.2   132.2
    output327/Y (BUFx2_ASAP7_75t_L)                       41.8   208.9
                             -89.4   slack (VIOLATED)

Run 06 repairs setup on ideal clocks after the placement resizer, and the
placement met timing. After the tree one path missed, on a chain output::

    u_control.field_q[26]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)          290.3
    output318/Y (BUFx2_ASAP7_75t_SL)                        29.3    404.4
    u_regfile.g_col[12].store_q[31]$_DFF_P_/CLK (reference)  273.3  1162.3
                             -11.5   slack (VIOLATED)

The free-running registers, which hold the control word, take their clock
about 17 ps after the mean. The launching side of the chain hop therefore
gets 130 ps instead of 120 ps, and the receiving side, which had over 270 ps
of slack, gives up the 10 ps.

=============  ===========  =========  =========  ========  ===========
Run            Stage        WNS (ps)   TNS (ps)   Hold      Area (um2)
=============  ===========  =========  =========  ========  ===========
acq_tile_05    placement    -89.4      -293.4     (ideal)   3,734
acq_tile_05    clock tree   0.0        0.0        +5.1      3,953
acq_tile_06    placement    +0.8       0.0        (ideal)   3,734
acq_tile_06    clock tree   -11.5      -11.5      +4.9      3,951
=============  ===========  =========  =========  ========  ===========

Run 06 passed the floorplan check (53.6%, pins on their sides, supply pins on
M6, four chains of 1,011 flops).
