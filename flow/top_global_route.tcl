# Global route, repair on its wires, antenna repair

source [file join [file dirname [info script]] top_common.tcl]
load_top $env(RESULTS_DIR)/4_1_cts.odb
set_top_routing

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set floorplan [read_floorplan]

# The placement's layer adjustments would leave the north channel too few
# vertical tracks for its 126 nets, so the global route takes its own
foreach {layer adjustment} $env(TOP_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route. A route with overflow is kept under another name, so that the
# detailed route never starts from it.
# The router writes its congestion report only where it finds congestion
set congestion $env(REPORTS_DIR)/5_1_grt_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
write_guides $env(REPORTS_DIR)/5_1_grt.guide

proc overflow_count {path} {
    set count 0
    if {![file exists $path]} { return 0 }
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $stream
    return $count
}
puts "global_route: [overflow_count $congestion] congested gcell edges"

# Nets that cross the middle of the north channel, by vertical layer, against
# its tracks
proc channel_crossings {guides x0 x1 y} {
    set count {}
    set net ""
    set stream [open $guides]
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 1 && $words ni {( )}} {
            set net [lindex $words 0]
        } elseif {[llength $words] == 5} {
            lassign $words gx0 gy0 gx1 gy1 layer
            if {$gx0 < $x1 && $gx1 > $x0 && $gy0 <= $y && $gy1 >= $y} { dict set count $layer $net 1 }
        }
    }
    close $stream
    return $count
}
set channel_x0 [expr {round([dict get $floorplan channel_x0_um] * $dbu)}]
set channel_x1 [expr {round([dict get $floorplan channel_x1_um] * $dbu)}]
set north_y [expr {round(([dict get $floorplan spine_y1_um] + [[$block getCoreArea] yMax] / double($dbu)) / 2 * $dbu)}]
set crossings [channel_crossings $env(REPORTS_DIR)/5_1_grt.guide $channel_x0 $channel_x1 $north_y]
set report [open $env(REPORTS_DIR)/5_1_grt_channel.txt w]
set channel_nets {}
foreach layer {Metal2 Metal4 TopMetal1} {
    set nets [expr {[dict exists $crossings $layer] ? [dict keys [dict get $crossings $layer]] : {}}]
    lappend channel_nets {*}$nets
    set pitch [[[$block getTech] findLayer $layer] getPitchX]
    set tracks [expr {($channel_x1 - $channel_x0) / $pitch}]
    puts $report [format "north channel %-9s %4d nets on %4d tracks" $layer [llength $nets] $tracks]
}
set channel_nets [llength [lsort -unique $channel_nets]]
puts $report "north channel nets $channel_nets"
close $report

# Repair on the global routes. The routes change with the repair, so it is
# done twice, each time followed by a fresh route. Nets of a millimetre and
# more are first seen here, so slew is repaired as well as timing.
for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    repair_design
    repair_timing -setup -setup_margin $env(TOP_SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN)
    detailed_placement
    check_placement -verbose
    file delete -force $congestion
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion
}

# Antennas by the technology's rules, with a margin for the wires that the
# detailed route adds. The gates and drivers inside a partition count through
# the antenna figures of its abstract's pins.
set diodes [repair_antennas $env(TOP_DIODE_CELL) -ratio_margin $env(TOP_ANTENNA_MARGIN)]
check_placement -verbose
set antennas [check_antennas -report_file $env(REPORTS_DIR)/5_1_grt_antennas.rpt]

# A last route with more passes where the repairs left overflow
set overflow [overflow_count $congestion]
for {set passes 200} {$overflow > 0 && $passes <= 800} {set passes [expr {2 * $passes}]} {
    file delete -force $congestion
    global_route -allow_congestion -congestion_iterations $passes -congestion_report_file $congestion
    set overflow [overflow_count $congestion]
    puts "global_route: $overflow congested gcell edges after a route of $passes passes"
}
estimate_parasitics -global_routing
report_stage 5_1_grt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $env(REPORTS_DIR)/5_1_grt.rpt
lassign [report_port_skew $env(REPORTS_DIR)/5_1_grt_port_skew.txt] port_gap port_over
write_top_metrics 5_1_grt [dict merge [top_cell_figures] [clock_slacks] [dict create \
    overflow $overflow antenna_diodes $diodes antenna_nets $antennas north_channel_nets $channel_nets \
    port_register_gap_ns $port_gap port_registers_over $port_over]]

if {$overflow > 0} {
    save_checkpoint 5_1_grt_overflow
    error "top_global_route.tcl: $overflow congested gcell edges, see $congestion"
}
save_checkpoint 5_1_grt
