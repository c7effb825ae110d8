name,figure,value
fecrx_lanes,bench_gbps,512
fecrx_lanes,bench_latency_cycles,12
fecrx_lanes,cell_area_um2,5406.5
fecrx_lanes,core_area_um2,8032.75
fecrx_lanes,die_area_um2,8432.59
fecrx_lanes,excepted_endpoints,1279
fecrx_lanes,exceptions,23
fecrx_lanes,hold_slack_ns,-0.008539
fecrx_lanes,max_delays_ns,0.45
fecrx_lanes,period_ns,0.9999
fecrx_lanes,power_mw,9.33252
fecrx_lanes,setup_slack_ns,0.015366
fecrx_lanes,synth_cells,21898
fecrx_lanes,timed_endpoints,36576
fecrx_lanes,wire_length_um,132716
