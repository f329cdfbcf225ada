name,figure,value
kochia_spl,bench_cycles_per_header,4
kochia_spl,bench_max_load_wait_cycles,45
kochia_spl,bench_window_end_ns,5818.86
kochia_spl,bench_window_start_ns,1268.21
kochia_spl,cell_area_um2,9630.54
kochia_spl,core_area_um2,31774.9
kochia_spl,die_area_um2,33345
kochia_spl,excepted_endpoints,22240
kochia_spl,exceptions,12
kochia_spl,hold_slack_ns,-0.026201
kochia_spl,max_delays_ns,13.611
kochia_spl,period_ns,1.111
kochia_spl,power_mw,33.1069
kochia_spl,setup_slack_ns,-0.110167
kochia_spl,synth_cells,51786
kochia_spl,timed_endpoints,46256
kochia_spl,wire_length_um,839988
