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

save_checkpoint 5_2_drt
