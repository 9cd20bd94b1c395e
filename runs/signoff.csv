name,figure,value
jubbah_itp,bench_prediction_rate_pct,100
jubbah_itp,bench_update_rate_pct,100
jubbah_itp,bench_window_end_ns,3944.3
jubbah_itp,bench_window_start_ns,1123.08
jubbah_itp,cell_area_um2,6386.39
jubbah_itp,core_area_um2,15685.7
jubbah_itp,die_area_um2,17253.4
jubbah_itp,excepted_endpoints,1478
jubbah_itp,exceptions,21
jubbah_itp,hold_slack_ns,0.002161
jubbah_itp,max_delays_ns,1.176
jubbah_itp,period_ns,1.176
jubbah_itp,power_mw,86.8573
jubbah_itp,setup_slack_ns,0.026624
jubbah_itp,synth_cells,34226
jubbah_itp,timed_endpoints,42366
jubbah_itp,wire_length_um,294283
jubbah_itp_1000,bench_prediction_rate_pct,100
jubbah_itp_1000,bench_update_rate_pct,100
jubbah_itp_1000,bench_window_end_ns,3356
jubbah_itp_1000,bench_window_start_ns,957
jubbah_itp_1000,cell_area_um2,6426.53
jubbah_itp_1000,core_area_um2,15685.7
jubbah_itp_1000,die_area_um2,17253.4
jubbah_itp_1000,excepted_endpoints,1478
jubbah_itp_1000,exceptions,21
jubbah_itp_1000,hold_slack_ns,0.002131
jubbah_itp_1000,max_delays_ns,1
jubbah_itp_1000,period_ns,1
jubbah_itp_1000,power_mw,97.4809
jubbah_itp_1000,setup_slack_ns,0.027884
jubbah_itp_1000,synth_cells,34226
jubbah_itp_1000,timed_endpoints,42366
jubbah_itp_1000,wire_length_um,298090
jubbah_itp_1000_eco2,bench_prediction_rate_pct,100
jubbah_itp_1000_eco2,bench_update_rate_pct,100
jubbah_itp_1000_eco2,bench_window_end_ns,3356
jubbah_itp_1000_eco2,bench_window_start_ns,957
jubbah_itp_1000_eco2,cell_area_um2,6426.53
jubbah_itp_1000_eco2,core_area_um2,15685.7
jubbah_itp_1000_eco2,die_area_um2,17253.4
jubbah_itp_1000_eco2,excepted_endpoints,1478
jubbah_itp_1000_eco2,exceptions,21
jubbah_itp_1000_eco2,hold_slack_ns,0.002131
jubbah_itp_1000_eco2,max_delays_ns,1
jubbah_itp_1000_eco2,period_ns,1
jubbah_itp_1000_eco2,power_mw,97.4809
jubbah_itp_1000_eco2,setup_slack_ns,0.027884
jubbah_itp_1000_eco2,synth_cells,35938
jubbah_itp_1000_eco2,timed_endpoints,42366
jubbah_itp_1000_eco2,wire_length_um,298090
jubbah_itp_compact,bench_prediction_rate_pct,100
jubbah_itp_compact,bench_update_rate_pct,100
jubbah_itp_compact,bench_window_end_ns,3944.3
jubbah_itp_compact,bench_window_start_ns,1123.08
jubbah_itp_compact,cell_area_um2,6475.15
jubbah_itp_compact,core_area_um2,13652.1
jubbah_itp_compact,die_area_um2,15117.1
jubbah_itp_compact,excepted_endpoints,1482
jubbah_itp_compact,exceptions,21
jubbah_itp_compact,hold_slack_ns,0.000542
jubbah_itp_compact,max_delays_ns,1.176
jubbah_itp_compact,period_ns,1.176
jubbah_itp_compact,power_mw,86.8707
jubbah_itp_compact,setup_slack_ns,0.029359
jubbah_itp_compact,synth_cells,35398
jubbah_itp_compact,timed_endpoints,42385
jubbah_itp_compact,wire_length_um,288537
jubbah_itp_compact_eco2,bench_prediction_rate_pct,100
jubbah_itp_compact_eco2,bench_update_rate_pct,100
jubbah_itp_compact_eco2,bench_window_end_ns,3944.3
jubbah_itp_compact_eco2,bench_window_start_ns,1123.08
jubbah_itp_compact_eco2,cell_area_um2,6475.15
jubbah_itp_compact_eco2,core_area_um2,13652.1
jubbah_itp_compact_eco2,die_area_um2,15117.1
jubbah_itp_compact_eco2,excepted_endpoints,1482
jubbah_itp_compact_eco2,exceptions,21
jubbah_itp_compact_eco2,hold_slack_ns,0.000542
jubbah_itp_compact_eco2,max_delays_ns,1.176
jubbah_itp_compact_eco2,period_ns,1.176
jubbah_itp_compact_eco2,power_mw,86.8707
jubbah_itp_compact_eco2,setup_slack_ns,0.029344
jubbah_itp_compact_eco2,synth_cells,34380
jubbah_itp_compact_eco2,timed_endpoints,42385
jubbah_itp_compact_eco2,wire_length_um,288535
jubbah_itp_eco1,bench_prediction_rate_pct,100
jubbah_itp_eco1,bench_update_rate_pct,100
jubbah_itp_eco1,bench_window_end_ns,3944.3
jubbah_itp_eco1,bench_window_start_ns,1123.08
jubbah_itp_eco1,cell_area_um2,6389.12
jubbah_itp_eco1,core_area_um2,15685.7
jubbah_itp_eco1,die_area_um2,17253.4
jubbah_itp_eco1,excepted_endpoints,1482
jubbah_itp_eco1,exceptions,21
jubbah_itp_eco1,hold_slack_ns,0.002196
jubbah_itp_eco1,max_delays_ns,1.176
jubbah_itp_eco1,period_ns,1.176
jubbah_itp_eco1,power_mw,86.8598
jubbah_itp_eco1,setup_slack_ns,0.028153
jubbah_itp_eco1,synth_cells,35398
jubbah_itp_eco1,timed_endpoints,42384
jubbah_itp_eco1,wire_length_um,294561
jubbah_itp_eco2,bench_prediction_rate_pct,100
jubbah_itp_eco2,bench_update_rate_pct,100
jubbah_itp_eco2,bench_window_end_ns,3944.3
jubbah_itp_eco2,bench_window_start_ns,1123.08
jubbah_itp_eco2,cell_area_um2,6389.12
jubbah_itp_eco2,core_area_um2,15685.7
jubbah_itp_eco2,die_area_um2,17253.4
jubbah_itp_eco2,excepted_endpoints,1482
jubbah_itp_eco2,exceptions,21
jubbah_itp_eco2,hold_slack_ns,0.002196
jubbah_itp_eco2,max_delays_ns,1.176
jubbah_itp_eco2,period_ns,1.176
jubbah_itp_eco2,power_mw,86.8597
jubbah_itp_eco2,setup_slack_ns,0.028153
jubbah_itp_eco2,synth_cells,34380
jubbah_itp_eco2,timed_endpoints,42384
jubbah_itp_eco2,wire_length_um,294559
