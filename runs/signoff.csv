name,figure,value
odp_tracker-base,bench_hit_latency_cycles,9
odp_tracker-base,bench_line_per_pipe_placements_per_ns,2
odp_tracker-base,bench_one_line_placements_per_ns,1.011
odp_tracker-base,bench_park_write_beats_per_cycle,0.517
odp_tracker-base,bench_placements_per_ns,1.287
odp_tracker-base,bench_replay_beats_per_cycle,0.977
odp_tracker-base,bench_three_pipes_one_bank_placements_per_ns,1.006
odp_tracker-base,bench_window_end_ns,11946
odp_tracker-base,bench_window_start_ns,1946
odp_tracker-base,cell_area_um2,17948.5
odp_tracker-base,core_area_um2,59572.6
odp_tracker-base,die_area_um2,62749.7
odp_tracker-base,excepted_endpoints,33462
odp_tracker-base,exceptions,12
odp_tracker-base,hold_slack_ns,0.002045
odp_tracker-base,max_delays_ns,15
odp_tracker-base,period_ns,1
odp_tracker-base,power_mw,93.9476
odp_tracker-base,setup_slack_ns,-0.005594
odp_tracker-base,synth_cells,108369
odp_tracker-base,timed_endpoints,102572
odp_tracker-base,wire_length_um,1.16926e+06
odp_tracker-eco,bench_hit_latency_cycles,9
odp_tracker-eco,bench_line_per_pipe_placements_per_ns,2
odp_tracker-eco,bench_one_line_placements_per_ns,1.011
odp_tracker-eco,bench_park_write_beats_per_cycle,0.517
odp_tracker-eco,bench_placements_per_ns,1.287
odp_tracker-eco,bench_replay_beats_per_cycle,0.977
odp_tracker-eco,bench_three_pipes_one_bank_placements_per_ns,1.006
odp_tracker-eco,bench_window_end_ns,11946
odp_tracker-eco,bench_window_start_ns,1946
odp_tracker-eco,cell_area_um2,17973.8
odp_tracker-eco,core_area_um2,59572.6
odp_tracker-eco,die_area_um2,62749.7
odp_tracker-eco,excepted_endpoints,33470
odp_tracker-eco,exceptions,12
odp_tracker-eco,hold_slack_ns,0.003003
odp_tracker-eco,max_delays_ns,15
odp_tracker-eco,period_ns,1
odp_tracker-eco,power_mw,94.0074
odp_tracker-eco,setup_slack_ns,-0.005629
odp_tracker-eco,synth_cells,108501
odp_tracker-eco,timed_endpoints,102585
odp_tracker-eco,wire_length_um,1.17449e+06
odp_tracker-eco1,bench_hit_latency_cycles,9
odp_tracker-eco1,bench_line_per_pipe_placements_per_ns,2
odp_tracker-eco1,bench_one_line_placements_per_ns,1.011
odp_tracker-eco1,bench_park_write_beats_per_cycle,0.517
odp_tracker-eco1,bench_placements_per_ns,1.287
odp_tracker-eco1,bench_replay_beats_per_cycle,0.977
odp_tracker-eco1,bench_three_pipes_one_bank_placements_per_ns,1.006
odp_tracker-eco1,bench_window_end_ns,11946
odp_tracker-eco1,bench_window_start_ns,1946
odp_tracker-eco1,cell_area_um2,17965.5
odp_tracker-eco1,core_area_um2,59572.6
odp_tracker-eco1,die_area_um2,62749.7
odp_tracker-eco1,excepted_endpoints,33462
odp_tracker-eco1,exceptions,12
odp_tracker-eco1,hold_slack_ns,0.00298
odp_tracker-eco1,max_delays_ns,15
odp_tracker-eco1,period_ns,1
odp_tracker-eco1,power_mw,93.9911
odp_tracker-eco1,setup_slack_ns,-0.005804
odp_tracker-eco1,synth_cells,108244
odp_tracker-eco1,timed_endpoints,102572
odp_tracker-eco1,wire_length_um,1.17223e+06
