# Final database, DEF, netlist and parasitics of the routed top, with its figures

source [file join [file dirname [info script]] top_common.tcl]
load_top $env(RESULTS_DIR)/5_2_drt.odb

# Extraction drops the router's patches, so the layout is written first
write_db $env(RESULTS_DIR)/final.odb
write_def $env(RESULTS_DIR)/final.def
write_verilog $env(RESULTS_DIR)/final.v

# Router violations left by the detailed route
set violations 0
set report $env(REPORTS_DIR)/5_2_drt.rpt
if {[file exists $report]} {
    set stream [open $report]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} { incr violations }
    }
    close $stream
}

# Nets with pins on two or more cells or ports and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# Nominal extraction, and its slow and fast copies as sign-off scales them
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(RESULTS_DIR)/final.spef
read_corner_parasitics $env(RESULTS_DIR)/final.spef

report_stage 6_final
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $env(REPORTS_DIR)/6_final.rpt
lassign [report_port_skew $env(REPORTS_DIR)/6_final_port_skew.txt] port_gap port_over
write_top_metrics 6_final [dict merge [top_cell_figures] [clock_slacks] [dict create \
    router_violations $violations unrouted_nets $unrouted port_register_gap_ns $port_gap \
    port_registers_over $port_over]]
