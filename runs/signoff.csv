name,figure,value
lku_tile,bench_cycles_per_row,1.9736
lku_tile,bench_idle_end_ns,2130
lku_tile,bench_idle_start_ns,130
lku_tile,bench_multiplier_issue_share,0.888
lku_tile,bench_peak_end_ns,4213.5
lku_tile,bench_peak_start_ns,1653.5
lku_tile,bench_tile_multipliers,3
lku_tile,cell_area_um2,10925.1
lku_tile,core_area_um2,21452.4
lku_tile,die_area_um2,22093.9
lku_tile,excepted_endpoints,0
lku_tile,exceptions,4
lku_tile,hold_slack_ns,-0.003146
lku_tile,period_ns,1
lku_tile,power_mw,34.4716
lku_tile,setup_slack_ns,0.026994
lku_tile,synth_cells,71942
lku_tile,timed_endpoints,45728
lku_tile,wire_length_um,468391
