name,figure,value
sbuf_bank,bench_accept_to_grant_max_cycles,6
sbuf_bank,bench_accept_to_grant_min_cycles,5
sbuf_bank,bench_egress_gbps,464
sbuf_bank,bench_full_bank_read_run,4
sbuf_bank,bench_full_fill_cells,2047
sbuf_bank,bench_full_probes_measured,89
sbuf_bank,bench_full_reads_outside_bank,0
sbuf_bank,bench_full_refill_cells,2047
sbuf_bank,bench_full_stored_after_multicast,2047
sbuf_bank,bench_read_latency_max_cycles,8
sbuf_bank,bench_read_latency_spread_cycles,0
sbuf_bank,cell_area_um2,3787.42
sbuf_bank,core_area_um2,22020.2
sbuf_bank,die_area_um2,22665.9
sbuf_bank,excepted_endpoints,607
sbuf_bank,exceptions,3
sbuf_bank,hold_slack_ns,0.002731
sbuf_bank,max_delays_ns,1.74436
sbuf_bank,period_ns,1
sbuf_bank,power_mw,61.8661
sbuf_bank,setup_slack_ns,0.002581
sbuf_bank,synth_cells,19484
sbuf_bank,timed_endpoints,17854
sbuf_bank,wire_length_um,373958
sbuf_slice,bench_accept_to_grant_max_cycles,6
sbuf_slice,bench_accept_to_grant_min_cycles,5
sbuf_slice,bench_core_reset_resend_cycles,74
sbuf_slice,bench_core_reset_to_first_credit_cycles,46
sbuf_slice,bench_core_reset_to_ready_cycles,37
sbuf_slice,bench_drr_multicast_pending_share_percent,50.51
sbuf_slice,bench_drr_multicast_share_percent,11.11
sbuf_slice,bench_drr_multicast_short_port2_share_percent,50.51
sbuf_slice,bench_drr_multicast_short_share_percent,49.11
sbuf_slice,bench_drr_negative_share_percent,66.67
sbuf_slice,bench_drr_share_percent,74.9
sbuf_slice,bench_drr_zero_share_percent,66.67
sbuf_slice,bench_ecc_suppressed_reads,20
sbuf_slice,bench_egress_gbps,464
sbuf_slice,bench_egress_gbps_129,397.33
sbuf_slice,bench_full_bank_read_run,4
sbuf_slice,bench_full_fill_cells,2047
sbuf_slice,bench_full_probes_measured,89
sbuf_slice,bench_full_reads_outside_bank,0
sbuf_slice,bench_full_refill_cells,2047
sbuf_slice,bench_full_stored_after_multicast,2047
sbuf_slice,bench_multicast_appends_after_copy_end,10
sbuf_slice,bench_multicast_appends_in_copy_end,1
sbuf_slice,bench_multicast_copy_end_reads_in_flight,2
sbuf_slice,bench_multicast_copy_start_appends,2
sbuf_slice,bench_multicast_held_before_last_cell,6
sbuf_slice,bench_queue_drain_gbps,154.67
sbuf_slice,bench_random_underrun_stomps,2
sbuf_slice,bench_read_latency_max_cycles,8
sbuf_slice,bench_read_latency_spread_cycles,0
sbuf_slice,bench_ring_first_write_attempts,2
sbuf_slice,bench_underrun_coincident_arrivals,1
sbuf_slice,bench_underrun_stomp_cycles,25
sbuf_slice,cell_area_um2,6785.25
sbuf_slice,core_area_um2,210307
sbuf_slice,die_area_um2,210672
sbuf_slice,excepted_endpoints,744
sbuf_slice,exceptions,18
sbuf_slice,hold_slack_ns,0.005821
sbuf_slice,max_delays_ns,5
sbuf_slice,period_ns,1
sbuf_slice,power_mw,523.636
sbuf_slice,setup_slack_ns,0.006326
sbuf_slice,synth_cells,41637
sbuf_slice,timed_endpoints,44426
sbuf_slice,wire_length_um,644862
