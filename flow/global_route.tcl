# Global route on Metal2 to Metal5, repair on its wires, antenna repair

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/4_1_cts.odb {slow typ fast}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Nets whose guides cross the east mouth of a channel, by horizontal layer
proc mouth_crossings {guides channel layers} {
    lassign $channel x0 y0 x1 y1
    set count {}
    foreach layer $layers { dict set count $layer 0 }
    set stream [open $guides]
    set seen {}
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 1 && $words ni {( )}} {
            set seen {}
        } elseif {[llength $words] == 5} {
            lassign $words gx0 gy0 gx1 gy1 layer
            if {$layer ni $layers || $layer in $seen} continue
            if {$gx0 < $x1 && $gx1 > $x1 && $gy0 < $y1 && $gy1 > $y0} {
                dict incr count $layer
                lappend seen $layer
            }
        }
    }
    close $stream
    return $count
}

proc report_channels {block guides path} {
    set dbu [$block getDefUnits]
    set tech [[ord::get_db] getTech]
    set out [open $path w]
    set index 1
    foreach channel [lreverse [macro_channels $block]] {
        lassign $channel x0 y0 x1 y1
        set height [expr {($y1 - $y0) / double($dbu)}]
        puts $out [format "channel %d: y %.2f to %.2f um, mouth at x = %.2f um" $index \
            [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x1 / double($dbu)}]]
        dict for {layer nets} [mouth_crossings $guides $channel {Metal3 Metal5}] {
            set pitch [expr {[[$tech findLayer $layer] getPitchY] / double($dbu)}]
            set tracks [expr {int($height / $pitch)}]
            puts $out [format "  %-7s %4d nets on %4d tracks (%.0f%%)" $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
        }
        incr index
    }
    close $out
}

# Edges that the congestion report lists
proc reserve_count {path} {
    set count 0
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $stream
    return $count
}

# A diode beside every SRAM input
# A net into an SRAM pin gathers its antenna ratio on the long channel wires
# to the logic, and the final routes differ from the global ones that the
# antenna repair below reads: one address net ended at 200.2 against the
# limit of 200 in sign-off's check. Each net that drives an SRAM input gets a
# diode against the pin, in the channel's rows, before anything is routed.
set diode_master [[ord::get_db] findMaster $env(ANTENNA_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set diodes 0
set protected {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $env(MACRO_NAME)} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$pin getMTerm] getSigType] eq "CLOCK" || [$net getName] in $protected} continue
        # Tie cells stand against the pins they hold, so their nets are short
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $env(TIE_CELLS)} { set tied 1 }
        }
        if {$tied} continue
        lappend protected [$net getName]
        lassign [$pin getAvgXY] found x y
        if {$y - [$box yMin] > [$box yMax] - $y} {
            set y [expr {[$box yMax] + 2 * $row_height}]
        } else {
            set y [expr {[$box yMin] - 3 * $row_height}]
        }
        set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
}
global_connect
detailed_placement
puts "global_route: $diodes diodes at the SRAM inputs"

# Without -allow_congestion the router stops on any edge that lacks tracks.
# The congestion report also lists the edges that only eat into the reserve
# of the layer adjustments.
set congestion $env(REPORTS_DIR)/5_1_grt_congestion.rpt
global_route -congestion_report_file $congestion
puts "global_route: [reserve_count $congestion] gcell edges into the reserve before repair"

# Repair on the global routes, with the hold margin that the SRAM inputs need.
# Extraction after detailed routing read setup 0.14 ns worse than these
# estimates, so setup is repaired to a margin here.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $env(GRT_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Diodes where the router's bridges can't cure a net
repair_antennas $env(ANTENNA_CELL) -ratio_margin $env(ANTENNA_MARGIN)
global_connect

# The incremental routes crowd the channel mouths, so all nets are routed again
global_route -congestion_report_file $congestion
write_guides $env(REPORTS_DIR)/5_1_grt.guide
report_channels $block $env(REPORTS_DIR)/5_1_grt.guide $env(REPORTS_DIR)/5_1_grt_channels.txt
set reserve [reserve_count $congestion]
puts "global_route: $reserve gcell edges into the reserve after repair"
check_antennas -report_file $env(REPORTS_DIR)/5_1_grt_antenna.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
write_metrics 5_1_grt
set metrics [open $env(REPORTS_DIR)/5_1_grt.metrics a]
puts $metrics "reserve_edges $reserve"
close $metrics
report_wire_length -global_route -summary
save_checkpoint 5_1_grt
