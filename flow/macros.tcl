# Macro column against the west edge, pins facing the logic

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_1_floorplan.odb slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height 3.78
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $env(MACRO_NAME)} { lappend macros $inst }
}
if {[llength $macros] != 5} {
    error "macros.tcl: expected 5 instances of $env(MACRO_NAME), found [llength $macros]"
}

proc find_macro {macros pattern} {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*$pattern*"]
    if {[llength $found] != 1} { error "macros.tcl: '$pattern' names [llength $found] macros: $found" }
    return [lindex $found 0]
}

# Snap a height up to the next row boundary of the core
proc next_row {y} {
    global core_y row_height
    expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}
}

set routing_gaps {}

# Walk up the column. A channel holds CHANNEL_ROWS whole rows between the
# pin halos of the macros on either side of it.
set y $core_y
set placed {}
foreach {item orientation} $env(MACRO_COLUMN) {
    switch $item {
        channel {
            set first_row [next_row [expr {$y + $env(MACRO_PIN_HALO)}]]
            set routing_y [expr {$first_row + $env(CHANNEL_ROWS) / 2 * $row_height}]
            lappend routing_gaps [list $routing_y [expr {$routing_y + $env(CHANNEL_ROUTING_ROWS) * $row_height}]]
            set y [expr {$first_row + ($env(CHANNEL_ROWS) + $env(CHANNEL_ROUTING_ROWS)) * $row_height + $env(MACRO_PIN_HALO)}]
        }
        gap {
            set y [expr {$y + $env(MACRO_GAP)}]
        }
        default {
            set name [find_macro $macros $item]
            set y [expr {round($y * 200) / 200.0}]
            place_macro -macro_name $name -location [list $core_x $y] -orientation $orientation
            lappend placed $name
            set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
            puts [format "macros: %-24s %s at (%.3f, %.3f)" $name $orientation $core_x $y]
            set y [expr {$y + $height}]
        }
    }
}
if {[llength [lsort -unique $placed]] != 5} { error "macros.tcl: the column places [llength [lsort -unique $placed]] of 5 macros" }
foreach inst $macros { $inst setPlacementStatus FIRM }

# No rows under the macros and their halos; the pin halo keeps cells off the pin edge
cut_rows -halo_width_x $env(MACRO_SIDE_HALO) -halo_width_y $env(MACRO_PIN_HALO)

# The middle rows of each channel hold no cells: their rows start east of the
# macro's side halo. Every wire between the macros and the logic leaves by the
# channel's east mouth on Metal3 and Metal5, and with rows all across the
# channel the cells' own wires filled the mouth.
set macro_east [expr {$core_x + [[[$block findInst [lindex $placed 0]] getMaster] getWidth] / double($dbu)}]
set row_start [expr {round(($macro_east + $env(MACRO_SIDE_HALO)) * $dbu)}]
foreach gap $routing_gaps {
    lassign $gap y0 y1
    set trimmed 0
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        if {$y < round($y0 * $dbu) || $y >= round($y1 * $dbu) || $x >= $row_start} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set skip [expr {int(ceil(double($row_start - $x) / $step))}]
        set name [$row getName]
        set orient [$row getOrient]
        set count [expr {[$row getSiteCount] - $skip}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site [expr {$x + $skip * $step}] $y $orient HORIZONTAL $count $step
        incr trimmed
    }
    puts [format "macros: %d routing rows from y = %.2f to %.2f um start at x = %.2f um" \
        $trimmed $y0 $y1 [expr {$row_start / double($dbu)}]]
}

save_checkpoint 2_2_macros
