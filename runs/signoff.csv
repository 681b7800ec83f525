name,figure,value
creede_tcm,bench_busy_end_ns,11534.4
creede_tcm,bench_busy_start_ns,4534.9
creede_tcm,bench_core_reset_recovery_cycles,6
creede_tcm,bench_dma_beats_per_cycle,1
creede_tcm,bench_dma_forced_grant_cycles_high,10
creede_tcm,bench_dma_forced_grant_cycles_low,10
creede_tcm,bench_idle_end_ns,24869.5
creede_tcm,bench_idle_start_ns,20869.8
creede_tcm,bench_slot_accesses_per_cycle,4
creede_tcm,bench_window_cycles,896
creede_tcm,cell_area_um2,583437
creede_tcm,core_area_um2,2.4125e+06
creede_tcm,die_area_um2,2.48042e+06
creede_tcm,excepted_endpoints,2582
creede_tcm,exceptions,14
creede_tcm,hold_slack_ns,0.030837
creede_tcm,max_delays_ns,47.8125
creede_tcm,period_ns,7.8125
creede_tcm,power_mw,65.574
creede_tcm,setup_slack_ns,0.029296
creede_tcm,synth_cells,25774
creede_tcm,timed_endpoints,21507
creede_tcm,wire_length_um,4.23209e+06
