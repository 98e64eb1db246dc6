name,figure,value
oct_processor,bench_aline_khz,81.52
oct_processor,bench_full_end_ns,517099
oct_processor,bench_full_start_ns,418795
oct_processor,bench_idle_end_ns,669539
oct_processor,bench_idle_start_ns,571235
oct_processor,cell_area_um2,625940
oct_processor,core_area_um2,6.49554e+06
oct_processor,die_area_um2,6.6007e+06
oct_processor,excepted_endpoints,7422
oct_processor,exceptions,42
oct_processor,hold_slack_ns,0.060891
oct_processor,max_delays_ns,12
oct_processor,period_ns,12
oct_processor,power_mw,185.013
oct_processor,setup_slack_ns,0.398225
oct_processor,synth_cells,40054
oct_processor,timed_endpoints,56283
oct_processor,wire_length_um,2.88459e+06
oct_processor_eco,bench_aline_khz,81.39
oct_processor_eco,bench_full_end_ns,517099
oct_processor_eco,bench_full_start_ns,418795
oct_processor_eco,bench_idle_end_ns,691550
oct_processor_eco,bench_idle_start_ns,593246
oct_processor_eco,cell_area_um2,618630
oct_processor_eco,core_area_um2,6.49554e+06
oct_processor_eco,die_area_um2,6.6007e+06
oct_processor_eco,excepted_endpoints,7080
oct_processor_eco,exceptions,32
oct_processor_eco,hold_slack_ns,0.077803
oct_processor_eco,max_delays_ns,12
oct_processor_eco,period_ns,12
oct_processor_eco,power_mw,186.109
oct_processor_eco,setup_slack_ns,0.891248
oct_processor_eco,synth_cells,38837
oct_processor_eco,timed_endpoints,55712
oct_processor_eco,wire_length_um,2.88804e+06
oct_processor_eco2,bench_aline_khz,81.39
oct_processor_eco2,bench_full_end_ns,517099
oct_processor_eco2,bench_full_start_ns,418795
oct_processor_eco2,bench_idle_end_ns,691550
oct_processor_eco2,bench_idle_start_ns,593246
oct_processor_eco2,cell_area_um2,628972
oct_processor_eco2,core_area_um2,6.49554e+06
oct_processor_eco2,die_area_um2,6.6007e+06
oct_processor_eco2,excepted_endpoints,7096
oct_processor_eco2,exceptions,32
oct_processor_eco2,hold_slack_ns,0.085278
oct_processor_eco2,max_delays_ns,12
oct_processor_eco2,period_ns,12
oct_processor_eco2,power_mw,187.352
oct_processor_eco2,setup_slack_ns,0.227212
oct_processor_eco2,synth_cells,38477
oct_processor_eco2,timed_endpoints,55904
oct_processor_eco2,wire_length_um,2.89266e+06
oct_processor_fast,bench_aline_khz,93.17
oct_processor_fast,bench_full_end_ns,467931
oct_processor_fast,bench_full_start_ns,381915
oct_processor_fast,bench_idle_end_ns,620982
oct_processor_fast,bench_idle_start_ns,534966
oct_processor_fast,cell_area_um2,612756
oct_processor_fast,core_area_um2,6.49554e+06
oct_processor_fast,die_area_um2,6.6007e+06
oct_processor_fast,excepted_endpoints,7080
oct_processor_fast,exceptions,32
oct_processor_fast,hold_slack_ns,0.078152
oct_processor_fast,max_delays_ns,10.5
oct_processor_fast,period_ns,10.5
oct_processor_fast,power_mw,210.36
oct_processor_fast,setup_slack_ns,0.455374
oct_processor_fast,synth_cells,40740
oct_processor_fast,timed_endpoints,55712
oct_processor_fast,wire_length_um,2.87286e+06
oct_processor_spare,bench_aline_khz,81.39
oct_processor_spare,bench_full_end_ns,517099
oct_processor_spare,bench_full_start_ns,418795
oct_processor_spare,bench_idle_end_ns,691550
oct_processor_spare,bench_idle_start_ns,593246
oct_processor_spare,cell_area_um2,628972
oct_processor_spare,core_area_um2,6.49554e+06
oct_processor_spare,die_area_um2,6.6007e+06
oct_processor_spare,excepted_endpoints,7080
oct_processor_spare,exceptions,32
oct_processor_spare,hold_slack_ns,0.085268
oct_processor_spare,max_delays_ns,12
oct_processor_spare,period_ns,12
oct_processor_spare,power_mw,187.344
oct_processor_spare,setup_slack_ns,0.556541
oct_processor_spare,synth_cells,38837
oct_processor_spare,timed_endpoints,55898
oct_processor_spare,wire_length_um,2.8858e+06
