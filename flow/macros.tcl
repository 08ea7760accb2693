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

# Walk up the column. A channel holds CHANNEL_ROWS whole rows between the
# pin halos of the macros on either side of it.
set y $core_y
set placed {}
foreach {item orientation} $env(MACRO_COLUMN) {
    switch $item {
        channel {
            set y [expr {[next_row [expr {$y + $env(MACRO_PIN_HALO)}]] + $env(CHANNEL_ROWS) * $row_height + $env(MACRO_PIN_HALO)}]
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

save_checkpoint 2_2_macros
