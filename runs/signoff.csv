name,figure,value
oct_processor,bench_aline_khz,81.39
oct_processor,bench_full_end_ns,517099
oct_processor,bench_full_start_ns,418795
oct_processor,bench_idle_end_ns,691370
oct_processor,bench_idle_start_ns,593066
oct_processor,cell_area_um2,616003
oct_processor,core_area_um2,6.49554e+06
oct_processor,die_area_um2,6.6007e+06
oct_processor,excepted_endpoints,7056
oct_processor,exceptions,32
oct_processor,hold_slack_ns,0.077587
oct_processor,max_delays_ns,12
oct_processor,period_ns,12
oct_processor,power_mw,185.91
oct_processor,setup_slack_ns,1.08303
oct_processor,synth_cells,38530
oct_processor,timed_endpoints,55532
oct_processor,wire_length_um,2.85573e+06
