# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_5_scan_swap.odb slow

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $env(DONT_USE_CELLS)

# Macro channels closed to the placer
# Every net between a channel and the logic leaves by the channel's east
# mouth on Metal3 and Metal5. Left open, the channel's rows fill with logic
# of every kind and its wires crowd the mouth, so the placer sees the
# channels blocked. The read registers are put there below, and the tie
# cells and hold padding of the macro pins land there when they are made.
set block [ord::get_db_block]
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $env(MACRO_NAME)} { lappend column [$inst getBBox] }
}
set column [lsort -integer -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
set channel_blockages {}
foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set channel_east [expr {[$lower xMax] + round($env(MACRO_SIDE_HALO) * [$block getDefUnits])}]
    if {[$upper yMin] - [$lower yMax] < 10 * [$block getDefUnits]} continue
    lappend channel_blockages [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] $channel_east [$upper yMin]]
}
puts "global_place: [llength $channel_blockages] macro channels closed to the placer"

# The nets of the macros' data outputs are left alone while the placer
# repairs slew and load, since a buffer there would hide the read register
# that is put against its pin below.
set output_nets {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend output_nets $net
    }
}

# The top's channels between partitions carry wires only. Their soft
# blockages still let the placer pull port logic into them (the AXI slave
# toward its pins at the north edge), which crowded the north channel's mouth
# beyond its tracks, so they are closed as well for this step. Port and
# repair buffers go there later.
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Constant nets too, since detailed placement gives them shared tie cells
set tie_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $env(TIE_CELLS)} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL" || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend tie_nets $net
    }
}

global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) -random_seed $env(PLACE_SEED) \
    -pad_left $env(CELL_PAD_IN_SITES) -pad_right $env(CELL_PAD_IN_SITES)

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# Macro read-data registers at the pins
# Timing-driven placement pulls some read registers toward their loads, up to
# 400 um from the pin. After the macro's access time of about 6.8 ns at the
# slow corner the read then misses setup on that wire, so every register that
# a data output drives directly is put back against its pin, just outside the
# pin halo, and detailed placement legalizes it there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
        lassign [$pin getAvgXY] found x y
        if {$y - [$box yMin] > [$box yMax] - $y} {
            set y [expr {[$box yMax] + 2 * $row_height}]
        } else {
            set y [expr {[$box yMin] - 3 * $row_height}]
        }
        foreach sink [$net getITerms] {
            set register [$sink getInst]
            if {$register eq $macro || [[$sink getMTerm] getName] ne "D"} continue
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "global_place: $moved macro read registers moved to their pins"
foreach net [concat $output_nets $tie_nets] {
    $net setDoNotTouch 0
}

estimate_parasitics -placement
report_stage 3_1_global_place
save_checkpoint 3_1_global_place
