name,figure,value
godetia_cgp,bench_idle_end_ns,1.51531e+06
godetia_cgp,bench_idle_start_ns,1.417e+06
godetia_cgp,bench_line_cycles,1379
godetia_cgp,cell_area_um2,741851
godetia_cgp,core_area_um2,6.09108e+06
godetia_cgp,die_area_um2,6.60882e+06
godetia_cgp,excepted_endpoints,1546
godetia_cgp,exceptions,17
godetia_cgp,hold_slack_ns,0.108023
godetia_cgp,max_delays_ns,20
godetia_cgp,period_ns,12
godetia_cgp,power_mw,72.7025
godetia_cgp,setup_slack_ns,0.835023
godetia_cgp,synth_cells,51261
godetia_cgp,timed_endpoints,65084
godetia_cgp,wire_length_um,4.15497e+06
godetia_cgp-eco1,bench_idle_end_ns,1.51531e+06
godetia_cgp-eco1,bench_idle_start_ns,1.417e+06
godetia_cgp-eco1,bench_line_cycles,1379
godetia_cgp-eco1,cell_area_um2,744388
godetia_cgp-eco1,core_area_um2,6.09108e+06
godetia_cgp-eco1,die_area_um2,6.60882e+06
godetia_cgp-eco1,excepted_endpoints,1570
godetia_cgp-eco1,exceptions,16
godetia_cgp-eco1,hold_slack_ns,0.107237
godetia_cgp-eco1,max_delays_ns,12
godetia_cgp-eco1,period_ns,12
godetia_cgp-eco1,power_mw,73.0373
godetia_cgp-eco1,setup_slack_ns,0.52522
godetia_cgp-eco1,synth_cells,51109
godetia_cgp-eco1,timed_endpoints,65023
godetia_cgp-eco1,wire_length_um,4.21619e+06
godetia_cgp-eco2,bench_idle_end_ns,1.51531e+06
godetia_cgp-eco2,bench_idle_start_ns,1.417e+06
godetia_cgp-eco2,bench_line_cycles,1379
godetia_cgp-eco2,cell_area_um2,748798
godetia_cgp-eco2,core_area_um2,6.09108e+06
godetia_cgp-eco2,die_area_um2,6.60882e+06
godetia_cgp-eco2,excepted_endpoints,1570
godetia_cgp-eco2,exceptions,16
godetia_cgp-eco2,hold_slack_ns,0.107241
godetia_cgp-eco2,max_delays_ns,12
godetia_cgp-eco2,period_ns,12
godetia_cgp-eco2,power_mw,73.0417
godetia_cgp-eco2,setup_slack_ns,0.522665
godetia_cgp-eco2,synth_cells,51416
godetia_cgp-eco2,timed_endpoints,65023
godetia_cgp-eco2,wire_length_um,4.22557e+06
godetia_cgp-spare,bench_idle_end_ns,1.51531e+06
godetia_cgp-spare,bench_idle_start_ns,1.417e+06
godetia_cgp-spare,bench_line_cycles,1379
godetia_cgp-spare,cell_area_um2,748798
godetia_cgp-spare,core_area_um2,6.09108e+06
godetia_cgp-spare,die_area_um2,6.60882e+06
godetia_cgp-spare,excepted_endpoints,1570
godetia_cgp-spare,exceptions,16
godetia_cgp-spare,hold_slack_ns,0.107241
godetia_cgp-spare,max_delays_ns,12
godetia_cgp-spare,period_ns,12
godetia_cgp-spare,power_mw,73.0409
godetia_cgp-spare,setup_slack_ns,0.5241
godetia_cgp-spare,synth_cells,51109
godetia_cgp-spare,timed_endpoints,65023
godetia_cgp-spare,wire_length_um,4.22492e+06
