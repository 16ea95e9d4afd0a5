name,figure,value
lku,bench_cycles_per_row,1.9736
lku,bench_idle_end_ns,2130
lku,bench_idle_start_ns,130
lku,bench_multiplier_issue_share,0.888
lku,bench_peak_end_ns,4213.5
lku,bench_peak_start_ns,1653.5
lku,bench_tile_multipliers,3
lku,cell_area_um2,4708.16
lku,core_area_um2,204919
lku,die_area_um2,205318
lku,excepted_endpoints,8
lku,exceptions,8
lku,hold_slack_ns,-0.007957
lku,max_delays_ns,1
lku,period_ns,1
lku,power_mw,319.619
lku,row_rate,5.9208
lku,setup_slack_ns,0.005594
lku,synth_cells,29241
lku,timed_endpoints,27034
lku,wire_length_um,441475
lku-eco,bench_cycles_per_row,1.9736
lku-eco,bench_idle_end_ns,2130
lku-eco,bench_idle_start_ns,130
lku-eco,bench_multiplier_issue_share,0.888
lku-eco,bench_peak_end_ns,4213.5
lku-eco,bench_peak_start_ns,1653.5
lku-eco,bench_tile_multipliers,3
lku-eco,cell_area_um2,4691.3
lku-eco,core_area_um2,204919
lku-eco,die_area_um2,205318
lku-eco,excepted_endpoints,8
lku-eco,exceptions,8
lku-eco,hold_slack_ns,0.008752
lku-eco,max_delays_ns,1
lku-eco,period_ns,1
lku-eco,row_rate,5.9208
lku-eco,setup_slack_ns,0.025003
lku-eco,synth_cells,29241
lku-eco,timed_endpoints,27034
lku-eco,wire_length_um,437613
lku_tile,bench_cycles_per_row,1.9736
lku_tile,bench_idle_end_ns,2130
lku_tile,bench_idle_start_ns,130
lku_tile,bench_multiplier_issue_share,0.888
lku_tile,bench_peak_end_ns,4213.5
lku_tile,bench_peak_start_ns,1653.5
lku_tile,bench_tile_multipliers,3
lku_tile,cell_area_um2,10944.4
lku_tile,core_area_um2,21452.4
lku_tile,die_area_um2,22093.9
lku_tile,excepted_endpoints,0
lku_tile,exceptions,4
lku_tile,hold_slack_ns,0.003726
lku_tile,period_ns,1
lku_tile,power_mw,36.9528
lku_tile,setup_slack_ns,0.050868
lku_tile,synth_cells,71942
lku_tile,timed_endpoints,45728
lku_tile,wire_length_um,468300
lku_tile-eco,bench_cycles_per_row,1.9736
lku_tile-eco,bench_idle_end_ns,2130
lku_tile-eco,bench_idle_start_ns,130
lku_tile-eco,bench_multiplier_issue_share,0.888
lku_tile-eco,bench_peak_end_ns,4213.5
lku_tile-eco,bench_peak_start_ns,1653.5
lku_tile-eco,bench_tile_multipliers,3
lku_tile-eco,cell_area_um2,10944.4
lku_tile-eco,core_area_um2,21452.4
lku_tile-eco,die_area_um2,22093.9
lku_tile-eco,excepted_endpoints,0
lku_tile-eco,exceptions,4
lku_tile-eco,hold_slack_ns,0.003734
lku_tile-eco,period_ns,1
lku_tile-eco,power_mw,36.9528
lku_tile-eco,setup_slack_ns,0.050866
lku_tile-eco,synth_cells,71942
lku_tile-eco,timed_endpoints,45728
lku_tile-eco,wire_length_um,468285
