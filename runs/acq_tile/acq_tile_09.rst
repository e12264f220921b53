acq_tile_09: hold margin of 10 ps
==================================

Run 09 repeats run 08 from the clock tree on, with hold repaired to 10 ps of
margin. Hold now holds on the extracted layout (+4.7 ps at FF), but the
register-file read path misses setup by 14.2 ps at SS::

    fail setup/func/SS: -0.014231 ns (at least 0), u_control.field_q[11]$_DFF_P_/QN to u_regfile.rd_data[1085]$_DFF_P_/D; 6 of 12218 endpoints miss, by 0.04974 ns in all

The path starts at the read address in the control register, which drives
the 8-to-1 selects of all 17 columns (1,088 select inputs for each address
bit). The resizer buffers that net as five stages in series, which take about
570 ps of the cycle::

    u_control.field_q[11]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)    49.6   327.7
    place2527/Y (BUFx2_ASAP7_75t_L)                            77.7   405.4
    place2496/Y (BUFx5_ASAP7_75t_L)                            84.3   489.7
    place2488/Y (BUFx5_ASAP7_75t_L)                           119.8   609.6
    place2483/Y (BUFx6f_ASAP7_75t_L)                           93.2   702.7
    place2482/Y (BUFx2_ASAP7_75t_L)                           197.7   900.4
    _39077_/Y (OA21x2_ASAP7_75t_R)                             30.0  1078.9
                             -14.2   slack (VIOLATED)

The control register also takes its clock about 57 ps after the read
registers, which sit behind their own clock gates. In runs 08 and 09 the same
path sat within a few picoseconds of zero, and detailed routing moved it by
up to 15 ps either way. The flow cannot close it reliably. It needs copies of
the read address register in the RTL, each loaded from ``ctl_in`` at the same
edge and serving a few columns, which keeps the latency of the tile timing
table.

The layout checks of sign-off (``--only layout,decks``) passed on this run.

=================  =========  =========  ========  ========  ====  ===========
Stage              WNS (ps)   TNS (ps)   Hold      Overflow  DRC   Area (um2)
=================  =========  =========  ========  ========  ====  ===========
clock tree         +10.1      0.0        +10.0                     3,968
global route       +4.8       0.0        +10.1     0               3,971
routed             -14.2      -49.7      +4.7      0         0     3,971
=================  =========  =========  ========  ========  ====  ===========

==============================  ===============================
Sign-off figure                 Value
==============================  ===============================
utilization                     57.0%
cells (without fill and taps)   26,930
wire length                     150,882 um (M2 to M6)
power (workload, TT)            16.0 mW
static IR drop                  0.29% (2.0 mV), share 1.0%
DRC, router markers             0 and 0
LVS, routing, grid, placement   pass
==============================  ===============================

Not run on this database: function, logic (equivalence, structure) and the
lock and record checks.
