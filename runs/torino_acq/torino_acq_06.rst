torino_acq_06: clock nets on M5 to M7 (trial)
============================================

The trial of run 05 again, from the floorplan, with clock nets routed on M5
to M7 and the wider tap search, on six threads. Global routing had no
overflow after the router's extra passes (602,875 um of wire). Repair at
global route then ended as follows::

    [INFO RSZ-0094] Found 68 endpoints with setup violations.
        final |  2 |  139 |  8 |  0 | 18 | +0.0% | -106.420 | -210.3 | -414.0 |  4 | s_axil_awready
    [INFO RSZ-0046] Found 253 endpoints with hold violations.
        final |  0 |  256 |  0 | +0.0% |  8.884 |  0.000 | u_feeder.data_q[1]$_DFF_P_/D

Hold repair took 121 s and 256 buffers, against the unfinished 34 minutes
and 7,818 buffers of run 04 and the stall of run 05. Only the four ready
outputs miss setup.

The macro clock taps are still off. The tiles of the west column sit 42 to
93 ps late, those of the east column within 15 ps, and the snapshot and
keystream SRAMs up to 64 ps early::

    [INFO FLW-0958] g_tile\[1\].u_tile/core_clk at 472.6 ps (slow), target 379.7 ps
    [INFO FLW-0958] g_tile\[2\].u_tile/core_clk at 467.6 ps (slow), target 379.7 ps
    [INFO FLW-0958] u_snapshot.g_sram\[1\].u_sram.u_macro/clk at 548.5 ps (slow), target 612.8 ps

The top's timing with the tiles' views absorbs these offsets, and setup and
hold held after the tree (-105.2 ps on the ready outputs only, hold
+6.8 ps), but the chain hops between the two columns carry them. The AXI
tree matched the core tree within 6.7 ps at SS and 3.2 ps at FF with 21
buffers.

=========================  ==============  ==============
Figure                     run 05 (grt)    run 06 (grt)
=========================  ==============  ==============
Setup endpoints failing    16              4
Worst setup (ps)           -105.9          -106.4
Hold at the end (ps)       -43.0, stopped  +8.9
Hold buffers at grt        258, stopped    256
=========================  ==============  ==============

Not run: detailed routing, and every check on this database. The top's run
07 starts from it on the views of acq_tile_11.
