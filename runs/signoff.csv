name,figure,value
xtc_part,bench_cycles,24035
xtc_part,bench_latency_cycles,40
xtc_part,bench_symbol_cycles,4095
xtc_part,cell_area_um2,506840
xtc_part,core_area_um2,1.63347e+06
xtc_part,die_area_um2,1.64915e+06
xtc_part,excepted_endpoints,0
xtc_part,exceptions,2
xtc_part,hold_slack_ns,0.126464
xtc_part,period_ns,8
xtc_part,power_mw,41.0943
xtc_part,setup_slack_ns,-0.050546
xtc_part,synth_cells,30551
xtc_part,timed_endpoints,13010
xtc_part,wire_length_um,2.14978e+06
