name,figure,value
acq_tile,cell_area_um2,3942.5
acq_tile,core_area_um2,6972.74
acq_tile,die_area_um2,7348.32
acq_tile,excepted_endpoints,0
acq_tile,exceptions,1
acq_tile,hold_slack_ns,0.004665
acq_tile,period_ns,0.889
acq_tile,power_mw,15.9899
acq_tile,setup_slack_ns,-0.014231
acq_tile,synth_cells,25657
acq_tile,timed_endpoints,20585
acq_tile,wire_length_um,150882
