name,figure,value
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
slc_line,bench_same_line_tone_interval_millicycles,4000
slc_line,bench_sync_access_tone_interval_millicycles,4000
slc_line,bench_sync_tone_interval_millicycles,4000
slc_line,bench_tone_interval_millicycles,4000
slc_line,bench_tones_checked,12000
slc_line,bench_workload_end_ns,16624
slc_line,bench_workload_start_ns,10583
slc_line,bench_write_cycles,20
slc_line,cell_area_um2,3189.75
slc_line,core_area_um2,13889.4
slc_line,die_area_um2,14224.5
slc_line,excepted_endpoints,0
slc_line,exceptions,4
slc_line,hold_slack_ns,0.01076
slc_line,period_ns,1
slc_line,power_mw,10.6485
slc_line,setup_slack_ns,0.037218
slc_line,synth_cells,21623
slc_line,timed_endpoints,9778
slc_line,wire_length_um,207670
