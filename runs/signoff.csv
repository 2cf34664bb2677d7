name,figure,value
godetia_cgp,bench_idle_end_ns,1.51531e+06
godetia_cgp,bench_idle_start_ns,1.417e+06
godetia_cgp,bench_line_cycles,1379
godetia_cgp,cell_area_um2,743651
godetia_cgp,core_area_um2,6.09108e+06
godetia_cgp,die_area_um2,6.60882e+06
godetia_cgp,excepted_endpoints,1340
godetia_cgp,exceptions,16
godetia_cgp,hold_slack_ns,0.107237
godetia_cgp,max_delays_ns,12
godetia_cgp,period_ns,12
godetia_cgp,power_mw,73.0261
godetia_cgp,setup_slack_ns,0.526776
godetia_cgp,synth_cells,51215
godetia_cgp,timed_endpoints,65023
godetia_cgp,wire_length_um,4.20012e+06
