name,figure,value
acq_tile,cell_area_um2,4051.75
acq_tile,core_area_um2,7011.87
acq_tile,die_area_um2,7388.74
acq_tile,excepted_endpoints,0
acq_tile,exceptions,1
acq_tile,hold_slack_ns,0.003567
acq_tile,period_ns,0.889
acq_tile,power_mw,16.4676
acq_tile,setup_slack_ns,0.007916
acq_tile,synth_cells,20132
acq_tile,timed_endpoints,23951
acq_tile,wire_length_um,179958
torino_acq,bench_search_cycles,68262
torino_acq,cell_area_um2,7414.48
torino_acq,core_area_um2,181781
torino_acq,die_area_um2,183666
torino_acq,excepted_endpoints,96
torino_acq,exceptions,6
torino_acq,hold_slack_ns,0.001785
torino_acq,period_ns,0.889
torino_acq,power_mw,219.44
torino_acq,setup_slack_ns,0.016277
torino_acq,synth_cells,43759
torino_acq,timed_endpoints,37201
torino_acq,wire_length_um,537302
torino_acq_eco1,bench_search_cycles,68262
torino_acq_eco1,cell_area_um2,7312.45
torino_acq_eco1,core_area_um2,181781
torino_acq_eco1,die_area_um2,183666
torino_acq_eco1,excepted_endpoints,96
torino_acq_eco1,exceptions,6
torino_acq_eco1,hold_slack_ns,0.003743
torino_acq_eco1,period_ns,0.889
torino_acq_eco1,power_mw,219.407
torino_acq_eco1,setup_slack_ns,0.021122
torino_acq_eco1,synth_cells,43304
torino_acq_eco1,timed_endpoints,37000
torino_acq_eco1,wire_length_um,554246
