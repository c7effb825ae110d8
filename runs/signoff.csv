name,figure,value
fecrx,bench_gbps,512
fecrx,bench_latency_cycles,12
fecrx,cell_area_um2,10443.4
fecrx,core_area_um2,63867.1
fecrx,die_area_um2,64128.4
fecrx,excepted_endpoints,348
fecrx,exceptions,17
fecrx,hold_slack_ns,0.001149
fecrx,max_delays_ns,12.681
fecrx,period_ns,0.9999
fecrx,power_mw,384.862
fecrx,setup_slack_ns,0.021226
fecrx,synth_cells,52045
fecrx,timed_endpoints,52440
fecrx,wire_length_um,590912
fecrx_eco1,bench_gbps,512
fecrx_eco1,bench_latency_cycles,12
fecrx_eco1,cell_area_um2,10141.5
fecrx_eco1,core_area_um2,63867.1
fecrx_eco1,die_area_um2,64128.4
fecrx_eco1,excepted_endpoints,348
fecrx_eco1,exceptions,17
fecrx_eco1,hold_slack_ns,0.006737
fecrx_eco1,max_delays_ns,12.681
fecrx_eco1,period_ns,0.9999
fecrx_eco1,power_mw,382.929
fecrx_eco1,setup_slack_ns,0.021335
fecrx_eco1,synth_cells,50257
fecrx_eco1,timed_endpoints,51204
fecrx_eco1,wire_length_um,593586
fecrx_lanes,bench_gbps,512
fecrx_lanes,bench_latency_cycles,12
fecrx_lanes,cell_area_um2,5014.97
fecrx_lanes,core_area_um2,8032.75
fecrx_lanes,die_area_um2,8432.59
fecrx_lanes,excepted_endpoints,1279
fecrx_lanes,exceptions,23
fecrx_lanes,hold_slack_ns,0.007196
fecrx_lanes,max_delays_ns,0.45
fecrx_lanes,period_ns,0.9999
fecrx_lanes,power_mw,8.96405
fecrx_lanes,setup_slack_ns,0
fecrx_lanes,synth_cells,22085
fecrx_lanes,timed_endpoints,36756
fecrx_lanes,wire_length_um,134459
