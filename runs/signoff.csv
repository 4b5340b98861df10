name,figure,value
xbar_tile,bench_accept_checks,1834
xbar_tile,bench_alloc_race_cases,896
xbar_tile,bench_arbitration_packets,23441
xbar_tile,bench_cancelled_head_cases,16
xbar_tile,bench_credit_edge_cases,672
xbar_tile,bench_cycles,3635
xbar_tile,bench_drain_cases,160
xbar_tile,bench_full_rate_vc0_busy_pct,100
xbar_tile,bench_idle_latency_max_cycles,10
xbar_tile,bench_output_busy_min_pct,59
xbar_tile,bench_queue_turn_latency_max_cycles,11
xbar_tile,bench_request_wait_max_cycles,79
xbar_tile,bench_second_accept_cases_missing,2
xbar_tile,bench_second_accept_rounds,120
xbar_tile,bench_single_vc_busy_min_pct,42
xbar_tile,bench_slow_others_busy_min_pct,50.3
xbar_tile,bench_slow_output_vc0_flits,300
xbar_tile,bench_sweep_cases_missing,0
xbar_tile,bench_sweep_rounds,116
xbar_tile,bench_window_end_ns,4153.04
xbar_tile,bench_window_start_ns,625.044
xbar_tile,cell_area_um2,9147.55
xbar_tile,core_area_um2,19259.9
xbar_tile,die_area_um2,19864.1
xbar_tile,excepted_endpoints,16408
xbar_tile,exceptions,4
xbar_tile,hold_slack_ns,0.006275
xbar_tile,max_delays_ns,1.176
xbar_tile,period_ns,1.176
xbar_tile,power_mw,70.7645
xbar_tile,setup_slack_ns,0.006762
xbar_tile,synth_cells,59745
xbar_tile,timed_endpoints,38534
xbar_tile,wire_length_um,604824
