name,figure,value
dbb,bench_lanes,24
dbb,bench_pass_cycles,2079
dbb,cell_area_um2,1.13353e+06
dbb,core_area_um2,2.66451e+06
dbb,die_area_um2,2.76251e+06
dbb,excepted_endpoints,1370
dbb,exceptions,16
dbb,hold_slack_ns,0.031171
dbb,max_delays_ns,7.272
dbb,pass_overhead_cycles,2055
dbb,period_ns,7.272
dbb,power_mw,35.1047
dbb,setup_slack_ns,0.05959
dbb,synth_cells,69698
dbb,timed_endpoints,39386
dbb,wire_length_um,3.26332e+06
