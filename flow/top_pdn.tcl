# Top power grid: Metal1 rails, TopMetal1 straps over the spine and channels,
# TopMetal2 straps over the whole die that also feed the partitions

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_3_pins.odb slow

set floorplan {}
set channel [open $env(REPORTS_DIR)/floorplan.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $channel

# Supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs at half a pitch apart, offset so that one pair stands in
# the channels, whose rows no other strap reaches
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set mouth [expr {([dict get $floorplan channel_x0_um] + [dict get $floorplan channel_x1_um]) / 2}]
set tm1_width $env(TOP_PDN_TM1_WIDTH)
set tm1_pitch $env(TOP_PDN_TM1_PITCH)
set tm1_offset [expr {fmod($mouth - $tm1_pitch / 4 - $tm1_width / 2 - $core_x0, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset / 0.01) * 0.01}]
puts [format "pdn: TopMetal1 %.2f um wide at a pitch of %.2f um from %.2f um" $tm1_width $tm1_pitch $tm1_offset]

# Core grid. TopMetal2 straps are wider than 5 um, so VDD and VSS stand half a
# pitch apart, which keeps every TopMetal2 gap far above the 5 um that the
# kit asks for beside a wide line.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $env(TOP_PDN_TM2_WIDTH) -pitch $env(TOP_PDN_TM2_PITCH) \
    -offset $env(TOP_PDN_TM2_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions bring their supply pins up on TopMetal1, so the TopMetal2 straps
# that cross them only need vias
define_pdn_grid -name partitions -macro -cells xtc_part -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

# Rows in the channels are kept only at the die edge, for the port buffers.
# Elsewhere in a channel the rails and the via stacks from Metal1 up to the
# TopMetal1 pair would take about a third of the vertical tracks, and the
# north channel needs nearly all of them for its 126 nets. The TopMetal1 pair
# stays, since it joins the TopMetal2 straps of the two halves.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edge_rows [expr {$env(TOP_CHANNEL_MOUTH_ROWS) * $row_height}]
set core [$block getCoreArea]
set channel_x0 [expr {round([dict get $floorplan channel_x0_um] * $dbu)}]
set channel_x1 [expr {round([dict get $floorplan channel_x1_um] * $dbu)}]
set bands [list [list [expr {[$core yMin] + $edge_rows}] [expr {round([dict get $floorplan spine_y0_um] * $dbu)}]] \
    [list [expr {round([dict get $floorplan spine_y1_um] * $dbu)}] [expr {[$core yMax] - $edge_rows}]]]
proc in_channel_band {box} {
    global channel_x0 channel_x1 bands
    if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1} { return 0 }
    foreach band $bands {
        lassign $band y0 y1
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1} { return 1 }
    }
    return 0
}
set removed_shapes 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![in_channel_band $box]} continue
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                if {[[$via getTopLayer] getName] eq "TopMetal2"} continue
            } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                continue
            }
            odb::dbSBox_destroy $box
            incr removed_shapes
        }
    }
}
set removed_rows 0
foreach row [$block getRows] {
    if {[in_channel_band [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
puts "pdn: $removed_rows channel rows and $removed_shapes rail and via shapes removed, $env(TOP_CHANNEL_MOUTH_ROWS) rows kept at each die edge"

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn 1
