name,figure,value
kochia_spl,bench_cycles_per_header,4
kochia_spl,bench_max_load_wait_cycles,45
kochia_spl,bench_window_end_ns,5818.86
kochia_spl,bench_window_start_ns,1268.21
kochia_spl,cell_area_um2,10191.2
kochia_spl,core_area_um2,26985.9
kochia_spl,die_area_um2,28434.3
kochia_spl,excepted_endpoints,22900
kochia_spl,exceptions,12
kochia_spl,hold_slack_ns,-0.052382
kochia_spl,max_delays_ns,13.611
kochia_spl,period_ns,1.111
kochia_spl,power_mw,33.6656
kochia_spl,setup_slack_ns,-0.236435
kochia_spl,synth_cells,52816
kochia_spl,timed_endpoints,48389
kochia_spl,wire_length_um,970411
