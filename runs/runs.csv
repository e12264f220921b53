run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,hold_buffers,commit_note
acq_tile_01,tile,place,-26.5,-646.7,-0.4,,,3508,,TAPS 64; chains by position; scan_en budget 550 ps
acq_tile_01,tile,cts,-27.0,-518.4,9.9,,,3834,,clock gate SE setup from scan_en; 2035 hold buffers
acq_tile_02,tile,place,-85.5,-1100.0,-0.4,,,3504,,chains by clock branch; scan_en 450 ps; hold margin 5 ps
acq_tile_02,tile,cts,-0.1,-0.1,-22.6,,,3719,,hold repair blocked on scan_en at SE pins
acq_tile_03,tile,place,-650.1,-1291917.0,-0.4,,,3529,,scan enable branch added after placement; buffered as a chain
acq_tile_03,tile,cts,-63.8,-102254.7,5.1,,,3792,,failed: chain of buffers on scan_en_flops
acq_tile_04,tile,place,-470.1,-803095.6,-0.4,,,3512,,branch buffer dont_touch through placement; still a chain
acq_tile_04,tile,cts,-58.8,-34922.6,5.3,,,3763,,failed: same cause
acq_tile_05,tile,place,-89.4,-293.4,-0.4,,,3734,,TAPS 68; inverter pair starts the branch
acq_tile_05,tile,cts,0.0,0.0,5.1,,,3953,,tree and repair clean; placement had no setup repair
acq_tile_06,tile,place,0.8,0.0,-0.4,,,3734,,setup repair on ideal clocks after placement
acq_tile_06,tile,cts,-11.5,-11.5,4.9,,,3951,,ctl_out register 17 ps after the mean
acq_tile_07,tile,place,0.6,0.0,-0.4,,,3735,,chain hop 130 ps on the launching side
acq_tile_07,tile,cts,-0.6,-0.6,5.1,,,3955,,
acq_tile_07,tile,grt,0.3,0.0,5.4,0,,3956,,no overflow; M2 47% M3 42%
acq_tile_07,tile,route,-4.3,-14.6,0.7,0,0,3956,,sign-off timing on extracted layout; ctl_out and rd_data miss
acq_tile_08,tile,cts,10.1,0.0,5.1,,,3956,,setup repaired with 10 ps margin
acq_tile_08,tile,grt,5.5,0.0,5.4,0,,3958,,
acq_tile_08,tile,route,2.4,0.0,-0.1,0,0,3958,,hold at FF misses by 0.14 ps on ctl_in[22]
acq_tile_09,tile,cts,10.1,0.0,10.0,,,3968,,hold repaired with 10 ps margin
acq_tile_09,tile,grt,4.8,0.0,10.1,0,,3971,,
acq_tile_09,tile,route,-14.2,-49.7,4.7,0,0,3971,,register-file read path misses; needs a replicated read address in the RTL
acq_tile_10,tile,signoff,-4.8,-35.0,5.8,0,0,3485,,decoded read selects; 17348 cells; scan_en to SE pins misses
torino_acq_01,top,place,-150.7,-8132.4,,,,6385,,planning abstract 95.9 x 67.0 um; reset-to-ready and row-turn budgets miss
torino_acq_01,top,cts,-200.2,-56732.2,-45.9,,,,,planning abstract; AXI match overshot by 117 ps; tiles on the macro tree
torino_acq_02,top,place,-104.3,-422.2,-15.0,,,6440,,tile views 108.0 x 68.04 um; only reset-to-ready ports and two sequencer flops miss
torino_acq_02,top,cts,-103.1,-1580.8,4.9,,,7638,,11983 hold buffers; SRAM clock pins off target; AXI match fails at FF
torino_acq_03,top,cts,-103.3,-1141.2,9.9,,,7076,,macro clock buffers at the pins; AXI match after them with SLVT buffers; scan order by clock net; 4364 hold buffers
torino_acq_04,top,grt,-105.6,-927.8,-49.5,0,,7388,,win_data crosses the die twice (-84.1 ps); spine clock slew 438 ps; detailed route stopped
acq_tile_11,tile,signoff,-4.5,-12.0,8.9,0,12085,3485,,first ECO stage; fresh reroute; router patches lost by writing after extraction
acq_tile_12,tile,eco,-4.3,-21.9,9.2,0,,,,ECO with 30 ps margin and patches kept; flow extraction only
acq_tile_13,tile,signoff,3.6,0.0,5.6,0,0,3491,,Vt swap step after the ECO; SIGNOFF PASS
torino_acq_05,top,grt,-105.9,,-43.0,0,,,,trial on acq_tile_10 views; tiles 1 and 6 153 ps late; hold repair stalled
torino_acq_06,top,grt,-106.4,-414.0,8.9,0,,,256,trial; clock nets on M5-M7; 256 hold buffers; only ready ports miss
torino_acq_07,top,cts,-104.2,-651.1,-5.5,,,,4323,acq_tile_11 views; 4323 hold buffers; tiles 0 2 3 up to 119 ps late
torino_acq_07,top,grt,-109.9,-455.0,1.4,0,,,261,5 setup endpoints (4 ready outputs); 261 hold buffers
torino_acq_07,top,eco,-103.6,-390.3,-5.7,0,0,,100,ECO with full reroute; 100 hold buffers; 2 Vt swaps; 20 nets renamed
torino_acq_07,top,signoff,-103.6,,,0,,,,OPEN/FAIL: ready outputs; keystream inputs -22.7 ps; port skew 136 ps; slew; constant outputs and scan crossings unlisted
acq_tile_14,tile,place,0.3,0.0,,,,,,TAPS 80; PLACE_DENSITY 0.60; 20132 synth cells
acq_tile_14,tile,cts,10.0,0.0,10.0,,,,760,
acq_tile_14,tile,grt,6.7,0.0,10.0,0,,,20,
acq_tile_14,tile,eco,2.7,0.0,6.0,0,0,,,ECO with design repair first; SDC read before parasitics
acq_tile_14,tile,eco_vt,10.5,0.0,2.8,0,0,,,SDC read again after parasitics; 3 hold Vt swaps
acq_tile_14,tile,signoff,10.2,,2.8,0,0,4058,,SIGNOFF PASS
torino_acq_08,top,place,0.2,0.0,,,,,,acq_tile_14 views; die 524.88 x 349.92 um; registered handshake outputs
torino_acq_08,top,cts,-131.2,-302.8,10.0,,,,1891,"port, macro and tile branches; tree against M6/M7; window gate enable from the reset register"
torino_acq_08,top,grt,-10.6,-10.6,10.0,0,,,685,"one endpoint (window gate enable); clock match -16.7 SS, -12.1 FF"
torino_acq_08,top,eco,8.7,0.0,5.7,0,0,,290,ECO with design repair first; 37 of 45 slew violations left
torino_acq_08,top,eco_vt,8.7,0.0,5.7,0,0,,,no swap needed
torino_acq_08,top,signoff,8.7,,5.7,0,0,6928,,SIGNOFF OPEN: slew 37 pins; gatesim reset_edges seed 2; project checks: clock match -36.5 ps; flat timing -14.8/-2.9 ps
acq_tile_15,tile,place,0.3,0.0,,,,,,same placed database as acq_tile_14 (rerun from committed files)
acq_tile_15,tile,route,,,,0,0,,,same route as acq_tile_14 before its ECO
acq_tile_15,tile,eco,7.2,0.0,4.1,0,0,,0,nothing to repair with the SDC read after parasitics; routed database passed on
acq_tile_15,tile,eco_vt,7.2,0.0,4.1,0,0,,,no swap
acq_tile_15,tile,signoff,7.9,,3.6,0,0,4052,,SIGNOFF PASS
torino_acq_09,top,place,1.4,0.0,,,,,,RTL 698d576; acq_tile_15 views; slew margin 30%; port paths at their pins (192 cells)
torino_acq_09,top,cts,-144.8,-369.0,8.0,,,,858,branches within 12.3 ps; 1 root delay buffer
torino_acq_09,top,grt,-24.2,,10.0,0,,,843,no overflow; clock match -22.1/-13.9 ps
torino_acq_09,top,route,,,,,0,,,53 min
torino_acq_09,top,eco,-19.4,-158.0,-5.9,0,0,,195,clock match from extraction (-47.6 ps; 2 chain buffers removed); fresh route moved setup by 35 ps
torino_acq_09,top,eco_vt,7.2,0.0,-5.9,0,0,,,9 Vt swaps; 8 slew violations left
torino_acq_09,top,signoff,7.2,,-5.9,0,0,7165,,SIGNOFF FAIL: hold -5.9 ps (spine stage-0 gated leaf, clock slew 170.6 ps); slew 8 pins at FF; project: clock match +2.4/+8.5 ps pass; flat timing -22.8/-7.4 ps
torino_acq_10,top,cts,-167.0,,,,,,,"window gate enable unbuffered after the tree (806 ps of slew at ENA); tile pins within 7.1 ps"
torino_acq_10,top,route,,,,,0,,,54 min
torino_acq_10,top,eco_vt,13.1,,3.2,,0,,,"flow's extraction after the second ECO attempt (the first was killed for memory at 20 GB); 2 slew violations; crossing clocks within 2.1 ps"
torino_acq_10,top,signoff,,,,,,,,"not finished: machine shut down, database lost; clocks FAIL (slew 227.48 ps at TT on 69 pins of the spine B load stage-0 leaves); constrained, exceptions, macros, rtl and ir pass"
acq_tile_16,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS; rebuild from commit 0f0ce2a on a new machine, same figures as acq_tile_15"
torino_acq_11,top,cts,-50.7,,8.1,,,,1707,"spine stages packed; leaves bounded, 64 split, 193 moved; flop clock slew 38.5 ps TT (estimate); branches within 7.8 ps"
torino_acq_11,top,grt,4.3,,10.0,0,,,542,"1,081 hold endpoints up to -85.5 ps before repair (spine A load stage-0 clock gate at 382 ps slew); 52 min"
torino_acq_11,top,route,,,,,0,,,85 min beside the trial
torino_acq_11,top,eco,-1243.5,-15187.8,-6.7,,,,335,"fresh route: 228 slew and 40 capacitance violations, spine A load stage 0 to data_out; Vt step stopped on its check; no sign-off"
torino_acq_12,top,cts,-25.8,,6.7,,,,1947,"trial: leaves with buffer loads split too (78 split, 238 moved); flop clock slew 30.1 ps TT (estimate)"
torino_acq_12,top,grt,-15.2,-25.8,-21.5,0,,,,"trial: 1,035 hold endpoints up to -57.6 ps before repair; repair stopped at tile 1 ctl_in[17]"
acq_tile_17,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS; acq_tile_16 again from the ECO on with the ECO scripts of commit 139047d; views byte-identical"
torino_acq_12,top,route,,,,,0,,,"76 min, 19.6 GB, 0 violations"
torino_acq_12,top,eco,11.5,,-30.5,,,,32,"extraction before repair (hold with the tile margin); kept 50,687 of 52,774 nets' wires; detailed route stopped on DRT-1231 after 45 min"
torino_acq_12,top,eco_vt,11.5,,-22.1,,,,,"routed database without the ECO: 2 hold and 1 slew Vt swaps"
torino_acq_12,top,signoff,11.5,,-22.1,,0,7271,,"SIGNOFF FAIL: hold 138 endpoints at FF; slew 333.4 ps on tile 1's clock branch; core port skew 46.05 ps; levels and record pass when run again after the tile's sign-off; clock slew 31.7 ps TT passes"
torino_acq_13,top,cts,-25.8,-54.0,6.7,,,,1869,"trial on run 12's placement: branch repeaters kept out of blocks and legalized before each pass; branches within 10.2 ps"
torino_acq_13,top,grt,-64.7,,10.0,0,,,,"trial: branches aimed again on the global-route estimate, worst 115.6 ps to 14.6 ps off; 999 hold endpoints repaired; setup at the window gate's enable; 41 min"
acq_tile_18,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS; make signoff of commit 51085df from a clean clone; views byte-identical to the committed ones; 65 min to abstract"
torino_acq_14,top,cts,-30.4,-51.1,8.7,,,,2062,"make signoff of commit 51085df from a clean clone; branches within -9.8 to +7.5 ps; flop clock slew 30.4 ps TT (estimate)"
torino_acq_14,top,grt,-71.1,,1.5,0,,,316,"re-aim: 24 of 32 branches off (worst 65.5 ps) to 2 (tiles 2 and 6 at +12.5 and +11.2 ps); setup at the window gate's enable from rst_n; 44.7 min"
torino_acq_14,top,route,,,,,0,,,"68.7 min, 18.8 GiB, 0 violations"
torino_acq_14,top,eco,13.8,,-22.4,,,,,"extraction before repair (tile hold uncertainty 28 ps); DRT-1231 at the third pass, then the same-session route from the guides stalled at 1,240 violations; stopped at 126 min"
torino_acq_14,top,eco_vt,13.8,,-22.4,,,,,"routed database without the ECO: 9 hold Vt swaps"
torino_acq_14,top,signoff,13.8,,-22.4,,0,7284,,"SIGNOFF FAIL: hold 109 endpoints at FF (feeder), 27 at TT; clocks and electrical pass but for their stale pending rows; record (run 12's figures); flat timing: setup passes, every chain hop holds by 26.2 ps or more, hold -22.4/-8.8 ps on the top's own paths"
acq_tile_19,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS; make signoff of commit c133083 from a clean clone on a new machine; views byte-identical to the committed ones; 50 min to abstract"
torino_acq_15,top,cts,-30.4,-51.1,8.7,,,,2062,"make signoff of commit c133083 from a clean clone; the same tree as run 14; flop clock slew 30.4 ps TT (estimate)"
torino_acq_15,top,grt,-71.1,,1.5,0,,,316,"re-aim: 24 of 32 branches off (worst 65.5 ps) to 0 in five passes (worst 8.0 ps); setup at the window gate's enable from rst_n; 41.5 min"
torino_acq_15,top,route,,,,,0,,,"62.3 min, 18.7 GiB, 0 violations"
torino_acq_15,top,eco,21.1,,0.4,,0,,11,"before: +21.8/-21.8 ps, 108 endpoints; 760 cells changed; ECO_REROUTE=guides: every net routed again from the kept guides, 15,757 to 0 violations in 55 min; one round; 63.8 min, 20.8 GiB"
torino_acq_15,top,eco_vt,21.1,,0.4,,,,,"no swap"
torino_acq_15,top,signoff,21.1,,0.4,,0,7312,,"every check passes but slack (pending row with nothing under it) and record (run 14's hold figure); flat timing, scan, SLVT and clock match pass; hold TT +12.2 ps"
acq_tile_20,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS; release run: make signoff of commit f31049e from a clean clone; views byte-identical to the committed ones; 48.6 min to abstract"
torino_acq_16,top,cts,-30.4,-51.1,8.7,,,,2062,"release run: make signoff of commit f31049e from a clean clone; the same tree as run 15"
torino_acq_16,top,grt,-71.1,,1.5,0,,,316,"re-aim: 24 of 32 branches off (worst 65.5 ps) to 0 in five passes (worst 8.0 ps); setup at the window gate's enable from rst_n; 41.4 min"
torino_acq_16,top,route,,,,,0,,,"56.2 min, 18.5 GiB, 0 violations"
torino_acq_16,top,eco,21.1,,0.4,,0,,11,"before: +21.8/-21.8 ps, 108 endpoints; 760 cells changed; ECO_REROUTE=guides, 15,757 to 0 violations in 54 min; one round; 63.7 min, 21.2 GiB"
torino_acq_16,top,eco_vt,21.1,,0.4,,,,,"no swap"
torino_acq_16,top,signoff,21.1,,0.4,,0,7312,,"SIGNOFF PASS (29 passed, record 15 of 15); every project script passes; flat timing func +21.1/+0.4 ps, shift +2359.7/+4.4 ps; release 1.0"
torino_acq_eco1_01,top,eco1_route,,,,0,0,,,"ECO 1 on torino_acq_16's final database: 4 gates in the sites of 5 fill cells; 1.0 wires kept: 800 router violations over the die after pass 1 (stopped); every net routed again from its 1.0 guide: 15,807 to 0 in 7 passes; 62.5 min, 21.8 GiB"
torino_acq_eco1_01,top,eco1_hold,15.4,0.0,3.6,,,,,"extraction after the route: hold -0.8 ps at FF (spine stage 0 from the sequencer); 2 sequencer registers LVT to RVT"
torino_acq_eco1_01,top,signoff,15.4,,3.6,,0,7312,,"SIGNOFF OPEN (31 passed; goal nets_rerouted 22,305 against 24 open); record written; scan, SLVT, clock match, flat timing, four-state, bank checks pass; hand-off 1.1 (LEF equal to 1.0's)"
torino_acq_eco1_02,top,eco1_route,,,,0,0,,,"ECO 1 on torino_acq_16's final database, 1.0 wires kept: 28 nets routed again (cone 10, cells beside 14, 4 crossing a gate on M1/M2); clock nets' non-default rules off for the route and their 1.0 wires put back; 73 router violations after pass 1, 0 after pass 2; 28.4 min, 20.2 GiB"
torino_acq_eco1_02,top,eco1_hold,21.1,0.0,3.7,,,,,"extraction after the route: setup +21.1, hold +0.4 ps (the 1.0 figures); 3 sequencer registers LVT to RVT"
torino_acq_eco1_02,top,signoff,21.1,,3.7,,0,7312,,"SIGNOFF PASS (32 passed; nets_rerouted 24 of at most 28); record written; scan, SLVT, clock match, four-state, bank checks pass; hand-off 1.1 (LEF equal to 1.0's, Liberty within 0.2 ps of 1.0's)"
acq_tile_21,tile,signoff,7.9,,3.6,0,0,4052,,"SIGNOFF PASS (28 passed, record 14 of 14); release run of 1.1: make signoff of commit 7635388 from a clean clone; views byte-identical to the committed ones; 45.0 min to abstract"
torino_acq_17,top,route,,,,,0,,,"release run of 1.1: make signoff of commit 7635388 from a clean clone; 3_place.odb byte-identical to run 16's, each stage's log equal to run 16's but times; 56.6 min, 18.5 GiB, 0 violations"
torino_acq_17,top,eco,21.1,,0.4,,0,,11,"as run 16: 15,757 to 0 violations in 7 passes; one round; 65.4 min, 21.4 GiB"
torino_acq_17,top,signoff,21.1,,0.4,,0,7312,,"SIGNOFF PASS (30 passed, rebuilt 4 of 4 on the run's own hand-off, record 15 of 15); final netlist byte-identical to run 16's; scan, SLVT, clock match, flat timing pass"
torino_acq_eco1_03,top,eco1_route,,,,0,0,,,"ECO 1 on torino_acq_17's final database inside make signoff: the same 28 nets as run eco1_02; 73 router violations after pass 1, 0 after pass 2; 29.0 min, 20.2 GiB"
torino_acq_eco1_03,top,eco1_hold,21.1,0.0,3.7,,,,,"the same 3 sequencer registers LVT to RVT; final DEF and netlist byte-identical to run eco1_02's"
torino_acq_eco1_03,top,signoff,21.1,,3.7,,0,7312,,"SIGNOFF PASS (32 passed; nets_rerouted 24 of at most 28; record 15 of 15); --release 33 passed; every project script passes; release 1.1"
acq_tile_22,tile,signoff,7.9,,3.6,0,0,4052,,"make signoff of commit cf439ee from a clean clone; views byte-identical to the committed ones; constrained failed (scan_en had no shift input delay); with b7b67a1 on the same database SIGNOFF PASS (28 passed), shift hold timed on every scan flop; 52.6 min to abstract"
torino_acq_18,top,cts,1.2,,7.2,,,,5756,"new layout: sequencer head tail after an abort, skew window as inter-clock uncertainty, shift with every scan flop clocked; hold buffers up from 2,062 for the crossings' uncertainty"
torino_acq_18,top,grt,2.7,,,0,,,819,"no overflow, 6.34% used, M3 9.53%; 3 of 29 clock branches over 8 ps (worst 11.4 ps, at the end of the Vt range); 26.5 min"
torino_acq_18,top,route,12.4,,-16.7,,0,,,"14,922 to 0 violations in 7 passes; 52.8 min, 18.4 GiB"
torino_acq_18,top,eco,16.3,,1.8,,0,,,"one round, 1,524 cells changed; 14,779 to 0 violations in 5 passes; 63.1 min, 20.9 GiB; Vt step swapped none"
torino_acq_18,top,signoff,16.3,,1.8,,0,7414,,"29 passed, rebuilt 4 of 4, faults 2 of 2 (abort_sums catches the 1.1 sequencer); failed levels (tile's first report) and record (wire length 3% under 1.1); shift hold +1.8 ps at FF on every scan flop; scan, SLVT, clock match, flat timing pass"
torino_acq_18,top,signoff_record,16.3,,1.8,,0,7414,,"signoff run --record on the same databases after the tile's sign-off ran again: SIGNOFF PASS (30 passed; rebuilt 4 of 4, levels, faults 2 of 2); figures written to runs/signoff.csv"
acq_tile_23,tile,signoff,7.9,,3.6,0,0,4052,,"release run of 1.2: make signoff of commit b105cfe from a clean clone on a machine with an empty cache; views byte-identical to the committed ones; SIGNOFF PASS (28 passed, record 14 of 14); --release SIGNOFF PASS (28 passed); 52.8 min to abstract"
torino_acq_19,top,route,,,,,0,,,"release run of 1.2: make signoff of commit b105cfe from a clean clone; 14,922 to 0 violations in 7 passes, as run 18; 55.8 min, 18.5 GiB"
torino_acq_19,top,eco,16.3,,1.8,,0,,,"as run 18: read setup +12.4 ps and hold -16.7 ps, 14,779 to 0 violations in 5 passes; one round; Vt step swapped none; 76.3 min, 20.8 GiB"
torino_acq_19,top,signoff,16.3,,1.8,,0,7414,,"SIGNOFF PASS (31 passed; rebuilt 4 of 4, levels, faults 2 of 2, record 15 of 15); final netlist and views byte-identical to run 18's; every project script passes (scan, SLVT, clock match, flat timing, chain hops, bank checks, mutant proofs); 36.8 min"
torino_acq_19,top,release,16.3,,1.8,,0,7414,,"signoff run signoff/torino_acq.toml --release on the run's databases: SIGNOFF PASS (31 passed; lock not applicable in the clone, signoff lock passes in the checkout); release 1.2"
