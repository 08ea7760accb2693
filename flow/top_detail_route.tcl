# Fill, then detailed route on the global route's guides

source [file join [file dirname [info script]] top_common.tcl]
load_top $env(RESULTS_DIR)/5_1_grt.odb
set_top_routing

# Only a global route that met timing is routed in detail
set figures {}
set channel [open $env(REPORTS_DIR)/5_1_grt.top.metrics]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $channel
foreach key [dict keys $figures *_wns_*] {
    if {[dict get $figures $key] < -$env(TOP_ROUTE_SLACK_ALLOWANCE)} {
        error "top_detail_route.tcl: $key is [dict get $figures $key] ns at global route"
    }
}

# Plain fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $env(TOP_FILL_CELLS)
connect_supplies
check_placement -verbose

detailed_route -output_drc $env(REPORTS_DIR)/5_2_drt.rpt -droute_end_iter 64 -verbose 1

# One round of repair on the extracted wires, at the corners' scaled
# capacitance as sign-off reads them. The global route's estimates left a few
# picoseconds of hold on scan inputs, and long nets slower than foretold.
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(RESULTS_DIR)/5_2_drt_first.spef
read_corner_parasitics $env(RESULTS_DIR)/5_2_drt_first.spef
puts [format "detail_route: setup %.3f ns, hold %.3f ns before repair" [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
global_route -start_incremental -allow_congestion
# Load repair keeps 40% of each capacitance limit in hand. Sign-off's own
# extraction reads the long channel wires at a third more than this one: the
# AXI response register's net down the north channel read 344 fF against 300
# there after passing here with no margin, and 322 fF after passing with 20%.
repair_design -cap_margin 40
repair_timing -setup -setup_margin $env(TOP_SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $env(TOP_ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
filler_placement $env(TOP_FILL_CELLS)
connect_supplies
check_placement -verbose
detailed_route -output_drc $env(REPORTS_DIR)/5_2_drt.rpt -droute_end_iter 64 -verbose 1

# A second round where the second route left a miss. The nets that the first
# repair changed are routed anew, and their wires can come out longer than
# the estimates it judged them on.
extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
write_spef $env(RESULTS_DIR)/5_2_drt_second.spef
read_corner_parasitics $env(RESULTS_DIR)/5_2_drt_second.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "detail_route: setup %.3f ns, hold %.3f ns after the first repair" $setup $hold]
if {$setup < 0 || $hold < 0} {
    remove_fillers
    global_route -start_incremental -allow_congestion
    repair_design -cap_margin 40
    repair_timing -setup -setup_margin $env(TOP_SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $env(TOP_ROUTE_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental -allow_congestion
    filler_placement $env(TOP_FILL_CELLS)
    connect_supplies
    check_placement -verbose
    detailed_route -output_drc $env(REPORTS_DIR)/5_2_drt.rpt -droute_end_iter 64 -verbose 1
}

save_checkpoint 5_2_drt
