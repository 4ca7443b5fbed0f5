name,figure,value
tile,bench_cycles,18979
tile,bench_lanes,32
tile,bench_pair_cycles,2048
tile,cell_area_um2,25957.1
tile,core_area_um2,55614.4
tile,die_area_um2,56642.3
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,-0.076291
tile,period_ns,1.06667
tile,power_mw,89.2932
tile,setup_slack_ns,-0.304859
tile,synth_cells,166108
tile,timed_endpoints,119651
tile,wire_length_um,1.24013e+06
