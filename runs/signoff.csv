name,figure,value
xtc_part,bench_cycles,24035
xtc_part,bench_latency_cycles,40
xtc_part,bench_symbol_cycles,4095
xtc_part,cell_area_um2,507981
xtc_part,core_area_um2,1.64313e+06
xtc_part,die_area_um2,1.65886e+06
xtc_part,excepted_endpoints,0
xtc_part,exceptions,2
xtc_part,hold_slack_ns,0.128683
xtc_part,period_ns,8
xtc_part,power_mw,40.8368
xtc_part,setup_slack_ns,0.02326
xtc_part,synth_cells,30611
xtc_part,timed_endpoints,13426
xtc_part,wire_length_um,2.14969e+06
xtc_top,bench_cycles,24035
xtc_top,bench_latency_cycles,40
xtc_top,bench_symbol_cycles,4095
xtc_top,cell_area_um2,686654
xtc_top,core_area_um2,7.7346e+06
xtc_top,die_area_um2,7.85413e+06
xtc_top,excepted_endpoints,906
xtc_top,exceptions,12
xtc_top,hold_slack_ns,0.092091
xtc_top,latency_spread_cycles,0
xtc_top,max_delays_ns,64
xtc_top,period_ns,8
xtc_top,power_mw,201.092
xtc_top,setup_slack_ns,0.763733
xtc_top,synth_cells,15387
xtc_top,timed_endpoints,35614
xtc_top,wire_length_um,2.76324e+06
