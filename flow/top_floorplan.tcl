# Top outline: four partitions around a horizontal spine, rows, channels

source [file join [file dirname [info script]] load.tcl]
load_netlist $env(NETLIST) slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# Cell area of the top's own logic, and the area that scan and repair will add
set cell_area 0.0
set flops 0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend partitions $inst
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match sg13g2_dfrbp* [$master getName]]} { incr flops }
}
set final_area [expr {($cell_area + $flops * $env(TOP_SCAN_AREA_PER_FLOP)) * (1.0 + $env(TOP_REPAIR_GROWTH))}]
set placeable [expr {$final_area / $env(TOP_UTILIZATION)}]

set placements {}
foreach {name orientation row column} $env(TOP_PARTITIONS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} { error "top_floorplan.tcl: no partition $name" }
    lappend placements $inst $orientation $row $column
}
if {[llength $partitions] != [llength $placements] / 4} {
    error "top_floorplan.tcl: the netlist has [llength $partitions] partitions, TOP_PARTITIONS places [expr {[llength $placements] / 4}]"
}
set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Outline. The spine spans the core, the channels carry wires only, and side
# columns beside the partitions are added only when the spine alone would make
# the die taller than the aspect limit.
set channel $env(TOP_CHANNEL_WIDTH)
set halo $env(TOP_PARTITION_HALO)
proc outline {side} {
    global part_width part_height channel halo placeable
    set width [expr {2 * $part_width + $channel + 2 * $side}]
    set spine [expr {($placeable - 4 * $side * $part_height) / $width + 2 * $halo}]
    list $width [expr {2 * $part_height + $spine}] $spine
}
lassign [outline 0] core_width core_height spine
set side 0.0
if {$core_height / $core_width > $env(TOP_ASPECT_MAX)} {
    set low 0.0
    set high $part_width
    for {set step 0} {$step < 60} {incr step} {
        set side [expr {($low + $high) / 2}]
        lassign [outline $side] core_width core_height spine
        if {$core_height / $core_width > $env(TOP_ASPECT_MAX)} { set low $side } else { set high $side }
    }
    set side $high
    lassign [outline $side] core_width core_height spine
}
if {$core_height / $core_width < $env(TOP_ASPECT_MIN)} {
    set spine [expr {$spine + $env(TOP_ASPECT_MIN) * $core_width - $core_height}]
}

# Snap to the site and row grid; the spine is whole rows
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
set side [expr {$side > 0 ? [snap_up $side $site_width] : 0.0}]
set spine [snap_up $spine $row_height]
set margin_x [snap_up $env(TOP_MARGIN) $site_width]
set margin_y [snap_up $env(TOP_MARGIN_Y) $row_height]
set channel [expr {floor($channel / $site_width + 1e-6) * $site_width}]
set part_columns [snap_up $part_width $site_width]
set part_rows [snap_up $part_height $row_height]
set core_width [expr {2 * $part_columns + $channel + 2 * $side}]
set die_width [expr {$core_width + 2 * $margin_x}]

# The die limit wins over the estimate: the spine loses whole rows until the
# die fits, and the layout check then judges the utilization that results
set estimated_spine $spine
while {$die_width * (2 * $part_rows + $spine + 2 * $margin_y) > $env(TOP_DIE_AREA_LIMIT) && $spine > $row_height} {
    set spine [expr {$spine - $row_height}]
}
if {$spine < $estimated_spine} {
    puts [format "floorplan: spine %.2f um for the die limit, where the estimate asked %.2f um" $spine $estimated_spine]
}
set core_height [expr {2 * $part_rows + $spine}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_area [expr {$die_width * $die_height}]

puts [format "floorplan: cells %.0f um2, %d flops, expected after scan and repair %.0f um2, placeable at %.0f%% %.0f um2" \
    $cell_area $flops $final_area [expr {100 * $env(TOP_UTILIZATION)}] $placeable]
puts [format "floorplan: partition %.2f x %.2f um, spine %.2f um, side columns %.2f um, channel %.2f um" \
    $part_width $part_height $spine $side $channel]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, aspect %.3f" \
    $die_width $die_height [expr {$die_area / 1e6}] [expr {$die_height / $die_width}]]
if {$die_area > $env(TOP_DIE_AREA_LIMIT)} {
    puts [format "floorplan: WARNING the die is %.3f mm2, over the limit of %.3f mm2" \
        [expr {$die_area / 1e6}] [expr {$env(TOP_DIE_AREA_LIMIT) / 1e6}]]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(TRACKS_TCL)

# Partitions: the lower row in R0 with pins up, the upper row mirrored with
# pins down, so that every pin edge faces the spine
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set spine_y0 [expr {$core_y0 + $part_rows}]
set spine_y1 [expr {$spine_y0 + $spine}]
set west_x [expr {$core_x0 + $side}]
set channel_x0 [expr {$west_x + $part_width}]
set east_x [expr {$west_x + $part_columns + $channel}]
set channel_x1 $east_x
foreach {inst orientation row column} $placements {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? $spine_y0 - $part_height : $spine_y1}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-8s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# The channels carry the north and south wires. Soft blockages keep the
# global placer out, while port buffers may still use their rows.
create_blockage -soft -region [list $channel_x0 $core_y0 $channel_x1 [expr {$spine_y0 - $halo}]]
create_blockage -soft -region [list $channel_x0 [expr {$spine_y1 + $halo}] $channel_x1 $core_y1]

set fp [open $env(REPORTS_DIR)/floorplan.txt w]
foreach {key value} [list \
    cell_area_um2 $cell_area flops $flops expected_area_um2 $final_area placeable_um2 $placeable \
    partition_width_um $part_width partition_height_um $part_height spine_height_um $spine \
    spine_y0_um $spine_y0 spine_y1_um $spine_y1 side_column_um $side channel_width_um $channel \
    channel_x0_um $channel_x0 channel_x1_um $channel_x1 core_width_um $core_width core_height_um $core_height \
    die_width_um $die_width die_height_um $die_height die_area_um2 $die_area \
    aspect [expr {$die_height / $die_width}]] {
    puts $fp [format "%s %.4f" $key $value]
}
close $fp

save_checkpoint 2_1_floorplan
