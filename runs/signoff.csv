name,figure,value
xtc_part,bench_cycles,24035
xtc_part,bench_latency_cycles,40
xtc_part,bench_symbol_cycles,4095
xtc_part,cell_area_um2,427923
xtc_part,core_area_um2,1.49987e+06
xtc_part,die_area_um2,1.51499e+06
xtc_part,excepted_endpoints,0
xtc_part,exceptions,2
xtc_part,hold_slack_ns,0.137757
xtc_part,period_ns,8
xtc_part,power_mw,23.374
xtc_part,setup_slack_ns,0.204219
xtc_part,synth_cells,22970
xtc_part,timed_endpoints,12476
xtc_part,wire_length_um,1.87675e+06
xtc_top,bench_cycles,24035
xtc_top,bench_latency_cycles,40
xtc_top,bench_symbol_cycles,4095
xtc_top,cell_area_um2,714701
xtc_top,core_area_um2,7.25464e+06
xtc_top,die_area_um2,7.33603e+06
xtc_top,excepted_endpoints,1410
xtc_top,exceptions,12
xtc_top,hold_slack_ns,0.093178
xtc_top,latency_spread_cycles,0
xtc_top,max_delays_ns,64
xtc_top,period_ns,8
xtc_top,power_mw,128.044
xtc_top,setup_slack_ns,0.125443
xtc_top,synth_cells,20881
xtc_top,timed_endpoints,34064
xtc_top,wire_length_um,3.98324e+06
