name,figure,value
grosseto_tlb,bench_both_resets_open_after_ring_cycles,68
grosseto_tlb,bench_hit_latency_cycles,7
grosseto_tlb,bench_hit_latency_stream_cycles,7
grosseto_tlb,bench_hits_per_cycle,4
grosseto_tlb,bench_hits_per_cycle_fixed_bank,4
grosseto_tlb,bench_hits_per_cycle_rotating,4
grosseto_tlb,bench_idle_from_ns,1836.73
grosseto_tlb,bench_idle_to_ns,8788.73
grosseto_tlb,bench_miss_interval_cycles,7.417
grosseto_tlb,bench_miss_interval_limit16_cycles,27.405
grosseto_tlb,bench_power_up_open_after_ring_cycles,39
grosseto_tlb,bench_reset_read_offsets_covered,7
grosseto_tlb,bench_storm_reads_few_pages,4
grosseto_tlb,bench_storm_reads_many_pages,63
grosseto_tlb,bench_sustained_miss_answer_cycles,118
grosseto_tlb,bench_sustained_miss_requests,1581
grosseto_tlb,bench_sustained_unbound_answer_cycles,583
grosseto_tlb,bench_sustained_unbound_requests,1612
grosseto_tlb,bench_wake_hit_latency_cycles,7
grosseto_tlb,bench_walk_occupancy_cycles,415.342
grosseto_tlb,bench_walkers,56
grosseto_tlb,bench_workload_cycles,6000
grosseto_tlb,bench_workload_from_ns,5886.27
grosseto_tlb,bench_workload_reads_per_cycle,0.114
grosseto_tlb,bench_workload_responses_per_cycle,2.723
grosseto_tlb,bench_workload_to_ns,11100.3
grosseto_tlb,cell_area_um2,14067.6
grosseto_tlb,core_area_um2,62828.6
grosseto_tlb,die_area_um2,65509
grosseto_tlb,excepted_endpoints,409
grosseto_tlb,exceptions,11
grosseto_tlb,hold_slack_ns,0.008498
grosseto_tlb,max_delays_ns,16.738
grosseto_tlb,period_ns,0.869
grosseto_tlb,power_mw,188.127
grosseto_tlb,setup_slack_ns,0.03545
grosseto_tlb,synth_cells,74951
grosseto_tlb,timed_endpoints,95144
grosseto_tlb,walk_occupancy_cycles,415.352
grosseto_tlb,wire_length_um,1.07126e+06
grosseto_tlb_1250,bench_both_resets_open_after_ring_cycles,74
grosseto_tlb_1250,bench_hit_latency_cycles,7
grosseto_tlb_1250,bench_hit_latency_stream_cycles,7
grosseto_tlb_1250,bench_hits_per_cycle,4
grosseto_tlb_1250,bench_hits_per_cycle_fixed_bank,4
grosseto_tlb_1250,bench_hits_per_cycle_rotating,4
grosseto_tlb_1250,bench_idle_from_ns,1690.9
grosseto_tlb_1250,bench_idle_to_ns,8090.9
grosseto_tlb_1250,bench_miss_interval_cycles,7.417
grosseto_tlb_1250,bench_miss_interval_limit16_cycles,27.405
grosseto_tlb_1250,bench_power_up_open_after_ring_cycles,41
grosseto_tlb_1250,bench_reset_read_offsets_covered,7
grosseto_tlb_1250,bench_storm_reads_few_pages,4
grosseto_tlb_1250,bench_storm_reads_many_pages,64
grosseto_tlb_1250,bench_sustained_miss_answer_cycles,118
grosseto_tlb_1250,bench_sustained_miss_requests,1581
grosseto_tlb_1250,bench_sustained_unbound_answer_cycles,583
grosseto_tlb_1250,bench_sustained_unbound_requests,1612
grosseto_tlb_1250,bench_wake_hit_latency_cycles,7
grosseto_tlb_1250,bench_walk_occupancy_cycles,415.342
grosseto_tlb_1250,bench_walkers,56
grosseto_tlb_1250,bench_workload_cycles,6000
grosseto_tlb_1250,bench_workload_from_ns,5383.7
grosseto_tlb_1250,bench_workload_reads_per_cycle,0.133
grosseto_tlb_1250,bench_workload_responses_per_cycle,2.715
grosseto_tlb_1250,bench_workload_to_ns,10183.7
grosseto_tlb_1250,cell_area_um2,14793.9
grosseto_tlb_1250,core_area_um2,62828.6
grosseto_tlb_1250,die_area_um2,65509
grosseto_tlb_1250,excepted_endpoints,409
grosseto_tlb_1250,exceptions,11
grosseto_tlb_1250,hold_slack_ns,0.009372
grosseto_tlb_1250,max_delays_ns,16.6
grosseto_tlb_1250,period_ns,0.8
grosseto_tlb_1250,power_mw,201.288
grosseto_tlb_1250,setup_slack_ns,0.039957
grosseto_tlb_1250,synth_cells,73406
grosseto_tlb_1250,timed_endpoints,95144
grosseto_tlb_1250,walk_occupancy_cycles,415.352
grosseto_tlb_1250,wire_length_um,1.05203e+06
grosseto_tlb_compact,bench_both_resets_open_after_ring_cycles,68
grosseto_tlb_compact,bench_hit_latency_cycles,7
grosseto_tlb_compact,bench_hit_latency_stream_cycles,7
grosseto_tlb_compact,bench_hits_per_cycle,4
grosseto_tlb_compact,bench_hits_per_cycle_fixed_bank,4
grosseto_tlb_compact,bench_hits_per_cycle_rotating,4
grosseto_tlb_compact,bench_idle_from_ns,1836.73
grosseto_tlb_compact,bench_idle_to_ns,8788.73
grosseto_tlb_compact,bench_miss_interval_cycles,7.417
grosseto_tlb_compact,bench_miss_interval_limit16_cycles,27.405
grosseto_tlb_compact,bench_power_up_open_after_ring_cycles,39
grosseto_tlb_compact,bench_reset_read_offsets_covered,7
grosseto_tlb_compact,bench_storm_reads_few_pages,4
grosseto_tlb_compact,bench_storm_reads_many_pages,63
grosseto_tlb_compact,bench_sustained_miss_answer_cycles,118
grosseto_tlb_compact,bench_sustained_miss_requests,1581
grosseto_tlb_compact,bench_sustained_unbound_answer_cycles,583
grosseto_tlb_compact,bench_sustained_unbound_requests,1612
grosseto_tlb_compact,bench_wake_hit_latency_cycles,7
grosseto_tlb_compact,bench_walk_occupancy_cycles,415.342
grosseto_tlb_compact,bench_walkers,56
grosseto_tlb_compact,bench_workload_cycles,6000
grosseto_tlb_compact,bench_workload_from_ns,5886.27
grosseto_tlb_compact,bench_workload_reads_per_cycle,0.114
grosseto_tlb_compact,bench_workload_responses_per_cycle,2.723
grosseto_tlb_compact,bench_workload_to_ns,11100.3
grosseto_tlb_compact,cell_area_um2,14813.5
grosseto_tlb_compact,core_area_um2,54036.6
grosseto_tlb_compact,die_area_um2,56524.4
grosseto_tlb_compact,excepted_endpoints,409
grosseto_tlb_compact,exceptions,11
grosseto_tlb_compact,hold_slack_ns,0.008847
grosseto_tlb_compact,max_delays_ns,16.738
grosseto_tlb_compact,period_ns,0.869
grosseto_tlb_compact,power_mw,192.354
grosseto_tlb_compact,setup_slack_ns,0.036993
grosseto_tlb_compact,synth_cells,75747
grosseto_tlb_compact,timed_endpoints,95316
grosseto_tlb_compact,walk_occupancy_cycles,415.352
grosseto_tlb_compact,wire_length_um,1.04124e+06
grosseto_tlb_compact_eco,bench_both_resets_open_after_ring_cycles,68
grosseto_tlb_compact_eco,bench_held_command_ack_after_release_cycles,49
grosseto_tlb_compact_eco,bench_held_command_answered_per_port,594
grosseto_tlb_compact_eco,bench_held_command_miss_delay_cycles,213
grosseto_tlb_compact_eco,bench_held_command_misses_checked,440
grosseto_tlb_compact_eco,bench_held_command_takes_early_release,20
grosseto_tlb_compact_eco,bench_held_command_takes_in_scope,9
grosseto_tlb_compact_eco,bench_held_command_takes_outside_scope,9
grosseto_tlb_compact_eco,bench_held_port_bound_cycles,1152
grosseto_tlb_compact_eco,bench_held_port_hit_latency_cycles,7
grosseto_tlb_compact_eco,bench_held_port_hits_per_cycle,1
grosseto_tlb_compact_eco,bench_held_port_hold_cycles,10500
grosseto_tlb_compact_eco,bench_held_port_joins_checked,49
grosseto_tlb_compact_eco,bench_held_port_miss_delay_cycles,307
grosseto_tlb_compact_eco,bench_held_port_misses_checked,1564
grosseto_tlb_compact_eco,bench_held_port_ready_outstanding_max,24
grosseto_tlb_compact_eco,bench_held_port_stream_latency_cycles,7
grosseto_tlb_compact_eco,bench_hit_latency_cycles,7
grosseto_tlb_compact_eco,bench_hit_latency_stream_cycles,7
grosseto_tlb_compact_eco,bench_hits_per_cycle,4
grosseto_tlb_compact_eco,bench_hits_per_cycle_fixed_bank,4
grosseto_tlb_compact_eco,bench_hits_per_cycle_rotating,4
grosseto_tlb_compact_eco,bench_hold_port1_answered_port0,5691
grosseto_tlb_compact_eco,bench_hold_port1_answered_port1,0
grosseto_tlb_compact_eco,bench_hold_port1_answered_port2,5475
grosseto_tlb_compact_eco,bench_hold_port1_answered_port3,5775
grosseto_tlb_compact_eco,bench_idle_from_ns,1948.83
grosseto_tlb_compact_eco,bench_idle_to_ns,8900.83
grosseto_tlb_compact_eco,bench_miss_interval_cycles,7.444
grosseto_tlb_compact_eco,bench_miss_interval_limit16_cycles,27.289
grosseto_tlb_compact_eco,bench_power_up_open_after_ring_cycles,39
grosseto_tlb_compact_eco,bench_reset_read_offsets_covered,7
grosseto_tlb_compact_eco,bench_storm_reads_few_pages,4
grosseto_tlb_compact_eco,bench_storm_reads_many_pages,87
grosseto_tlb_compact_eco,bench_sustained_miss_answer_cycles,228
grosseto_tlb_compact_eco,bench_sustained_miss_requests,1089
grosseto_tlb_compact_eco,bench_sustained_unbound_answer_cycles,921
grosseto_tlb_compact_eco,bench_sustained_unbound_requests,1081
grosseto_tlb_compact_eco,bench_wake_hit_latency_cycles,7
grosseto_tlb_compact_eco,bench_walk_occupancy_cycles,416.877
grosseto_tlb_compact_eco,bench_walkers,56
grosseto_tlb_compact_eco,bench_workload_cycles,6000
grosseto_tlb_compact_eco,bench_workload_from_ns,6635.35
grosseto_tlb_compact_eco,bench_workload_reads_per_cycle,0.102
grosseto_tlb_compact_eco,bench_workload_responses_per_cycle,2.43
grosseto_tlb_compact_eco,bench_workload_to_ns,11849.4
grosseto_tlb_compact_eco,cell_area_um2,15335.2
grosseto_tlb_compact_eco,core_area_um2,54036.6
grosseto_tlb_compact_eco,die_area_um2,56524.4
grosseto_tlb_compact_eco,excepted_endpoints,409
grosseto_tlb_compact_eco,exceptions,11
grosseto_tlb_compact_eco,hold_slack_ns,0.004476
grosseto_tlb_compact_eco,max_delays_ns,16.738
grosseto_tlb_compact_eco,period_ns,0.869
grosseto_tlb_compact_eco,power_mw,192.045
grosseto_tlb_compact_eco,setup_slack_ns,0.042855
grosseto_tlb_compact_eco,synth_cells,77542
grosseto_tlb_compact_eco,timed_endpoints,96530
grosseto_tlb_compact_eco,walk_occupancy_cycles,416.864
grosseto_tlb_compact_eco,wire_length_um,1.0956e+06
grosseto_tlb_eco,bench_both_resets_open_after_ring_cycles,68
grosseto_tlb_eco,bench_hit_latency_cycles,7
grosseto_tlb_eco,bench_hit_latency_stream_cycles,7
grosseto_tlb_eco,bench_hits_per_cycle,4
grosseto_tlb_eco,bench_hits_per_cycle_fixed_bank,4
grosseto_tlb_eco,bench_hits_per_cycle_rotating,4
grosseto_tlb_eco,bench_idle_from_ns,1836.73
grosseto_tlb_eco,bench_idle_to_ns,8788.73
grosseto_tlb_eco,bench_miss_interval_cycles,7.417
grosseto_tlb_eco,bench_miss_interval_limit16_cycles,27.405
grosseto_tlb_eco,bench_power_up_open_after_ring_cycles,39
grosseto_tlb_eco,bench_reset_read_offsets_covered,7
grosseto_tlb_eco,bench_storm_reads_few_pages,4
grosseto_tlb_eco,bench_storm_reads_many_pages,63
grosseto_tlb_eco,bench_sustained_miss_answer_cycles,118
grosseto_tlb_eco,bench_sustained_miss_requests,1581
grosseto_tlb_eco,bench_sustained_unbound_answer_cycles,583
grosseto_tlb_eco,bench_sustained_unbound_requests,1612
grosseto_tlb_eco,bench_wake_hit_latency_cycles,7
grosseto_tlb_eco,bench_walk_occupancy_cycles,415.342
grosseto_tlb_eco,bench_walkers,56
grosseto_tlb_eco,bench_workload_cycles,6000
grosseto_tlb_eco,bench_workload_from_ns,5886.27
grosseto_tlb_eco,bench_workload_reads_per_cycle,0.114
grosseto_tlb_eco,bench_workload_responses_per_cycle,2.723
grosseto_tlb_eco,bench_workload_to_ns,11100.3
grosseto_tlb_eco,cell_area_um2,14568.1
grosseto_tlb_eco,core_area_um2,62828.6
grosseto_tlb_eco,die_area_um2,65509
grosseto_tlb_eco,excepted_endpoints,409
grosseto_tlb_eco,exceptions,11
grosseto_tlb_eco,hold_slack_ns,0.008348
grosseto_tlb_eco,max_delays_ns,16.738
grosseto_tlb_eco,period_ns,0.869
grosseto_tlb_eco,power_mw,189.09
grosseto_tlb_eco,setup_slack_ns,0.033322
grosseto_tlb_eco,synth_cells,74951
grosseto_tlb_eco,timed_endpoints,95144
grosseto_tlb_eco,walk_occupancy_cycles,415.352
grosseto_tlb_eco,wire_length_um,1.08321e+06
