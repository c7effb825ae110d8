name,figure,value
fecrx,bench_gbps,512
fecrx,bench_latency_cycles,12
fecrx,cell_area_um2,11220.7
fecrx,core_area_um2,63867.1
fecrx,die_area_um2,64128.4
fecrx,excepted_endpoints,316
fecrx,exceptions,16
fecrx,hold_slack_ns,0.011733
fecrx,max_delays_ns,11.87
fecrx,period_ns,0.9999
fecrx,power_mw,387.549
fecrx,setup_slack_ns,0.027709
fecrx,synth_cells,50581
fecrx,timed_endpoints,50964
fecrx,wire_length_um,744770
fecrx_lanes,bench_gbps,512
fecrx_lanes,bench_latency_cycles,12
fecrx_lanes,cell_area_um2,5513.72
fecrx_lanes,core_area_um2,8032.75
fecrx_lanes,die_area_um2,8432.59
fecrx_lanes,excepted_endpoints,1279
fecrx_lanes,exceptions,23
fecrx_lanes,hold_slack_ns,0.014388
fecrx_lanes,max_delays_ns,0.45
fecrx_lanes,period_ns,0.9999
fecrx_lanes,power_mw,9.38345
fecrx_lanes,setup_slack_ns,0
fecrx_lanes,synth_cells,21898
fecrx_lanes,timed_endpoints,36576
fecrx_lanes,wire_length_um,134321
