torino_acq_04: global route of the top
======================================

This run routes the clock tree database of torino_acq_03 (run 8) globally,
on M2 to M7. Timing is read from global routing parasitics with typical-only
SRAM views, so every figure is an estimate.

The layout holds the 108.0 x 68.04 um tile. The tile flow wrote new views
while this run was routing (93.74 x 68.04 um, insertion delay 238.2 ps),
and the read-back below took its Liberty from them. The failing paths are
inside the top and do not depend on it, but the figures at tile ports do,
and the next top run has to start from the floorplan.

.. image:: torino_acq_04_grt.png

Overflow and congestion
-----------------------

The first pass left overflow, and the router cleared it in nine of its 30
extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total         11842726        977139            8.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 646861 um

=====  ==========  ==========  =====
Layer  Resource    Demand      Usage
=====  ==========  ==========  =====
M2     1,984,764   215,474     10.9%
M3     2,476,113   308,337     12.5%
M4     1,903,660   180,132     9.5%
M5     2,157,970   132,391     6.1%
M6     1,678,620   110,740     6.6%
M7     1,641,599   30,065      1.8%
=====  ==========  ==========  =====

The GUI could not write its congestion heat map on this machine
(GUI-0078), so the map was taken from the route guides in bins of 33 um,
as the share of each layer's tracks that the guides use. The one crowded
spot is the dense logic of the west strip between the keystream and
snapshot SRAMs (y 99 to 132 um), which uses 68% of the M2 tracks and 60% of
M3. The derating leaves about 72% of the tracks to the router, so that bin
is nearly full on M2. The rest of the west strip uses up to 50%, the logic
above the bank 35 to 49%, and the spines 15 to 25%.

Repair
------

Repair of slew and load inserted 201 buffers on 150 nets, among them the
test enables of the loader's clock gates. Setup repair started from 328
failing endpoints (-224.0 ps at ``u_loader.snap_rd_addr[8]``) and ended,
in the session, with five, the worst at ``s_axil_awready``. Hold repair
took 34.5 minutes and did not finish::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The database holds 7,818 hold buffers after global routing, against 4,364
after the tree. The worst endpoint throughout was a scan input of a spine
register, whose gated clock branch runs the length of spine B. With routed
layers its slew reads 438 ps at the flops, over the 320 ps limit.

Timing
------

Read back from the database, setup misses on 23 endpoints at SS:

- four ready outputs cleared from their port resets (up to -105.6 ps);
- six bits of ``u_bridge.win_data`` (up to -84.1 ps);
- ``u_sequencer.rl_req`` (-43.6 ps), whose input has 619 ps of slew, and
  ``u_sequencer.cyc_q[12]`` (-5.4 ps);
- five bits of NCO 4 (up to -22.4 ps), the result stream's clock gate
  (-8.6 ps), a feeder SRAM input (-4.4 ps) and four keystream input bits
  (up to -2.9 ps).

The ``win_data`` path leaves ``u_regs.win_req`` in the west strip, crosses
the die to the half-select gates, which are placed beside the bank because
36 of their inputs come from ``u_bank.win_data``, and crosses back to the
flops in the west. The two crossings cost about 200 ps of wire::

     40.1   68.2   27.5 1246.0 v place7074/Y (BUFx6f_ASAP7_75t_L)
           186.8   61.2 1307.2 v place7073/A (BUFx12f_ASAP7_75t_SL)
     25.2   18.8   48.4 1414.5 v wire13721/Y (BUFx16f_ASAP7_75t_R)
           182.2   60.1 1474.6 v u_bridge.win_data[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

Hold at FF misses on 10 endpoints, -49.5 ps at worst on a spine register's
scan input and -12.4 ps on the chain hop from tile 6 to tile 7. The
accumulator loop meets at SS with the loop nets held during hold repair::

    u_bank.g_pair[1].u_pair.u_bin_low.u_sram.u_macro/wd_in[34] (fakeram7_2048x39) 1442.22 1440.99    1.24 (MET)

==============================  ===========  =============
Figure                          Clock tree   Global route
==============================  ===========  =============
WNS at SS (ps)                  -103.3       -105.6
WNS at SS, other paths (ps)     -91.9        -84.1
TNS at SS (ps)                  -1,141.2     -927.8
Failing setup endpoints         22           23
Hold at FF (ps)                 +9.9         -49.5
Failing hold endpoints          0            10
Accumulator loop at SS (ps)     +0.6         +1.2
Hold buffers                    4,364        7,818
Cell area (um2)                 7,076        7,388
Overflow                        \-           0
==============================  ===========  =============

Detailed routing
----------------

Detailed routing was started when global routing ended, because the setup
repair's last line showed five failing endpoints led by a ready output. It
was stopped in
its first iteration, once the read-back showed ``win_data`` at -84.1 ps,
beyond the -45 ps at which detailed routing is started. No DRC count
exists.

Next
----

- Keep the half-select and refuse gates of the read window in the west
  strip beside ``u_bridge.win_data``, with a placement region for that
  logic, so that only the registered bank word crosses the die.
- Build the gated branches of the spine registers as a buffered trunk
  along the spine, so that their clock slew and skew hold with routed
  layers, and give the tree step the slew repair that global routing now
  does late.
- Return each macro clock pin to the best tap that it measured
  (torino_acq_03).

Not run: detailed routing, extraction, the clock match and floorplan checks
on this database, and sign-off.
