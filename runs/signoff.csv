name,figure,value
noia_rake,bench_cycles_per_symbol,320
noia_rake,bench_dropped_samples,0
noia_rake,cell_area_um2,647524
noia_rake,core_area_um2,3.07334e+06
noia_rake,die_area_um2,3.15459e+06
noia_rake,excepted_endpoints,554
noia_rake,exceptions,28
noia_rake,hold_slack_ns,0.112349
noia_rake,max_delays_ns,12.207
noia_rake,period_ns,12.207
noia_rake,power_mw,78.045
noia_rake,setup_slack_ns,0.706138
noia_rake,synth_cells,43288
noia_rake,timed_endpoints,42620
noia_rake,wire_length_um,2.55714e+06
