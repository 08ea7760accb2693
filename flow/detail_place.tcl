# Electrical and timing repair, then legal placement

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/3_2_scan_stitch.odb {slow typ fast}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $env(DONT_USE_CELLS)

# Tie cells shared by up to eight pins
# Left to the repair, every SRAM test pin got a tie cell of its own and the
# unused flop resets a buffer tree that reached into both channels. Each
# constant now goes to groups of eight loads that stand together, and the
# new nets are marked untouched, so that no later repair splits them again.
proc tie_groups {points size} {
    if {[llength $points] <= $size} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $index $points]
    set split [expr {(([llength $points] + $size - 1) / $size + 1) / 2 * $size}]
    concat [tie_groups [lrange $points 0 $split-1] $size] [tie_groups [lrange $points $split end] $size]
}

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $env(TIE_CELLS)} continue
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend tie_nets [$pin getNet] }
    }
}
set ties 0
set tie_loads 0
set old_ties 0
foreach net $tie_nets {
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver $pin } else { lappend loads $pin }
    }
    set master [[$driver getInst] getMaster]
    set output [[$driver getMTerm] getName]
    set sets {}
    foreach pin $loads {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$pin getAvgXY] found x y
            dict lappend sets [$inst getName] [list $x $y $pin]
        } else {
            set box [$inst getBBox]
            dict lappend sets logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
        }
    }
    dict for {owner points} $sets {
        if {$owner ne "logic"} { set box [[$block findInst $owner] getBBox] }
        foreach group [tie_groups $points 8] {
            set xs [lmap point $group { lindex $point 0 }]
            set ys [lmap point $group { lindex $point 1 }]
            set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 - [$master getWidth] / 2)}]
            set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
            if {$owner ne "logic"} {
                if {$y - [$box yMin] > [$box yMax] - $y} {
                    set y [expr {[$box yMax] + 3 * $row_height}]
                } else {
                    set y [expr {[$box yMin] - 4 * $row_height}]
                }
            }
            set tie [odb::dbInst_create $block $master "tie_shared_$ties"]
            set tie_net [odb::dbNet_create $block "tie_shared_net_$ties"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            [$tie findITerm $output] connect $tie_net
            foreach point $group {
                set pin [lindex $point 2]
                $pin disconnect
                $pin connect $tie_net
                incr tie_loads
            }
            $tie_net setDoNotTouch 1
            incr ties
        }
    }
    set old [$driver getInst]
    odb::dbInst_destroy $old
    odb::dbNet_destroy $net
    incr old_ties
}
puts "detail_place: $tie_loads tie loads of $old_ties constant nets on $ties shared tie cells"

# Spare gates keep their place in the base layers from here on. Spare flops
# stay free, so that the tree builder can take them as sinks.
set spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 1
    incr spares
}
puts "detail_place: $spares spare gates set dont_touch"

# A buffer at every port, then slew, load and fanout, which also builds the
# scan enable and reset trees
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
