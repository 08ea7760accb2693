name,figure,value
xtc_part,bench_cycles,24035
xtc_part,bench_latency_cycles,40
xtc_part,bench_symbol_cycles,4095
xtc_part,cell_area_um2,400592
xtc_part,core_area_um2,1.46123e+06
xtc_part,die_area_um2,1.47378e+06
xtc_part,excepted_endpoints,0
xtc_part,exceptions,2
xtc_part,hold_slack_ns,0.117791
xtc_part,period_ns,8
xtc_part,power_mw,19.0655
xtc_part,setup_slack_ns,0.126354
xtc_part,synth_cells,22755
xtc_part,timed_endpoints,12104
xtc_part,wire_length_um,1.72048e+06
xtc_part_id_rev3,bench_cycles,24103
xtc_part_id_rev3,bench_latency_cycles,40
xtc_part_id_rev3,bench_symbol_cycles,4095
xtc_part_id_rev3,cell_area_um2,411223
xtc_part_id_rev3,core_area_um2,1.46123e+06
xtc_part_id_rev3,die_area_um2,1.47378e+06
xtc_part_id_rev3,excepted_endpoints,0
xtc_part_id_rev3,exceptions,2
xtc_part_id_rev3,hold_slack_ns,0.089508
xtc_part_id_rev3,period_ns,8
xtc_part_id_rev3,power_mw,18.4408
xtc_part_id_rev3,setup_slack_ns,0.162595
xtc_part_id_rev3,synth_cells,22891
xtc_part_id_rev3,timed_endpoints,12532
xtc_part_id_rev3,wire_length_um,1.7851e+06
xtc_top,bench_cycles,24035
xtc_top,bench_latency_cycles,40
xtc_top,bench_symbol_cycles,4095
xtc_top,cell_area_um2,606336
xtc_top,core_area_um2,6.91922e+06
xtc_top,die_area_um2,6.99906e+06
xtc_top,excepted_endpoints,1084
xtc_top,exceptions,12
xtc_top,hold_slack_ns,0.146698
xtc_top,latency_spread_cycles,0
xtc_top,max_delays_ns,64
xtc_top,period_ns,8
xtc_top,power_mw,100.867
xtc_top,setup_slack_ns,0.132786
xtc_top,synth_cells,16079
xtc_top,timed_endpoints,30319
xtc_top,wire_length_um,3.71075e+06
xtc_top_id_rev2,bench_cycles,24035
xtc_top_id_rev2,bench_latency_cycles,40
xtc_top_id_rev2,bench_symbol_cycles,4095
xtc_top_id_rev2,cell_area_um2,602589
xtc_top_id_rev2,core_area_um2,6.91922e+06
xtc_top_id_rev2,die_area_um2,6.99906e+06
xtc_top_id_rev2,excepted_endpoints,1054
xtc_top_id_rev2,exceptions,12
xtc_top_id_rev2,hold_slack_ns,0.149264
xtc_top_id_rev2,latency_spread_cycles,0
xtc_top_id_rev2,max_delays_ns,64
xtc_top_id_rev2,period_ns,8
xtc_top_id_rev2,power_mw,98.6785
xtc_top_id_rev2,setup_slack_ns,0.141848
xtc_top_id_rev2,synth_cells,16037
xtc_top_id_rev2,timed_endpoints,30244
xtc_top_id_rev2,wire_length_um,3.57608e+06
xtc_top_id_rev3,bench_cycles,24103
xtc_top_id_rev3,bench_latency_cycles,40
xtc_top_id_rev3,bench_symbol_cycles,4095
xtc_top_id_rev3,cell_area_um2,602589
xtc_top_id_rev3,core_area_um2,6.91922e+06
xtc_top_id_rev3,die_area_um2,6.99906e+06
xtc_top_id_rev3,excepted_endpoints,1054
xtc_top_id_rev3,exceptions,12
xtc_top_id_rev3,hold_slack_ns,0.149264
xtc_top_id_rev3,latency_spread_cycles,0
xtc_top_id_rev3,max_delays_ns,64
xtc_top_id_rev3,period_ns,8
xtc_top_id_rev3,power_mw,98.462
xtc_top_id_rev3,setup_slack_ns,0.102244
xtc_top_id_rev3,synth_cells,16047
xtc_top_id_rev3,timed_endpoints,30244
xtc_top_id_rev3,wire_length_um,3.57578e+06
