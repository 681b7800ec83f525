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
creede_tcm,cell_area_um2,585556
creede_tcm,core_area_um2,2.4125e+06
creede_tcm,die_area_um2,2.48042e+06
creede_tcm,excepted_endpoints,2588
creede_tcm,exceptions,14
creede_tcm,hold_slack_ns,0.080407
creede_tcm,max_delays_ns,47.8125
creede_tcm,period_ns,7.8125
creede_tcm,power_mw,65.6586
creede_tcm,setup_slack_ns,0.156611
creede_tcm,synth_cells,25774
creede_tcm,timed_endpoints,21510
creede_tcm,wire_length_um,4.22468e+06
