acq_tile_01: first placement and clock tree
============================================

The first run took the tile at TAPS = 64 through placement and the clock tree.
Synthesis gave 24,071 cells and 3,222 um2, with 3,805 flip-flops and 45 clock
gates. The die came out at 101.4 x 68.0 um for 54%. The chains were cut into
four strips by position.

Placement met the target at SS with ideal clocks. The worst paths were the
chain outputs, where the control register drives ``ctl_out`` through the
inverter that restores the polarity of QN::

    u_control.field_q[8]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   51.2   51.2
    _23806_/Y (INVx1_ASAP7_75t_R)                           39.2   90.4
    output314/Y (BUFx2_ASAP7_75t_L)                         45.7  136.1
                             -26.5   slack (VIOLATED)

After the tree every violation ended at the test enable of a clock gate::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_regfile.g_col[14].u_store_gate.u_icg
                      277.2  277.2   clock network delay (propagated)
                      550.0  827.2 ^ input external delay
                      125.8 1014.8   clock network delay (propagated)
                      -73.9  913.9   library setup time
                             -27.0   slack (VIOLATED)

The gates take their clock about 150 ps ahead of the mean arrival at the
registers and need 74 ps of setup on SE, so a budget of 550 ps for
``scan_en`` cannot be met. Hold repair added 2,035 buffers, most of them on
shift paths between flops of different clock branches, which a chain cut by
position crosses at almost every hop.

Fixes for the next run:

- ``scan_en`` gets 450 ps, derived from the clock gates, and the chain hop
  gets 10 ps more on the launching side.
- The chains follow the clock branches.
- The hold margin drops from 10 to 5 ps.

=============  =========  =========  ========  ===========
Stage          WNS (ps)   TNS (ps)   Hold      Area (um2)
=============  =========  =========  ========  ===========
placement      -26.5      -646.7     (ideal)   3,508
clock tree     -27.0      -518.4     +9.9      3,834
=============  =========  =========  ========  ===========

Global routing was not run. The clock tree had 670 buffers and 272 inverters,
with an insertion delay of about 277 ps at SS.
