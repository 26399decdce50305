name,figure,value
plumbago_eq,bench_cycles_per_vector,30.1
plumbago_eq,bench_fill_cycles,40
plumbago_eq,bench_idle_end_ns,15214.5
plumbago_eq,bench_idle_start_ns,12214.5
plumbago_eq,bench_load_end_ns,72176.2
plumbago_eq,bench_load_start_ns,16082
plumbago_eq,cell_area_um2,12043.9
plumbago_eq,cell_power_mw,26.3792
plumbago_eq,core_area_um2,45727.5
plumbago_eq,die_area_um2,47631.1
plumbago_eq,excepted_endpoints,3662
plumbago_eq,exceptions,16
plumbago_eq,hold_slack_ns,0.007846
plumbago_eq,max_delays_ns,10.909
plumbago_eq,period_ns,0.909
plumbago_eq,power_mw,128.965
plumbago_eq,setup_slack_ns,0.012639
plumbago_eq,synth_cells,81936
plumbago_eq,throughput_mvps,36.5449
plumbago_eq,timed_endpoints,45348
plumbago_eq,wire_length_um,558228
plumbago_eq-eco1,bench_cycles_per_vector,30.1
plumbago_eq-eco1,bench_fill_cycles,40
plumbago_eq-eco1,bench_idle_end_ns,15214.5
plumbago_eq-eco1,bench_idle_start_ns,12214.5
plumbago_eq-eco1,bench_load_end_ns,72176.2
plumbago_eq-eco1,bench_load_start_ns,16082
plumbago_eq-eco1,cell_area_um2,12658.5
plumbago_eq-eco1,core_area_um2,45727.5
plumbago_eq-eco1,die_area_um2,47631.1
plumbago_eq-eco1,excepted_endpoints,3648
plumbago_eq-eco1,exceptions,16
plumbago_eq-eco1,hold_slack_ns,0.006723
plumbago_eq-eco1,max_delays_ns,10.909
plumbago_eq-eco1,period_ns,0.909
plumbago_eq-eco1,power_mw,134.191
plumbago_eq-eco1,setup_slack_ns,0.012598
plumbago_eq-eco1,synth_cells,91187
plumbago_eq-eco1,throughput_mvps,36.5449
plumbago_eq-eco1,timed_endpoints,45328
plumbago_eq-eco1,wire_length_um,602569
