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
creede_tcm,cell_area_um2,604502
creede_tcm,core_area_um2,2.4125e+06
creede_tcm,die_area_um2,2.48042e+06
creede_tcm,excepted_endpoints,2616
creede_tcm,exceptions,14
creede_tcm,hold_slack_ns,0.060096
creede_tcm,max_delays_ns,47.8125
creede_tcm,period_ns,7.8125
creede_tcm,power_mw,65.9547
creede_tcm,setup_slack_ns,0.160679
creede_tcm,synth_cells,25837
creede_tcm,timed_endpoints,21710
creede_tcm,wire_length_um,4.3118e+06
creede_tcm-dma4,bench_busy_end_ns,11534.4
creede_tcm-dma4,bench_busy_start_ns,4534.9
creede_tcm-dma4,bench_core_reset_recovery_cycles,6
creede_tcm-dma4,bench_dma_beats_per_cycle,1
creede_tcm-dma4,bench_dma_forced_grant_cycles_high,6
creede_tcm-dma4,bench_dma_forced_grant_cycles_low,6
creede_tcm-dma4,bench_idle_end_ns,24869.5
creede_tcm-dma4,bench_idle_start_ns,20869.8
creede_tcm-dma4,bench_slot_accesses_per_cycle,4
creede_tcm-dma4,bench_window_cycles,896
creede_tcm-dma4,cell_area_um2,606135
creede_tcm-dma4,core_area_um2,2.4125e+06
creede_tcm-dma4,die_area_um2,2.48042e+06
creede_tcm-dma4,eco_changed_cells_pct,0
creede_tcm-dma4,excepted_endpoints,2616
creede_tcm-dma4,exceptions,14
creede_tcm-dma4,hold_slack_ns,0.080158
creede_tcm-dma4,max_delays_ns,47.52
creede_tcm-dma4,period_ns,7.52
creede_tcm-dma4,power_mw,68.4966
creede_tcm-dma4,setup_slack_ns,0.220337
creede_tcm-dma4,synth_cells,25856
creede_tcm-dma4,timed_endpoints,21710
creede_tcm-dma4,wire_length_um,4.30298e+06
creede_tcm-eco,bench_busy_end_ns,11534.4
creede_tcm-eco,bench_busy_start_ns,4534.9
creede_tcm-eco,bench_core_reset_recovery_cycles,6
creede_tcm-eco,bench_dma_beats_per_cycle,1
creede_tcm-eco,bench_dma_forced_grant_cycles_high,10
creede_tcm-eco,bench_dma_forced_grant_cycles_low,10
creede_tcm-eco,bench_idle_end_ns,24869.5
creede_tcm-eco,bench_idle_start_ns,20869.8
creede_tcm-eco,bench_slot_accesses_per_cycle,4
creede_tcm-eco,bench_window_cycles,896
creede_tcm-eco,cell_area_um2,606135
creede_tcm-eco,core_area_um2,2.4125e+06
creede_tcm-eco,die_area_um2,2.48042e+06
creede_tcm-eco,eco_changed_cells_pct,0.660973
creede_tcm-eco,excepted_endpoints,2616
creede_tcm-eco,exceptions,14
creede_tcm-eco,hold_slack_ns,0.080158
creede_tcm-eco,max_delays_ns,47.52
creede_tcm-eco,period_ns,7.52
creede_tcm-eco,power_mw,68.4966
creede_tcm-eco,setup_slack_ns,0.220337
creede_tcm-eco,synth_cells,25837
creede_tcm-eco,timed_endpoints,21710
creede_tcm-eco,wire_length_um,4.30297e+06
