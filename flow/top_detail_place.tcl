# Repair and legal placement as in the partition, then the top's own figures

source [file join [file dirname [info script]] detail_place.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set floorplan {}
set channel [open $env(REPORTS_DIR)/floorplan.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $channel

# Slack by the clock that captures, at the slow corner
proc clock_slack {clock} {
    set worst 0.0
    set total 0.0
    set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack]
    if {![llength $ends]} { error "top_detail_place.tcl: no timed path ends on $clock" }
    set worst [get_property [lindex $ends 0] slack]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    list $worst $total [llength $ends]
}

# Cells by kind, and the top's utilization over the core less partitions and channels
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set partition_area [expr {$partition_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf* [$master getName]]} { incr buffers }
    if {[$master isSequential]} { incr flops }
}
set channel_area [expr {[dict get $floorplan channel_width_um] * ([dict get $floorplan core_height_um] \
    - [dict get $floorplan spine_height_um])}]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $partition_area - $channel_area}]

# The east-edge registers, measured from the east edge
set die [$block getDieArea]
set east_distance 0.0
foreach region [$block getRegions] {
    if {[$region getName] ne "east_ports"} continue
    foreach inst [$region getRegionInsts] {
        set box [$inst getBBox]
        set east_distance [expr {max($east_distance, ([$die xMax] - [$box xMin]) / double($dbu))}]
    }
}

# The scan enable must reach its flops through a tree
set scan_net [[$block findBTerm $env(SCAN_ENABLE)] getNet]
set scan_fanout [llength [$scan_net getITerms]]

# The flow leaves the scan enable free, so that shift paths get hold repair.
# Functional slack holds it low, as sign-off does: from the port it cannot
# reach the partitions' scan enables within a core cycle, and in shift mode
# it has 40 ns.
set_case_analysis 0 [get_ports $env(SCAN_ENABLE)]
lassign [clock_slack clk] clk_wns clk_tns clk_ends
lassign [clock_slack axi_clk] axi_wns axi_tns axi_ends
set metrics [open $env(REPORTS_DIR)/3_3_detail_place.top.metrics w]
foreach {key value} [list \
    die_width_um [dict get $floorplan die_width_um] die_height_um [dict get $floorplan die_height_um] \
    die_area_um2 [dict get $floorplan die_area_um2] aspect [dict get $floorplan aspect] \
    channel_width_um [dict get $floorplan channel_width_um] cells $cells buffers $buffers flops $flops \
    cells_without_buffers [expr {$cells - $buffers}] cell_area_um2 $cell_area free_area_um2 $free_area \
    top_utilization [expr {$cell_area / $free_area}] east_register_distance_um $east_distance \
    scan_enable_port_fanout $scan_fanout \
    clk_wns_slow $clk_wns clk_tns_slow $clk_tns clk_endpoints $clk_ends \
    axi_clk_wns_slow $axi_wns axi_clk_tns_slow $axi_tns axi_clk_endpoints $axi_ends] {
    puts $metrics [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.4f $value]}]]
}
close $metrics

report_checks -path_delay max -corner slow -to [get_clocks clk] -group_path_count 50 -format end \
    > $env(REPORTS_DIR)/3_3_detail_place.clocks.rpt
report_checks -path_delay max -corner slow -to [get_clocks axi_clk] -group_path_count 20 -format end \
    >> $env(REPORTS_DIR)/3_3_detail_place.clocks.rpt
report_checks -path_delay max -corner slow -to [get_clocks clk] -format full_clock_expanded -fields {fanout cap slew} \
    >> $env(REPORTS_DIR)/3_3_detail_place.clocks.rpt
report_checks -path_delay max -corner slow -to [get_clocks axi_clk] -format full_clock_expanded -fields {fanout cap slew} \
    >> $env(REPORTS_DIR)/3_3_detail_place.clocks.rpt
