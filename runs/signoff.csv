name,figure,value
noia_rake,bench_cycles_per_symbol,320
noia_rake,bench_dropped_samples,0
noia_rake,cell_area_um2,630107
noia_rake,core_area_um2,3.04218e+06
noia_rake,die_area_um2,3.12303e+06
noia_rake,excepted_endpoints,518
noia_rake,exceptions,28
noia_rake,hold_slack_ns,0.102419
noia_rake,max_delays_ns,12.207
noia_rake,period_ns,12.207
noia_rake,power_mw,68.9584
noia_rake,setup_slack_ns,0.532106
noia_rake,synth_cells,42037
noia_rake,timed_endpoints,40549
noia_rake,wire_length_um,2.55832e+06
noia_rake8,bench_cycles_per_symbol,320
noia_rake8,bench_dropped_samples,0
noia_rake8,cell_area_um2,844231
noia_rake8,clock_power_share,0.247519
noia_rake8,core_area_um2,4.08356e+06
noia_rake8,die_area_um2,4.17059e+06
noia_rake8,excepted_endpoints,530
noia_rake8,exceptions,30
noia_rake8,hold_slack_ns,0.118436
noia_rake8,max_delays_ns,12.207
noia_rake8,period_ns,12.207
noia_rake8,power_mw,101.923
noia_rake8,setup_slack_ns,0.28993
noia_rake8,synth_cells,56884
noia_rake8,timed_endpoints,51454
noia_rake8,wire_length_um,3.56987e+06
noia_rake_eco,bench_cycles_per_symbol,320
noia_rake_eco,bench_dropped_samples,0
noia_rake_eco,cell_area_um2,640305
noia_rake_eco,core_area_um2,3.04218e+06
noia_rake_eco,die_area_um2,3.12303e+06
noia_rake_eco,excepted_endpoints,522
noia_rake_eco,exceptions,30
noia_rake_eco,hold_slack_ns,0.100429
noia_rake_eco,max_delays_ns,12.207
noia_rake_eco,period_ns,12.207
noia_rake_eco,power_mw,70.1003
noia_rake_eco,setup_slack_ns,0.390718
noia_rake_eco,synth_cells,43157
noia_rake_eco,timed_endpoints,40696
noia_rake_eco,wire_length_um,2.65784e+06
