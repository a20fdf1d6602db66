name,figure,value
ruston_slc,bench_arrival_ascending_least_row_spacing,22
ruston_slc,bench_arrival_back_to_back_beats,2400
ruston_slc,bench_arrival_back_to_back_fastest_tone_interval_millicycles,6991
ruston_slc,bench_arrival_back_to_back_other_tone_interval_millicycles,7012
ruston_slc,bench_arrival_back_to_back_slowest_tone_interval_millicycles,7012
ruston_slc,bench_arrival_back_to_back_stall_cycles,1775
ruston_slc,bench_arrival_back_to_back_waiting_line,7
ruston_slc,bench_arrival_back_to_back_waiting_tone_interval_millicycles,7005
ruston_slc,bench_arrival_regular_beats,1600
ruston_slc,bench_arrival_regular_fastest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_regular_slowest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_regular_stall_cycles,0
ruston_slc,bench_arrival_shuffled_beats,6000
ruston_slc,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_shuffled_stall_cycles,0
ruston_slc,bench_arrival_spacing2_beats,2400
ruston_slc,bench_arrival_spacing2_fastest_tone_interval_millicycles,4500
ruston_slc,bench_arrival_spacing2_slowest_tone_interval_millicycles,4500
ruston_slc,bench_arrival_spacing2_stall_cycles,290
ruston_slc,bench_arrival_spacing3_beats,2400
ruston_slc,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
ruston_slc,bench_arrival_spacing3_stall_cycles,0
ruston_slc,bench_axi_transactions,771
ruston_slc,bench_backpressure_tones,3600
ruston_slc,bench_core_reset_slverr,26
ruston_slc,bench_corr_write_after_read,19
ruston_slc,bench_corr_write_before_read,173
ruston_slc,bench_cycles,6041
ruston_slc,bench_hazard_write_after_tone,2
ruston_slc,bench_hazard_write_before_tone,14
ruston_slc,bench_ingress_beats_taken_when_full,7
ruston_slc,bench_ingress_recovery_interval_millicycles,4000
ruston_slc,bench_pilot_step_after_tones,16
ruston_slc,bench_pilot_step_before_tones,30
ruston_slc,bench_pilot_step_between_tones,26
ruston_slc,bench_pilot_traffic_switches,16
ruston_slc,bench_pilot_traffic_switches_at_symbol_edge,16
ruston_slc,bench_same_line_tone_interval_millicycles,4000
ruston_slc,bench_sync_access_tone_interval_millicycles,4000
ruston_slc,bench_sync_tone_interval_millicycles,4000
ruston_slc,bench_tone_interval_millicycles,4000
ruston_slc,bench_tones_checked,12000
ruston_slc,bench_workload_end_ns,16624
ruston_slc,bench_workload_start_ns,10583
ruston_slc,bench_write_cycles,20
ruston_slc,cell_area_um2,2895.3
ruston_slc,core_area_um2,142696
ruston_slc,die_area_um2,143563
ruston_slc,excepted_endpoints,20
ruston_slc,exceptions,12
ruston_slc,hold_slack_ns,0.011991
ruston_slc,max_delays_ns,3
ruston_slc,period_ns,1
ruston_slc,power_mw,94.5882
ruston_slc,setup_slack_ns,0.083018
ruston_slc,synth_cells,10594
ruston_slc,timed_endpoints,13622
ruston_slc,wire_length_um,430320
ruston_slc_1100,bench_arrival_ascending_least_row_spacing,22
ruston_slc_1100,bench_arrival_back_to_back_beats,2400
ruston_slc_1100,bench_arrival_back_to_back_fastest_tone_interval_millicycles,6991
ruston_slc_1100,bench_arrival_back_to_back_other_tone_interval_millicycles,7012
ruston_slc_1100,bench_arrival_back_to_back_slowest_tone_interval_millicycles,7012
ruston_slc_1100,bench_arrival_back_to_back_stall_cycles,1775
ruston_slc_1100,bench_arrival_back_to_back_waiting_line,7
ruston_slc_1100,bench_arrival_back_to_back_waiting_tone_interval_millicycles,7005
ruston_slc_1100,bench_arrival_regular_beats,1600
ruston_slc_1100,bench_arrival_regular_fastest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_regular_slowest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_regular_stall_cycles,0
ruston_slc_1100,bench_arrival_shuffled_beats,6000
ruston_slc_1100,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_shuffled_stall_cycles,0
ruston_slc_1100,bench_arrival_spacing2_beats,2400
ruston_slc_1100,bench_arrival_spacing2_fastest_tone_interval_millicycles,4500
ruston_slc_1100,bench_arrival_spacing2_slowest_tone_interval_millicycles,4500
ruston_slc_1100,bench_arrival_spacing2_stall_cycles,290
ruston_slc_1100,bench_arrival_spacing3_beats,2400
ruston_slc_1100,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
ruston_slc_1100,bench_arrival_spacing3_stall_cycles,0
ruston_slc_1100,bench_axi_transactions,771
ruston_slc_1100,bench_backpressure_tones,3600
ruston_slc_1100,bench_core_reset_slverr,26
ruston_slc_1100,bench_corr_write_after_read,19
ruston_slc_1100,bench_corr_write_before_read,173
ruston_slc_1100,bench_cycles,6041
ruston_slc_1100,bench_hazard_write_after_tone,2
ruston_slc_1100,bench_hazard_write_before_tone,14
ruston_slc_1100,bench_ingress_beats_taken_when_full,7
ruston_slc_1100,bench_ingress_recovery_interval_millicycles,4000
ruston_slc_1100,bench_pilot_step_after_tones,16
ruston_slc_1100,bench_pilot_step_before_tones,30
ruston_slc_1100,bench_pilot_step_between_tones,26
ruston_slc_1100,bench_pilot_traffic_switches,16
ruston_slc_1100,bench_pilot_traffic_switches_at_symbol_edge,16
ruston_slc_1100,bench_same_line_tone_interval_millicycles,4000
ruston_slc_1100,bench_sync_access_tone_interval_millicycles,4000
ruston_slc_1100,bench_sync_tone_interval_millicycles,4000
ruston_slc_1100,bench_tone_interval_millicycles,4000
ruston_slc_1100,bench_tones_checked,12000
ruston_slc_1100,bench_workload_end_ns,15127
ruston_slc_1100,bench_workload_start_ns,9630
ruston_slc_1100,bench_write_cycles,20
ruston_slc_1100,cell_area_um2,2895.3
ruston_slc_1100,core_area_um2,142696
ruston_slc_1100,die_area_um2,143563
ruston_slc_1100,excepted_endpoints,20
ruston_slc_1100,exceptions,12
ruston_slc_1100,hold_slack_ns,0.011991
ruston_slc_1100,max_delays_ns,2.727
ruston_slc_1100,period_ns,0.909
ruston_slc_1100,power_mw,102.706
ruston_slc_1100,setup_slack_ns,0.042068
ruston_slc_1100,synth_cells,10594
ruston_slc_1100,timed_endpoints,13622
ruston_slc_1100,wire_length_um,430320
ruston_slc_eco,bench_arrival_ascending_least_row_spacing,22
ruston_slc_eco,bench_arrival_back_to_back_beats,2400
ruston_slc_eco,bench_arrival_back_to_back_fastest_tone_interval_millicycles,6991
ruston_slc_eco,bench_arrival_back_to_back_other_tone_interval_millicycles,7012
ruston_slc_eco,bench_arrival_back_to_back_slowest_tone_interval_millicycles,7012
ruston_slc_eco,bench_arrival_back_to_back_stall_cycles,1775
ruston_slc_eco,bench_arrival_back_to_back_waiting_line,7
ruston_slc_eco,bench_arrival_back_to_back_waiting_tone_interval_millicycles,7005
ruston_slc_eco,bench_arrival_regular_beats,1600
ruston_slc_eco,bench_arrival_regular_fastest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_regular_slowest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_regular_stall_cycles,0
ruston_slc_eco,bench_arrival_shuffled_beats,6000
ruston_slc_eco,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_shuffled_stall_cycles,0
ruston_slc_eco,bench_arrival_spacing2_beats,2400
ruston_slc_eco,bench_arrival_spacing2_fastest_tone_interval_millicycles,4500
ruston_slc_eco,bench_arrival_spacing2_slowest_tone_interval_millicycles,4500
ruston_slc_eco,bench_arrival_spacing2_stall_cycles,290
ruston_slc_eco,bench_arrival_spacing3_beats,2400
ruston_slc_eco,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
ruston_slc_eco,bench_arrival_spacing3_stall_cycles,0
ruston_slc_eco,bench_axi_transactions,771
ruston_slc_eco,bench_backpressure_tones,3600
ruston_slc_eco,bench_core_reset_slverr,26
ruston_slc_eco,bench_corr_write_after_read,19
ruston_slc_eco,bench_corr_write_before_read,173
ruston_slc_eco,bench_cycles,6041
ruston_slc_eco,bench_hazard_write_after_tone,2
ruston_slc_eco,bench_hazard_write_before_tone,14
ruston_slc_eco,bench_ingress_beats_taken_when_full,7
ruston_slc_eco,bench_ingress_recovery_interval_millicycles,4000
ruston_slc_eco,bench_pilot_step_after_tones,16
ruston_slc_eco,bench_pilot_step_before_tones,30
ruston_slc_eco,bench_pilot_step_between_tones,26
ruston_slc_eco,bench_pilot_traffic_switches,16
ruston_slc_eco,bench_pilot_traffic_switches_at_symbol_edge,16
ruston_slc_eco,bench_same_line_tone_interval_millicycles,4000
ruston_slc_eco,bench_sync_access_tone_interval_millicycles,4000
ruston_slc_eco,bench_sync_tone_interval_millicycles,4000
ruston_slc_eco,bench_tone_interval_millicycles,4000
ruston_slc_eco,bench_tones_checked,12000
ruston_slc_eco,bench_workload_end_ns,16624
ruston_slc_eco,bench_workload_start_ns,10583
ruston_slc_eco,bench_write_cycles,20
ruston_slc_eco,cell_area_um2,2348.84
ruston_slc_eco,core_area_um2,142696
ruston_slc_eco,die_area_um2,143563
ruston_slc_eco,excepted_endpoints,8
ruston_slc_eco,exceptions,12
ruston_slc_eco,hold_slack_ns,0.01067
ruston_slc_eco,max_delays_ns,3
ruston_slc_eco,period_ns,1
ruston_slc_eco,power_mw,92.1437
ruston_slc_eco,setup_slack_ns,0.054795
ruston_slc_eco,synth_cells,10497
ruston_slc_eco,timed_endpoints,13554
ruston_slc_eco,wire_length_um,406744
slc_line,bench_arrival_ascending_least_row_spacing,22
slc_line,bench_arrival_regular_beats,1600
slc_line,bench_arrival_regular_fastest_tone_interval_millicycles,4000
slc_line,bench_arrival_regular_slowest_tone_interval_millicycles,4000
slc_line,bench_arrival_regular_stall_cycles,0
slc_line,bench_arrival_shuffled_beats,6000
slc_line,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
slc_line,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
slc_line,bench_arrival_shuffled_stall_cycles,0
slc_line,bench_arrival_spacing3_beats,2400
slc_line,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
slc_line,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
slc_line,bench_arrival_spacing3_stall_cycles,0
slc_line,bench_axi_transactions,771
slc_line,bench_backpressure_tones,3600
slc_line,bench_core_reset_slverr,26
slc_line,bench_corr_write_after_read,19
slc_line,bench_corr_write_before_read,173
slc_line,bench_cycles,6041
slc_line,bench_hazard_write_after_tone,2
slc_line,bench_hazard_write_before_tone,14
slc_line,bench_ingress_beats_taken_when_full,7
slc_line,bench_ingress_recovery_interval_millicycles,4000
slc_line,bench_pilot_step_after_tones,16
slc_line,bench_pilot_step_before_tones,30
slc_line,bench_pilot_step_between_tones,26
slc_line,bench_pilot_traffic_switches,16
slc_line,bench_pilot_traffic_switches_at_symbol_edge,16
slc_line,bench_same_line_tone_interval_millicycles,4000
slc_line,bench_sync_access_tone_interval_millicycles,4000
slc_line,bench_sync_tone_interval_millicycles,4000
slc_line,bench_tone_interval_millicycles,4000
slc_line,bench_tones_checked,12000
slc_line,bench_workload_end_ns,16624
slc_line,bench_workload_start_ns,10583
slc_line,bench_write_cycles,20
slc_line,cell_area_um2,3518.01
slc_line,core_area_um2,13889.4
slc_line,die_area_um2,14224.5
slc_line,excepted_endpoints,0
slc_line,exceptions,4
slc_line,hold_slack_ns,0.013951
slc_line,period_ns,1
slc_line,power_mw,10.9408
slc_line,setup_slack_ns,0.062261
slc_line,synth_cells,21633
slc_line,timed_endpoints,9850
slc_line,wire_length_um,229623
slc_line_1100,bench_arrival_ascending_least_row_spacing,22
slc_line_1100,bench_arrival_regular_beats,1600
slc_line_1100,bench_arrival_regular_fastest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_regular_slowest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_regular_stall_cycles,0
slc_line_1100,bench_arrival_shuffled_beats,6000
slc_line_1100,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_shuffled_stall_cycles,0
slc_line_1100,bench_arrival_spacing3_beats,2400
slc_line_1100,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
slc_line_1100,bench_arrival_spacing3_stall_cycles,0
slc_line_1100,bench_axi_transactions,771
slc_line_1100,bench_backpressure_tones,3600
slc_line_1100,bench_core_reset_slverr,26
slc_line_1100,bench_corr_write_after_read,19
slc_line_1100,bench_corr_write_before_read,173
slc_line_1100,bench_cycles,6041
slc_line_1100,bench_hazard_write_after_tone,2
slc_line_1100,bench_hazard_write_before_tone,14
slc_line_1100,bench_ingress_beats_taken_when_full,7
slc_line_1100,bench_ingress_recovery_interval_millicycles,4000
slc_line_1100,bench_pilot_step_after_tones,16
slc_line_1100,bench_pilot_step_before_tones,30
slc_line_1100,bench_pilot_step_between_tones,26
slc_line_1100,bench_pilot_traffic_switches,16
slc_line_1100,bench_pilot_traffic_switches_at_symbol_edge,16
slc_line_1100,bench_same_line_tone_interval_millicycles,4000
slc_line_1100,bench_sync_access_tone_interval_millicycles,4000
slc_line_1100,bench_sync_tone_interval_millicycles,4000
slc_line_1100,bench_tone_interval_millicycles,4000
slc_line_1100,bench_tones_checked,12000
slc_line_1100,bench_workload_end_ns,15127
slc_line_1100,bench_workload_start_ns,9630
slc_line_1100,bench_write_cycles,20
slc_line_1100,cell_area_um2,3518.01
slc_line_1100,core_area_um2,13889.4
slc_line_1100,die_area_um2,14224.5
slc_line_1100,excepted_endpoints,0
slc_line_1100,exceptions,4
slc_line_1100,hold_slack_ns,0.013951
slc_line_1100,period_ns,0.909
slc_line_1100,power_mw,11.8687
slc_line_1100,setup_slack_ns,0.016761
slc_line_1100,synth_cells,21633
slc_line_1100,timed_endpoints,9850
slc_line_1100,wire_length_um,229623
slc_line_eco,bench_arrival_ascending_least_row_spacing,22
slc_line_eco,bench_arrival_regular_beats,1600
slc_line_eco,bench_arrival_regular_fastest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_regular_slowest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_regular_stall_cycles,0
slc_line_eco,bench_arrival_shuffled_beats,6000
slc_line_eco,bench_arrival_shuffled_fastest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_shuffled_slowest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_shuffled_stall_cycles,0
slc_line_eco,bench_arrival_spacing3_beats,2400
slc_line_eco,bench_arrival_spacing3_fastest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_spacing3_slowest_tone_interval_millicycles,4000
slc_line_eco,bench_arrival_spacing3_stall_cycles,0
slc_line_eco,bench_axi_transactions,771
slc_line_eco,bench_backpressure_tones,3600
slc_line_eco,bench_core_reset_slverr,26
slc_line_eco,bench_corr_write_after_read,19
slc_line_eco,bench_corr_write_before_read,173
slc_line_eco,bench_cycles,6041
slc_line_eco,bench_hazard_write_after_tone,2
slc_line_eco,bench_hazard_write_before_tone,14
slc_line_eco,bench_ingress_beats_taken_when_full,7
slc_line_eco,bench_ingress_recovery_interval_millicycles,4000
slc_line_eco,bench_pilot_step_after_tones,16
slc_line_eco,bench_pilot_step_before_tones,30
slc_line_eco,bench_pilot_step_between_tones,26
slc_line_eco,bench_pilot_traffic_switches,16
slc_line_eco,bench_pilot_traffic_switches_at_symbol_edge,16
slc_line_eco,bench_same_line_tone_interval_millicycles,4000
slc_line_eco,bench_sync_access_tone_interval_millicycles,4000
slc_line_eco,bench_sync_tone_interval_millicycles,4000
slc_line_eco,bench_tone_interval_millicycles,4000
slc_line_eco,bench_tones_checked,12000
slc_line_eco,bench_workload_end_ns,16624
slc_line_eco,bench_workload_start_ns,10583
slc_line_eco,bench_write_cycles,20
slc_line_eco,cell_area_um2,3239.47
slc_line_eco,core_area_um2,13889.4
slc_line_eco,die_area_um2,14224.5
slc_line_eco,excepted_endpoints,0
slc_line_eco,exceptions,4
slc_line_eco,hold_slack_ns,0.010921
slc_line_eco,period_ns,1
slc_line_eco,power_mw,10.6581
slc_line_eco,setup_slack_ns,0.048987
slc_line_eco,synth_cells,21881
slc_line_eco,timed_endpoints,9782
slc_line_eco,wire_length_um,208594
