name,figure,value
stu_tile,bench_compute_cycles,256
stu_tile,bench_drain_cycles,160
stu_tile,bench_pass_cycles,409
stu_tile,bench_workload_end_ns,18037
stu_tile,bench_workload_start_ns,13795
stu_tile,cell_area_um2,3135.5
stu_tile,core_area_um2,5237.4
stu_tile,die_area_um2,5555.3
stu_tile,excepted_endpoints,0
stu_tile,exceptions,2
stu_tile,hold_slack_ns,0.009526
stu_tile,period_ns,1
stu_tile,power_mw,2.4456
stu_tile,setup_slack_ns,0.044007
stu_tile,synth_cells,19370
stu_tile,timed_endpoints,12228
stu_tile,wire_length_um,90870
stu_tile_1100,bench_compute_cycles,256
stu_tile_1100,bench_drain_cycles,160
stu_tile_1100,bench_pass_cycles,409
stu_tile_1100,bench_workload_end_ns,16515
stu_tile_1100,bench_workload_start_ns,12655
stu_tile_1100,cell_area_um2,3182.51
stu_tile_1100,core_area_um2,5237.37
stu_tile_1100,die_area_um2,5555.33
stu_tile_1100,excepted_endpoints,0
stu_tile_1100,exceptions,2
stu_tile_1100,hold_slack_ns,0.00984
stu_tile_1100,period_ns,0.909
stu_tile_1100,power_mw,2.53573
stu_tile_1100,setup_slack_ns,0.031405
stu_tile_1100,synth_cells,20154
stu_tile_1100,timed_endpoints,12228
stu_tile_1100,wire_length_um,93907.3
stu_top,bench_compute_cycles,256
stu_top,bench_drain_cycles,160
stu_top,bench_pass_cycles,409
stu_top,bench_workload_end_ns,18037
stu_top,bench_workload_start_ns,13795
stu_top,cell_area_um2,2060.37
stu_top,core_area_um2,96623.3
stu_top,die_area_um2,97261.9
stu_top,excepted_endpoints,624
stu_top,exceptions,8
stu_top,hold_slack_ns,0.009895
stu_top,max_delays_ns,1
stu_top,period_ns,1
stu_top,power_mw,116.462
stu_top,setup_slack_ns,0.149387
stu_top,synth_cells,8211
stu_top,timed_endpoints,18410
stu_top,wire_length_um,337901
stu_top_1100,bench_compute_cycles,256
stu_top_1100,bench_drain_cycles,160
stu_top_1100,bench_pass_cycles,409
stu_top_1100,bench_workload_end_ns,16515
stu_top_1100,bench_workload_start_ns,12655
stu_top_1100,cell_area_um2,2095.57
stu_top_1100,core_area_um2,96623.3
stu_top_1100,die_area_um2,97261.9
stu_top_1100,excepted_endpoints,752
stu_top_1100,exceptions,8
stu_top_1100,hold_slack_ns,0.00938
stu_top_1100,max_delays_ns,0.909
stu_top_1100,period_ns,0.909
stu_top_1100,power_mw,126.73
stu_top_1100,setup_slack_ns,0.037701
stu_top_1100,synth_cells,8697
stu_top_1100,timed_endpoints,18834
stu_top_1100,wire_length_um,324521
stu_top_eco,bench_compute_cycles,256
stu_top_eco,bench_drain_cycles,160
stu_top_eco,bench_pass_cycles,409
stu_top_eco,bench_workload_end_ns,18037
stu_top_eco,bench_workload_start_ns,13795
stu_top_eco,cell_area_um2,2132.67
stu_top_eco,core_area_um2,96623.3
stu_top_eco,die_area_um2,97261.9
stu_top_eco,excepted_endpoints,752
stu_top_eco,exceptions,8
stu_top_eco,hold_slack_ns,0.01032
stu_top_eco,max_delays_ns,1
stu_top_eco,period_ns,1
stu_top_eco,power_mw,116.545
stu_top_eco,setup_slack_ns,0.138409
stu_top_eco,synth_cells,8507
stu_top_eco,timed_endpoints,18834
stu_top_eco,wire_length_um,348447
