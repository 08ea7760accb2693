# Signal pins on the north edge, in the order of the data flow from west to east

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_2_macros.odb slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# Ports by group, from west to east; a bus runs from its lowest bit
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "pins.tcl: no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}
set groups [list \
    control [ports_matching {rst_n scan_en scan_in* mu* clear_start clear_busy}] \
    tone [ports_matching {tone_start tone_group* tone_position* tone_tag* tone_vector tone_capture tone_superseded \
        tone_data*}] \
    clock [ports_matching {clk}] \
    error [ports_matching {err_valid sync_start err_group* err_data*}] \
    register [ports_matching {reg_req reg_write reg_addr* reg_wstrb* reg_wdata* reg_ack reg_error reg_rdata*}] \
    result [ports_matching {res_valid res_victim* res_tag* res_data* scan_out*}] \
]

# Every signal port must have a place
set listed {}
foreach {group names} $groups { lappend listed {*}$names }
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $listed} { error "pins.tcl: port $name is in no group" }
}

# Even pitch on the track grid, with a gap of a few pitches between groups
set track 0.48
set group_gap 4
set count [llength $listed]
set slots [expr {$count + $group_gap * ([llength $groups] / 2 - 1)}]
set span [expr {$die_x1 - $die_x0 - 2 * $env(PIN_EDGE_MARGIN)}]
set pitch [expr {floor($span / ($slots - 1) / $track) * $track}]
if {$pitch < 2 * $track} { error "pins.tcl: $count pins need [expr {$slots * 2 * $track}] um of edge" }
set x [expr {$die_x0 + ($die_x1 - $die_x0 - ($slots - 1) * $pitch) / 2}]
set x [expr {floor($x / $track) * $track + $track / 2}]

# Pins alternate between Metal2 and Metal4, which doubles the room for the top's wires
set index 0
foreach {group names} $groups {
    foreach name $names {
        set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
        place_pin -pin_name $name -layer $layer -location [list $x $die_y1] \
            -pin_size $env(PIN_SIZE) -force_to_die_boundary
        set x [expr {$x + $pitch}]
        incr index
    }
    puts [format "pins: %-8s %3d pins, ending at x = %.2f" $group [llength $names] [expr {$x - $pitch}]]
    set x [expr {$x + $group_gap * $pitch}]
}
puts [format "pins: %d pins at a pitch of %.2f um" $count $pitch]

save_checkpoint 2_3_pins
