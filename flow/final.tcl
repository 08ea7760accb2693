# Final database, DEF, netlist and parasitics of the routed partition

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/5_2_drt.odb {slow typ fast}

set name $env(RESULTS_DIR)/final
write_db $name.odb
write_def $name.def
write_verilog $name.v

extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $name.spef
read_corner_parasitics $name.spef

report_stage 6_final
write_metrics 6_final

# The router's count of markers goes with the final figures
set counted [open $env(REPORTS_DIR)/5_2_drt.metrics]
set metrics [open $env(REPORTS_DIR)/6_final.metrics a]
foreach line [split [read $counted] "\n"] {
    if {[lindex $line 0] eq "router_violations"} { puts $metrics $line }
}
close $counted
close $metrics
foreach corner {slow typ fast} {
    report_checks -path_delay max -corner $corner -format full_clock_expanded -digits 3 \
        >> $env(REPORTS_DIR)/6_final.rpt
    report_checks -path_delay min -corner $corner -format full_clock_expanded -digits 3 \
        >> $env(REPORTS_DIR)/6_final.rpt
}
report_clock_skew -digits 3 >> $env(REPORTS_DIR)/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $env(REPORTS_DIR)/6_final.rpt
