# Electrical and timing repair, then legal placement

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/3_2_scan_stitch.odb {slow typ fast}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $env(DONT_USE_CELLS)

# A buffer at every port, then slew, load and fanout, which also builds the
# scan enable and reset trees and spreads the tie cells
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"

# Hold padding into the macros' data and mask pins, which need about 1 ns at
# the slow corner, is placed now, so that the channels are sized with it.
if {$env(REPAIR_HOLD)} {
    repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN)
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Figures of the placed partition
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set metrics [open $env(REPORTS_DIR)/3_3_detail_place.metrics w]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.1f" $cell_area]
puts $metrics [format "macro_area_um2 %.1f" $macro_area]
puts $metrics [format "core_area_um2 %.1f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
puts $metrics [format "row_area_um2 %.1f" $row_area]
puts $metrics [format "utilization %.4f" [expr {$cell_area / $row_area}]]
puts $metrics [format "setup_wns_slow %.3f" [sta::worst_slack -corner slow -max]]
puts $metrics [format "setup_tns_slow %.3f" [sta::total_negative_slack -corner slow -max]]
puts $metrics [format "setup_wns_typ %.3f" [sta::worst_slack -corner typ -max]]
puts $metrics [format "hold_wns_slow %.3f" [sta::worst_slack -corner slow -min]]
puts $metrics [format "hold_wns_fast %.3f" [sta::worst_slack -corner fast -min]]
close $metrics

report_stage 3_3_detail_place
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
    >> $env(REPORTS_DIR)/3_3_detail_place.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded \
    >> $env(REPORTS_DIR)/3_3_detail_place.rpt
save_checkpoint 3_3_detail_place 1
