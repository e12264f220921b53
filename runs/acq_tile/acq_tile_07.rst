acq_tile_07 and acq_tile_08: first routed tiles
===============================================

Run 07 took the budgets of run 06 through routing, the GDS and the views.
Global routing left no overflow, with M2 at 47% and M3 at 42% of their
tracks, and the detailed router ended with no violations::

    [INFO GRT-0018] Total wirelength: 194505 um
    Total           928070        261229           28.15%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Timing was met at global routing (WNS +0.3 ps) but not on the extracted
layout. The sign-off timing check read::

    fail output_setup/func/SS: -0.00434 ns (at least 0), u_control.field_q[8]$_DFF_P_/QN to ctl_out[8]; 6 of 120 endpoints miss
    fail setup/func/SS: -0.00113 ns (at least 0), u_control.field_q[2]$_DFF_P_/QN to u_regfile.rd_data[268]$_DFF_P_/D; 1 of 12218 endpoints miss

Both paths were at the limit after repair, and the extracted wires came out
up to 12 ps slower than the global routing estimate. Run 08 therefore repairs
setup with 10 ps of margin. Setup then held on the extracted layout, but the
hold margin of 5 ps was used up in routing and one chain input missed by
0.14 ps::

    fail hold/func/FF: -0.000142 ns (at least 0), ctl_in[22] to u_control.field_q[22]$_DFF_P_/D; 1 of 12218 endpoints miss

The next run repairs hold with 10 ps of margin as well.

=============  ===============  =========  =========  ========  ========  ====  ===========
Run            Stage            WNS (ps)   TNS (ps)   Hold      Overflow  DRC   Area (um2)
=============  ===============  =========  =========  ========  ========  ====  ===========
acq_tile_07    placement        +0.6       0.0        (ideal)                   3,735
acq_tile_07    clock tree       -0.6       -0.6       +5.1                      3,955
acq_tile_07    global route     +0.3       0.0        +5.4      0               3,956
acq_tile_07    routed           -4.3       -14.6      +0.7      0         0     3,956
acq_tile_08    clock tree       +10.1      0.0        +5.1                      3,956
acq_tile_08    global route     +5.5       0.0        +5.4      0               3,958
acq_tile_08    routed           +2.4       0.0        -0.1      0         0     3,958
=============  ===============  =========  =========  ========  ========  ====  ===========

The routed figures are those of the sign-off timing check (``--only
timing``), with SPEF extracted per corner. The flow's own report, which reads
the SPEF of the final step once for each corner, agreed within 1 ps. Only the
timing group of sign-off was run. The IR drop that the final step of the flow
estimates with default activity at SS (8.0 mV on VDD and 8.6 mV on VSS, or
1.3% and 1.4% of 0.63 V) is above the tile's 1.0% share and is not yet checked
by sign-off.
