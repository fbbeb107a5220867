name,figure,value
tical_lane,bench_gsps,256
tical_lane,bench_latency_cycles,5
tical_lane,cell_area_um2,8766.95
tical_lane,core_area_um2,14374.7
tical_lane,die_area_um2,14929.9
tical_lane,die_aspect,0.5
tical_lane,excepted_endpoints,2016
tical_lane,exceptions,24
tical_lane,hold_slack_ns,0.007819
tical_lane,max_delays_ns,11
tical_lane,period_ns,1
tical_lane,power_mw,36.4599
tical_lane,setup_slack_ns,0.058551
tical_lane,synth_cells,64051
tical_lane,timed_endpoints,31340
tical_lane,wire_length_um,408535
tical_top,bench_gsps,256
tical_top,bench_latency_cycles,5
tical_top,cell_area_um2,5115.26
tical_top,core_area_um2,173459
tical_top,die_area_um2,175600
tical_top,excepted_endpoints,1342
tical_top,exceptions,26
tical_top,hold_slack_ns,0.004837
tical_top,max_delays_ns,12.25
tical_top,period_ns,1
tical_top,power_mw,353.874
tical_top,setup_slack_ns,0.062742
tical_top,synth_cells,35792
tical_top,timed_endpoints,21309
tical_top,wire_length_um,552647
