name,figure,value
noia_rake,bench_cycles_per_symbol,320
noia_rake,bench_dropped_samples,0
noia_rake,cell_area_um2,629620
noia_rake,core_area_um2,3.00376e+06
noia_rake,die_area_um2,3.07846e+06
noia_rake,excepted_endpoints,534
noia_rake,exceptions,28
noia_rake,hold_slack_ns,0.120216
noia_rake,max_delays_ns,12.207
noia_rake,period_ns,12.207
noia_rake,power_mw,74.7686
noia_rake,setup_slack_ns,0.525786
noia_rake,synth_cells,43288
noia_rake,timed_endpoints,40982
noia_rake,wire_length_um,2.52789e+06
