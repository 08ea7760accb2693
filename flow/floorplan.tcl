# Partition outline, rows and tracks

source [file join [file dirname [info script]] load.tcl]
load_netlist $env(NETLIST) slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Cell area of the netlist, and the area that scan, repair and hold padding will add
set cell_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} { incr flops }
}
set scan_area [expr {$flops * $env(SCAN_AREA_PER_FLOP)}]
set hold_area [expr {[llength $macros] * $env(HOLD_AREA_PER_MACRO)}]
set final_area [expr {($cell_area + $scan_area) * (1.0 + $env(REPAIR_GROWTH)) + $hold_area}]

# Macro column from the south edge up, with a channel of rows between facing pin edges
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set margin $env(CORE_MARGIN)
set pin_halo $env(MACRO_PIN_HALO)
set side_halo $env(MACRO_SIDE_HALO)
set channel [expr {($env(CHANNEL_ROWS) + $env(CHANNEL_ROUTING_ROWS)) * $row_height + 2 * $pin_halo}]
set column_height $pin_halo
set channel_rows_height 0.0
foreach {item orientation} $env(MACRO_COLUMN) {
    switch $item {
        channel {
            # One more row, as the channel's rows snap to the row grid
            set column_height [expr {$column_height + $channel + $row_height}]
            set channel_rows_height [expr {$channel_rows_height + $env(CHANNEL_ROWS) * $row_height}]
        }
        gap { set column_height [expr {$column_height + $env(MACRO_GAP)}] }
        default { set column_height [expr {$column_height + $macro_height}] }
    }
}
set keepout [expr {($macro_width + $side_halo) * ($column_height - $channel_rows_height)}]

# Outline for the utilization target at the chosen aspect ratio
set placeable [expr {$final_area / $env(CORE_UTILIZATION)}]
set core_height [expr {sqrt(($placeable + $keepout) / $env(CORE_ASPECT_RATIO))}]
set core_height [expr {max($core_height, $column_height + $env(MIN_BAND_HEIGHT))}]
set core_width [expr {($placeable + $keepout) / $core_height}]
set core_width [expr {max($core_width, $macro_width + $side_halo + $env(MIN_EAST_WIDTH))}]

# Margins of a row or more, except on the east edge, where no wire runs. The
# rails stop one site short of it, or they would become pins.
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set east_x [expr {ceil($env(CORE_MARGIN_EAST) / $site_width) * $site_width}]
if {[env_or DIE_WIDTH ""] ne ""} {
    set core_width [expr {$env(DIE_WIDTH) - $margin_x - $east_x}]
    set core_height [expr {$env(DIE_HEIGHT) - 2 * $margin_y}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + $margin_x + $east_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, %d flops, expected after scan, repair and hold %.0f um2" \
    $cell_area $flops $final_area]
puts [format "floorplan: core %.2f x %.2f um, macro column %.2f um high, band %.2f um, east column %.2f um" \
    $core_width $core_height $column_height [expr {$core_height - $column_height}] \
    [expr {$core_width - $macro_width - $side_halo}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cell grid of the kit, where the router is fastest
source $env(TRACKS_TCL)

set fp [open $env(REPORTS_DIR)/floorplan.txt w]
puts $fp [format "cell_area_um2 %.1f\nflops %d\nexpected_area_um2 %.1f\ncore_width_um %.2f\ncore_height_um %.2f\ndie_width_um %.2f\ndie_height_um %.2f\ncolumn_height_um %.2f" \
    $cell_area $flops $final_area $core_width $core_height $die_width $die_height $column_height]
close $fp

save_checkpoint 2_1_floorplan
