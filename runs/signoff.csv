name,figure,value
acq_tile,cell_area_um2,3484.58
acq_tile,core_area_um2,6033.55
acq_tile,die_area_um2,6378.34
acq_tile,excepted_endpoints,0
acq_tile,exceptions,1
acq_tile,hold_slack_ns,0.005846
acq_tile,period_ns,0.889
acq_tile,power_mw,14.0868
acq_tile,setup_slack_ns,-0.004832
acq_tile,synth_cells,17348
acq_tile,timed_endpoints,20745
acq_tile,wire_length_um,138974
