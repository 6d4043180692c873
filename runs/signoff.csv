name,figure,value
dbb,bench_lanes,24
dbb,bench_pass_cycles,2079
dbb,cell_area_um2,1.11144e+06
dbb,core_area_um2,2.66451e+06
dbb,die_area_um2,2.76251e+06
dbb,excepted_endpoints,1370
dbb,exceptions,16
dbb,hold_slack_ns,0.046326
dbb,max_delays_ns,7.272
dbb,pass_overhead_cycles,2055
dbb,period_ns,7.272
dbb,power_mw,68.869
dbb,setup_slack_ns,0.142992
dbb,synth_cells,69767
dbb,timed_endpoints,39292
dbb,wire_length_um,3.1932e+06
