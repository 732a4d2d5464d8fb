name,figure,value
dunite_fec,bench_back_to_back_trigger_seq,36
dunite_fec,bench_cancelled_reads,3
dunite_fec,bench_capture_dropped_at_nominal_rate,0
dunite_fec,bench_capture_max_latency_cycles,240
dunite_fec,bench_cycles,33801
dunite_fec,bench_dropped_codewords,74
dunite_fec,bench_first_beat_after_core_reset_cycles,2
dunite_fec,bench_first_frame_after_ring_reset_cycles,3
dunite_fec,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec,bench_framing_max_latency_cycles,272
dunite_fec,bench_idle_end_ns,8064
dunite_fec,bench_idle_ns,5000
dunite_fec,bench_idle_start_ns,3063
dunite_fec,bench_intervals_dropped,0
dunite_fec,bench_isolated_codewords,737
dunite_fec,bench_release_crossing_ns,147.2
dunite_fec,bench_slice_cycles_per_codeword,78.5
dunite_fec,bench_throughput_gbps,263.7
dunite_fec,bench_workload_cycles_per_codeword,80.27
dunite_fec,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec,bench_workload_end_ns,11335
dunite_fec,bench_workload_start_ns,2300
dunite_fec,cell_area_um2,1823.93
dunite_fec,core_area_um2,95713.2
dunite_fec,die_area_um2,97146.5
dunite_fec,excepted_endpoints,344
dunite_fec,exceptions,14
dunite_fec,hold_slack_ns,0.013022
dunite_fec,max_delays_ns,1
dunite_fec,period_ns,1
dunite_fec,power_mw,92.0637
dunite_fec,setup_slack_ns,0.011352
dunite_fec,synth_cells,5786
dunite_fec,timed_endpoints,14344
dunite_fec,wire_length_um,155816
dunite_fec_1200,bench_back_to_back_trigger_seq,36
dunite_fec_1200,bench_cancelled_reads,3
dunite_fec_1200,bench_capture_dropped_at_nominal_rate,0
dunite_fec_1200,bench_capture_max_latency_cycles,240
dunite_fec_1200,bench_cycles,38716
dunite_fec_1200,bench_dropped_codewords,74
dunite_fec_1200,bench_first_beat_after_core_reset_cycles,2
dunite_fec_1200,bench_first_frame_after_ring_reset_cycles,3
dunite_fec_1200,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec_1200,bench_framing_max_latency_cycles,272
dunite_fec_1200,bench_idle_end_ns,7824
dunite_fec_1200,bench_idle_ns,5000
dunite_fec_1200,bench_idle_start_ns,2824
dunite_fec_1200,bench_intervals_dropped,0
dunite_fec_1200,bench_isolated_codewords,737
dunite_fec_1200,bench_release_crossing_ns,108.8
dunite_fec_1200,bench_slice_cycles_per_codeword,78.5
dunite_fec_1200,bench_throughput_gbps,316.2
dunite_fec_1200,bench_workload_cycles_per_codeword,80.27
dunite_fec_1200,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec_1200,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec_1200,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec_1200,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec_1200,bench_workload_end_ns,9825
dunite_fec_1200,bench_workload_start_ns,2290
dunite_fec_1200,cell_area_um2,1871.69
dunite_fec_1200,core_area_um2,95713.2
dunite_fec_1200,die_area_um2,97146.5
dunite_fec_1200,excepted_endpoints,344
dunite_fec_1200,exceptions,14
dunite_fec_1200,hold_slack_ns,0.00371
dunite_fec_1200,max_delays_ns,0.833
dunite_fec_1200,period_ns,0.833
dunite_fec_1200,power_mw,111.395
dunite_fec_1200,setup_slack_ns,0.066554
dunite_fec_1200,synth_cells,5899
dunite_fec_1200,timed_endpoints,14320
dunite_fec_1200,wire_length_um,157320
dunite_fec_1200_eco,bench_back_to_back_trigger_seq,36
dunite_fec_1200_eco,bench_cancelled_reads,3
dunite_fec_1200_eco,bench_capture_dropped_at_nominal_rate,0
dunite_fec_1200_eco,bench_capture_max_latency_cycles,240
dunite_fec_1200_eco,bench_cycles,38716
dunite_fec_1200_eco,bench_dropped_codewords,74
dunite_fec_1200_eco,bench_first_beat_after_core_reset_cycles,2
dunite_fec_1200_eco,bench_first_frame_after_ring_reset_cycles,3
dunite_fec_1200_eco,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec_1200_eco,bench_flush_sweep_trials,10
dunite_fec_1200_eco,bench_framing_max_latency_cycles,272
dunite_fec_1200_eco,bench_idle_end_ns,7824
dunite_fec_1200_eco,bench_idle_ns,5000
dunite_fec_1200_eco,bench_idle_start_ns,2824
dunite_fec_1200_eco,bench_intervals_dropped,0
dunite_fec_1200_eco,bench_isolated_codewords,737
dunite_fec_1200_eco,bench_release_crossing_ns,108.8
dunite_fec_1200_eco,bench_slice_cycles_per_codeword,78.5
dunite_fec_1200_eco,bench_throughput_gbps,316.2
dunite_fec_1200_eco,bench_workload_cycles_per_codeword,80.27
dunite_fec_1200_eco,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec_1200_eco,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec_1200_eco,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec_1200_eco,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec_1200_eco,bench_workload_end_ns,9825
dunite_fec_1200_eco,bench_workload_start_ns,2290
dunite_fec_1200_eco,cell_area_um2,1871.69
dunite_fec_1200_eco,core_area_um2,95713.2
dunite_fec_1200_eco,die_area_um2,97146.5
dunite_fec_1200_eco,eco_cells_added_moved,0
dunite_fec_1200_eco,excepted_endpoints,344
dunite_fec_1200_eco,exceptions,14
dunite_fec_1200_eco,hold_slack_ns,0.00371
dunite_fec_1200_eco,max_delays_ns,0.833
dunite_fec_1200_eco,period_ns,0.833
dunite_fec_1200_eco,power_mw,111.421
dunite_fec_1200_eco,setup_slack_ns,0.066554
dunite_fec_1200_eco,synth_cells,5899
dunite_fec_1200_eco,timed_endpoints,14320
dunite_fec_1200_eco,wire_length_um,157320
dunite_fec_compact,bench_back_to_back_trigger_seq,36
dunite_fec_compact,bench_cancelled_reads,3
dunite_fec_compact,bench_capture_dropped_at_nominal_rate,0
dunite_fec_compact,bench_capture_max_latency_cycles,240
dunite_fec_compact,bench_cycles,33801
dunite_fec_compact,bench_dropped_codewords,74
dunite_fec_compact,bench_first_beat_after_core_reset_cycles,2
dunite_fec_compact,bench_first_frame_after_ring_reset_cycles,3
dunite_fec_compact,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec_compact,bench_framing_max_latency_cycles,272
dunite_fec_compact,bench_idle_end_ns,8064
dunite_fec_compact,bench_idle_ns,5000
dunite_fec_compact,bench_idle_start_ns,3063
dunite_fec_compact,bench_intervals_dropped,0
dunite_fec_compact,bench_isolated_codewords,737
dunite_fec_compact,bench_release_crossing_ns,147.2
dunite_fec_compact,bench_slice_cycles_per_codeword,78.5
dunite_fec_compact,bench_throughput_gbps,263.7
dunite_fec_compact,bench_workload_cycles_per_codeword,80.27
dunite_fec_compact,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec_compact,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec_compact,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec_compact,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec_compact,bench_workload_end_ns,11335
dunite_fec_compact,bench_workload_start_ns,2300
dunite_fec_compact,cell_area_um2,1851.03
dunite_fec_compact,core_area_um2,78397.6
dunite_fec_compact,die_area_um2,79635.5
dunite_fec_compact,excepted_endpoints,344
dunite_fec_compact,exceptions,14
dunite_fec_compact,hold_slack_ns,0.008724
dunite_fec_compact,max_delays_ns,1
dunite_fec_compact,period_ns,1
dunite_fec_compact,power_mw,98.3183
dunite_fec_compact,setup_slack_ns,0.065593
dunite_fec_compact,synth_cells,5887
dunite_fec_compact,timed_endpoints,14320
dunite_fec_compact,wire_length_um,147525
dunite_fec_compact_eco,bench_back_to_back_trigger_seq,36
dunite_fec_compact_eco,bench_cancelled_reads,3
dunite_fec_compact_eco,bench_capture_dropped_at_nominal_rate,0
dunite_fec_compact_eco,bench_capture_max_latency_cycles,240
dunite_fec_compact_eco,bench_cycles,33801
dunite_fec_compact_eco,bench_dropped_codewords,74
dunite_fec_compact_eco,bench_first_beat_after_core_reset_cycles,2
dunite_fec_compact_eco,bench_first_frame_after_ring_reset_cycles,3
dunite_fec_compact_eco,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec_compact_eco,bench_flush_sweep_trials,10
dunite_fec_compact_eco,bench_framing_max_latency_cycles,272
dunite_fec_compact_eco,bench_idle_end_ns,8064
dunite_fec_compact_eco,bench_idle_ns,5000
dunite_fec_compact_eco,bench_idle_start_ns,3063
dunite_fec_compact_eco,bench_intervals_dropped,0
dunite_fec_compact_eco,bench_isolated_codewords,737
dunite_fec_compact_eco,bench_release_crossing_ns,147.2
dunite_fec_compact_eco,bench_slice_cycles_per_codeword,78.5
dunite_fec_compact_eco,bench_throughput_gbps,263.7
dunite_fec_compact_eco,bench_workload_cycles_per_codeword,80.27
dunite_fec_compact_eco,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec_compact_eco,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec_compact_eco,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec_compact_eco,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec_compact_eco,bench_workload_end_ns,11335
dunite_fec_compact_eco,bench_workload_start_ns,2300
dunite_fec_compact_eco,cell_area_um2,1851.03
dunite_fec_compact_eco,core_area_um2,78397.6
dunite_fec_compact_eco,die_area_um2,79635.5
dunite_fec_compact_eco,eco_cells_added_moved,0
dunite_fec_compact_eco,excepted_endpoints,344
dunite_fec_compact_eco,exceptions,14
dunite_fec_compact_eco,hold_slack_ns,0.008724
dunite_fec_compact_eco,max_delays_ns,1
dunite_fec_compact_eco,period_ns,1
dunite_fec_compact_eco,power_mw,98.3434
dunite_fec_compact_eco,setup_slack_ns,0.065593
dunite_fec_compact_eco,synth_cells,5887
dunite_fec_compact_eco,timed_endpoints,14320
dunite_fec_compact_eco,wire_length_um,147526
dunite_fec_eco,bench_back_to_back_trigger_seq,36
dunite_fec_eco,bench_cancelled_reads,3
dunite_fec_eco,bench_capture_dropped_at_nominal_rate,0
dunite_fec_eco,bench_capture_max_latency_cycles,240
dunite_fec_eco,bench_cycles,33801
dunite_fec_eco,bench_dropped_codewords,74
dunite_fec_eco,bench_first_beat_after_core_reset_cycles,2
dunite_fec_eco,bench_first_frame_after_ring_reset_cycles,3
dunite_fec_eco,bench_first_write_after_core_reset_ring_cycles,5
dunite_fec_eco,bench_flush_sweep_trials,10
dunite_fec_eco,bench_framing_max_latency_cycles,272
dunite_fec_eco,bench_idle_end_ns,8064
dunite_fec_eco,bench_idle_ns,5000
dunite_fec_eco,bench_idle_start_ns,3063
dunite_fec_eco,bench_intervals_dropped,0
dunite_fec_eco,bench_isolated_codewords,737
dunite_fec_eco,bench_release_crossing_ns,147.2
dunite_fec_eco,bench_slice_cycles_per_codeword,78.5
dunite_fec_eco,bench_throughput_gbps,263.7
dunite_fec_eco,bench_workload_cycles_per_codeword,80.27
dunite_fec_eco,bench_workload_cycles_per_codeword_slice0,80.39
dunite_fec_eco,bench_workload_cycles_per_codeword_slice1,80.33
dunite_fec_eco,bench_workload_cycles_per_codeword_slice2,80.4
dunite_fec_eco,bench_workload_cycles_per_codeword_slice3,80.01
dunite_fec_eco,bench_workload_end_ns,11335
dunite_fec_eco,bench_workload_start_ns,2300
dunite_fec_eco,cell_area_um2,1823.93
dunite_fec_eco,core_area_um2,95713.2
dunite_fec_eco,die_area_um2,97146.5
dunite_fec_eco,eco_cells_added_moved,0
dunite_fec_eco,excepted_endpoints,344
dunite_fec_eco,exceptions,14
dunite_fec_eco,hold_slack_ns,0.013022
dunite_fec_eco,max_delays_ns,1
dunite_fec_eco,period_ns,1
dunite_fec_eco,power_mw,92.0871
dunite_fec_eco,setup_slack_ns,0.011375
dunite_fec_eco,synth_cells,5786
dunite_fec_eco,timed_endpoints,14344
dunite_fec_eco,wire_length_um,155816
fec_slice,bench_back_to_back_trigger_seq,36
fec_slice,bench_cancelled_reads,3
fec_slice,bench_capture_dropped_at_nominal_rate,0
fec_slice,bench_capture_max_latency_cycles,240
fec_slice,bench_cycles,33921
fec_slice,bench_dropped_codewords,78
fec_slice,bench_first_beat_after_core_reset_cycles,2
fec_slice,bench_first_frame_after_ring_reset_cycles,3
fec_slice,bench_first_write_after_core_reset_ring_cycles,5
fec_slice,bench_framing_max_latency_cycles,272
fec_slice,bench_idle_end_ns,8064
fec_slice,bench_idle_ns,5000
fec_slice,bench_idle_start_ns,3063
fec_slice,bench_intervals_dropped,0
fec_slice,bench_isolated_codewords,737
fec_slice,bench_release_crossing_ns,147.2
fec_slice,bench_slice_cycles_per_codeword,80.3
fec_slice,bench_throughput_gbps,257.9
fec_slice,bench_workload_cycles_per_codeword,82.12
fec_slice,bench_workload_cycles_per_codeword_slice0,79.61
fec_slice,bench_workload_cycles_per_codeword_slice1,84.78
fec_slice,bench_workload_cycles_per_codeword_slice2,83.36
fec_slice,bench_workload_cycles_per_codeword_slice3,81.18
fec_slice,bench_workload_end_ns,11454
fec_slice,bench_workload_start_ns,2300
fec_slice,cell_area_um2,5943.2
fec_slice,core_area_um2,16634.6
fec_slice,die_area_um2,17374.7
fec_slice,excepted_endpoints,356
fec_slice,exceptions,10
fec_slice,hold_slack_ns,0.012111
fec_slice,max_delays_ns,1
fec_slice,period_ns,1
fec_slice,power_mw,17.6252
fec_slice,setup_slack_ns,0.016206
fec_slice,synth_cells,32831
fec_slice,timed_endpoints,24796
fec_slice,wire_length_um,258749
fec_slice_1200,bench_back_to_back_trigger_seq,36
fec_slice_1200,bench_cancelled_reads,3
fec_slice_1200,bench_capture_dropped_at_nominal_rate,0
fec_slice_1200,bench_capture_max_latency_cycles,240
fec_slice_1200,bench_cycles,38837
fec_slice_1200,bench_dropped_codewords,78
fec_slice_1200,bench_first_beat_after_core_reset_cycles,2
fec_slice_1200,bench_first_frame_after_ring_reset_cycles,3
fec_slice_1200,bench_first_write_after_core_reset_ring_cycles,5
fec_slice_1200,bench_framing_max_latency_cycles,272
fec_slice_1200,bench_idle_end_ns,7824
fec_slice_1200,bench_idle_ns,5000
fec_slice_1200,bench_idle_start_ns,2824
fec_slice_1200,bench_intervals_dropped,0
fec_slice_1200,bench_isolated_codewords,737
fec_slice_1200,bench_release_crossing_ns,109.2
fec_slice_1200,bench_slice_cycles_per_codeword,80.3
fec_slice_1200,bench_throughput_gbps,309.2
fec_slice_1200,bench_workload_cycles_per_codeword,82.12
fec_slice_1200,bench_workload_cycles_per_codeword_slice0,79.61
fec_slice_1200,bench_workload_cycles_per_codeword_slice1,84.78
fec_slice_1200,bench_workload_cycles_per_codeword_slice2,83.36
fec_slice_1200,bench_workload_cycles_per_codeword_slice3,81.18
fec_slice_1200,bench_workload_end_ns,9925
fec_slice_1200,bench_workload_start_ns,2290
fec_slice_1200,cell_area_um2,6410.02
fec_slice_1200,core_area_um2,16634.6
fec_slice_1200,die_area_um2,17374.7
fec_slice_1200,excepted_endpoints,356
fec_slice_1200,exceptions,10
fec_slice_1200,hold_slack_ns,0.010692
fec_slice_1200,max_delays_ns,0.833
fec_slice_1200,period_ns,0.833
fec_slice_1200,power_mw,21.5711
fec_slice_1200,setup_slack_ns,0.024497
fec_slice_1200,synth_cells,39239
fec_slice_1200,timed_endpoints,24312
fec_slice_1200,wire_length_um,282753
fec_slice_compact,bench_back_to_back_trigger_seq,36
fec_slice_compact,bench_cancelled_reads,3
fec_slice_compact,bench_capture_dropped_at_nominal_rate,0
fec_slice_compact,bench_capture_max_latency_cycles,240
fec_slice_compact,bench_cycles,33941
fec_slice_compact,bench_dropped_codewords,66
fec_slice_compact,bench_first_beat_after_core_reset_cycles,2
fec_slice_compact,bench_first_frame_after_ring_reset_cycles,3
fec_slice_compact,bench_first_write_after_core_reset_ring_cycles,5
fec_slice_compact,bench_framing_max_latency_cycles,272
fec_slice_compact,bench_idle_end_ns,8064
fec_slice_compact,bench_idle_ns,5000
fec_slice_compact,bench_idle_start_ns,3063
fec_slice_compact,bench_intervals_dropped,0
fec_slice_compact,bench_isolated_codewords,737
fec_slice_compact,bench_release_crossing_ns,147.2
fec_slice_compact,bench_slice_cycles_per_codeword,80.3
fec_slice_compact,bench_throughput_gbps,264.4
fec_slice_compact,bench_workload_cycles_per_codeword,79.77
fec_slice_compact,bench_workload_cycles_per_codeword_slice0,79.83
fec_slice_compact,bench_workload_cycles_per_codeword_slice1,79.97
fec_slice_compact,bench_workload_cycles_per_codeword_slice2,79.74
fec_slice_compact,bench_workload_cycles_per_codeword_slice3,79.57
fec_slice_compact,bench_workload_end_ns,11475
fec_slice_compact,bench_workload_start_ns,2300
fec_slice_compact,cell_area_um2,6324.21
fec_slice_compact,core_area_um2,13015.7
fec_slice_compact,die_area_um2,13670.1
fec_slice_compact,excepted_endpoints,356
fec_slice_compact,exceptions,10
fec_slice_compact,hold_slack_ns,0.010307
fec_slice_compact,max_delays_ns,1
fec_slice_compact,period_ns,1
fec_slice_compact,power_mw,19.0484
fec_slice_compact,setup_slack_ns,0.049162
fec_slice_compact,synth_cells,38533
fec_slice_compact,timed_endpoints,24280
fec_slice_compact,wire_length_um,285738
fec_stats,bench_back_to_back_trigger_seq,36
fec_stats,bench_cancelled_reads,3
fec_stats,bench_capture_dropped_at_nominal_rate,0
fec_stats,bench_capture_max_latency_cycles,240
fec_stats,bench_cycles,33921
fec_stats,bench_dropped_codewords,78
fec_stats,bench_first_beat_after_core_reset_cycles,2
fec_stats,bench_first_frame_after_ring_reset_cycles,3
fec_stats,bench_first_write_after_core_reset_ring_cycles,5
fec_stats,bench_framing_max_latency_cycles,272
fec_stats,bench_idle_end_ns,8064
fec_stats,bench_idle_ns,5000
fec_stats,bench_idle_start_ns,3063
fec_stats,bench_intervals_dropped,0
fec_stats,bench_isolated_codewords,737
fec_stats,bench_release_crossing_ns,147.2
fec_stats,bench_slice_cycles_per_codeword,80.3
fec_stats,bench_throughput_gbps,257.9
fec_stats,bench_workload_cycles_per_codeword,82.12
fec_stats,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats,bench_workload_end_ns,11454
fec_stats,bench_workload_start_ns,2300
fec_stats,cell_area_um2,1570.37
fec_stats,core_area_um2,7884.27
fec_stats,die_area_um2,8538.85
fec_stats,excepted_endpoints,2644
fec_stats,exceptions,11
fec_stats,hold_slack_ns,0.011381
fec_stats,max_delays_ns,1.83
fec_stats,period_ns,1
fec_stats,power_mw,18.7807
fec_stats,setup_slack_ns,0.020215
fec_stats,synth_cells,8039
fec_stats,timed_endpoints,8790
fec_stats,wire_length_um,90873.1
fec_stats_1200,bench_back_to_back_trigger_seq,36
fec_stats_1200,bench_cancelled_reads,3
fec_stats_1200,bench_capture_dropped_at_nominal_rate,0
fec_stats_1200,bench_capture_max_latency_cycles,240
fec_stats_1200,bench_cycles,38837
fec_stats_1200,bench_dropped_codewords,78
fec_stats_1200,bench_first_beat_after_core_reset_cycles,2
fec_stats_1200,bench_first_frame_after_ring_reset_cycles,3
fec_stats_1200,bench_first_write_after_core_reset_ring_cycles,5
fec_stats_1200,bench_framing_max_latency_cycles,272
fec_stats_1200,bench_idle_end_ns,7824
fec_stats_1200,bench_idle_ns,5000
fec_stats_1200,bench_idle_start_ns,2824
fec_stats_1200,bench_intervals_dropped,0
fec_stats_1200,bench_isolated_codewords,737
fec_stats_1200,bench_release_crossing_ns,109.2
fec_stats_1200,bench_slice_cycles_per_codeword,80.3
fec_stats_1200,bench_throughput_gbps,309.2
fec_stats_1200,bench_workload_cycles_per_codeword,82.12
fec_stats_1200,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats_1200,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats_1200,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats_1200,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats_1200,bench_workload_end_ns,9925
fec_stats_1200,bench_workload_start_ns,2290
fec_stats_1200,cell_area_um2,1616.48
fec_stats_1200,core_area_um2,7884.27
fec_stats_1200,die_area_um2,8538.85
fec_stats_1200,excepted_endpoints,2644
fec_stats_1200,exceptions,11
fec_stats_1200,hold_slack_ns,0.01082
fec_stats_1200,max_delays_ns,1.496
fec_stats_1200,period_ns,0.833
fec_stats_1200,power_mw,21.97
fec_stats_1200,setup_slack_ns,0.036433
fec_stats_1200,synth_cells,9023
fec_stats_1200,timed_endpoints,8654
fec_stats_1200,wire_length_um,96683.9
fec_stats_1200_eco,bench_back_to_back_trigger_seq,36
fec_stats_1200_eco,bench_cancelled_reads,3
fec_stats_1200_eco,bench_capture_dropped_at_nominal_rate,0
fec_stats_1200_eco,bench_capture_max_latency_cycles,240
fec_stats_1200_eco,bench_cycles,38837
fec_stats_1200_eco,bench_dropped_codewords,78
fec_stats_1200_eco,bench_first_beat_after_core_reset_cycles,2
fec_stats_1200_eco,bench_first_frame_after_ring_reset_cycles,3
fec_stats_1200_eco,bench_first_write_after_core_reset_ring_cycles,5
fec_stats_1200_eco,bench_flush_sweep_trials,10
fec_stats_1200_eco,bench_framing_max_latency_cycles,272
fec_stats_1200_eco,bench_idle_end_ns,7824
fec_stats_1200_eco,bench_idle_ns,5000
fec_stats_1200_eco,bench_idle_start_ns,2824
fec_stats_1200_eco,bench_intervals_dropped,0
fec_stats_1200_eco,bench_isolated_codewords,737
fec_stats_1200_eco,bench_release_crossing_ns,109.2
fec_stats_1200_eco,bench_slice_cycles_per_codeword,80.3
fec_stats_1200_eco,bench_throughput_gbps,309.2
fec_stats_1200_eco,bench_workload_cycles_per_codeword,82.12
fec_stats_1200_eco,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats_1200_eco,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats_1200_eco,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats_1200_eco,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats_1200_eco,bench_workload_end_ns,9925
fec_stats_1200_eco,bench_workload_start_ns,2290
fec_stats_1200_eco,cell_area_um2,1616.48
fec_stats_1200_eco,core_area_um2,7884.27
fec_stats_1200_eco,die_area_um2,8538.85
fec_stats_1200_eco,eco_cells_added_moved,0
fec_stats_1200_eco,excepted_endpoints,2644
fec_stats_1200_eco,exceptions,11
fec_stats_1200_eco,hold_slack_ns,0.010681
fec_stats_1200_eco,max_delays_ns,1.496
fec_stats_1200_eco,period_ns,0.833
fec_stats_1200_eco,power_mw,21.99
fec_stats_1200_eco,setup_slack_ns,0.021739
fec_stats_1200_eco,synth_cells,9008
fec_stats_1200_eco,timed_endpoints,8718
fec_stats_1200_eco,wire_length_um,102291
fec_stats_compact,bench_back_to_back_trigger_seq,36
fec_stats_compact,bench_cancelled_reads,3
fec_stats_compact,bench_capture_dropped_at_nominal_rate,0
fec_stats_compact,bench_capture_max_latency_cycles,240
fec_stats_compact,bench_cycles,33921
fec_stats_compact,bench_dropped_codewords,78
fec_stats_compact,bench_first_beat_after_core_reset_cycles,2
fec_stats_compact,bench_first_frame_after_ring_reset_cycles,3
fec_stats_compact,bench_first_write_after_core_reset_ring_cycles,5
fec_stats_compact,bench_framing_max_latency_cycles,272
fec_stats_compact,bench_idle_end_ns,8064
fec_stats_compact,bench_idle_ns,5000
fec_stats_compact,bench_idle_start_ns,3063
fec_stats_compact,bench_intervals_dropped,0
fec_stats_compact,bench_isolated_codewords,737
fec_stats_compact,bench_release_crossing_ns,147.2
fec_stats_compact,bench_slice_cycles_per_codeword,80.3
fec_stats_compact,bench_throughput_gbps,257.9
fec_stats_compact,bench_workload_cycles_per_codeword,82.12
fec_stats_compact,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats_compact,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats_compact,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats_compact,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats_compact,bench_workload_end_ns,11454
fec_stats_compact,bench_workload_start_ns,2300
fec_stats_compact,cell_area_um2,1618.8
fec_stats_compact,core_area_um2,7101.32
fec_stats_compact,die_area_um2,7697.58
fec_stats_compact,excepted_endpoints,2644
fec_stats_compact,exceptions,11
fec_stats_compact,hold_slack_ns,0.010889
fec_stats_compact,max_delays_ns,1.83
fec_stats_compact,period_ns,1
fec_stats_compact,power_mw,19.2406
fec_stats_compact,setup_slack_ns,0.03967
fec_stats_compact,synth_cells,9000
fec_stats_compact,timed_endpoints,8654
fec_stats_compact,wire_length_um,105820
fec_stats_compact_eco,bench_back_to_back_trigger_seq,36
fec_stats_compact_eco,bench_cancelled_reads,3
fec_stats_compact_eco,bench_capture_dropped_at_nominal_rate,0
fec_stats_compact_eco,bench_capture_max_latency_cycles,240
fec_stats_compact_eco,bench_cycles,33921
fec_stats_compact_eco,bench_dropped_codewords,78
fec_stats_compact_eco,bench_first_beat_after_core_reset_cycles,2
fec_stats_compact_eco,bench_first_frame_after_ring_reset_cycles,3
fec_stats_compact_eco,bench_first_write_after_core_reset_ring_cycles,5
fec_stats_compact_eco,bench_flush_sweep_trials,10
fec_stats_compact_eco,bench_framing_max_latency_cycles,272
fec_stats_compact_eco,bench_idle_end_ns,8064
fec_stats_compact_eco,bench_idle_ns,5000
fec_stats_compact_eco,bench_idle_start_ns,3063
fec_stats_compact_eco,bench_intervals_dropped,0
fec_stats_compact_eco,bench_isolated_codewords,737
fec_stats_compact_eco,bench_release_crossing_ns,147.2
fec_stats_compact_eco,bench_slice_cycles_per_codeword,80.3
fec_stats_compact_eco,bench_throughput_gbps,257.9
fec_stats_compact_eco,bench_workload_cycles_per_codeword,82.12
fec_stats_compact_eco,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats_compact_eco,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats_compact_eco,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats_compact_eco,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats_compact_eco,bench_workload_end_ns,11454
fec_stats_compact_eco,bench_workload_start_ns,2300
fec_stats_compact_eco,cell_area_um2,1618.8
fec_stats_compact_eco,core_area_um2,7101.32
fec_stats_compact_eco,die_area_um2,7697.58
fec_stats_compact_eco,eco_cells_added_moved,0
fec_stats_compact_eco,excepted_endpoints,2644
fec_stats_compact_eco,exceptions,11
fec_stats_compact_eco,hold_slack_ns,0.005635
fec_stats_compact_eco,max_delays_ns,1.83
fec_stats_compact_eco,period_ns,1
fec_stats_compact_eco,power_mw,19.2681
fec_stats_compact_eco,setup_slack_ns,0.034347
fec_stats_compact_eco,synth_cells,9121
fec_stats_compact_eco,timed_endpoints,8718
fec_stats_compact_eco,wire_length_um,111679
fec_stats_eco,bench_back_to_back_trigger_seq,36
fec_stats_eco,bench_cancelled_reads,3
fec_stats_eco,bench_capture_dropped_at_nominal_rate,0
fec_stats_eco,bench_capture_max_latency_cycles,240
fec_stats_eco,bench_cycles,33921
fec_stats_eco,bench_dropped_codewords,78
fec_stats_eco,bench_first_beat_after_core_reset_cycles,2
fec_stats_eco,bench_first_frame_after_ring_reset_cycles,3
fec_stats_eco,bench_first_write_after_core_reset_ring_cycles,5
fec_stats_eco,bench_flush_sweep_trials,10
fec_stats_eco,bench_framing_max_latency_cycles,272
fec_stats_eco,bench_idle_end_ns,8064
fec_stats_eco,bench_idle_ns,5000
fec_stats_eco,bench_idle_start_ns,3063
fec_stats_eco,bench_intervals_dropped,0
fec_stats_eco,bench_isolated_codewords,737
fec_stats_eco,bench_release_crossing_ns,147.2
fec_stats_eco,bench_slice_cycles_per_codeword,80.3
fec_stats_eco,bench_throughput_gbps,257.9
fec_stats_eco,bench_workload_cycles_per_codeword,82.12
fec_stats_eco,bench_workload_cycles_per_codeword_slice0,79.61
fec_stats_eco,bench_workload_cycles_per_codeword_slice1,84.78
fec_stats_eco,bench_workload_cycles_per_codeword_slice2,83.36
fec_stats_eco,bench_workload_cycles_per_codeword_slice3,81.18
fec_stats_eco,bench_workload_end_ns,11454
fec_stats_eco,bench_workload_start_ns,2300
fec_stats_eco,cell_area_um2,1570.37
fec_stats_eco,core_area_um2,7884.27
fec_stats_eco,die_area_um2,8538.85
fec_stats_eco,eco_cells_added_moved,0
fec_stats_eco,excepted_endpoints,2644
fec_stats_eco,exceptions,11
fec_stats_eco,hold_slack_ns,0.010627
fec_stats_eco,max_delays_ns,1.83
fec_stats_eco,period_ns,1
fec_stats_eco,power_mw,18.7986
fec_stats_eco,setup_slack_ns,0.018641
fec_stats_eco,synth_cells,8175
fec_stats_eco,timed_endpoints,8854
fec_stats_eco,wire_length_um,95598.2
