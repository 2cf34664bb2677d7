name,figure,value
godetia_cgp,bench_idle_end_ns,1.51531e+06
godetia_cgp,bench_idle_start_ns,1.417e+06
godetia_cgp,bench_line_cycles,1379
godetia_cgp,cell_area_um2,744448
godetia_cgp,core_area_um2,6.09108e+06
godetia_cgp,die_area_um2,6.60882e+06
godetia_cgp,excepted_endpoints,1336
godetia_cgp,exceptions,16
godetia_cgp,hold_slack_ns,0.105044
godetia_cgp,max_delays_ns,12
godetia_cgp,period_ns,12
godetia_cgp,power_mw,73.436
godetia_cgp,setup_slack_ns,0.485691
godetia_cgp,synth_cells,51215
godetia_cgp,timed_endpoints,65021
godetia_cgp,wire_length_um,4.20456e+06
