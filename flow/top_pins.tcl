# Top pins: tones in at the west end of the spine, tones out and errors in at the
# east end, the bus, clocks and resets in the north channel's mouth, test in the south

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_1_floorplan.odb slow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set floorplan {}
set channel [open $env(REPORTS_DIR)/floorplan.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $channel
set spine_y0 [dict get $floorplan spine_y0_um]
set spine_y1 [dict get $floorplan spine_y1_um]
set mouth [expr {([dict get $floorplan channel_x0_um] + [dict get $floorplan channel_x1_um]) / 2}]

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $matched]} { error "top_pins.tcl: no port matches $pattern" }
        lappend names {*}$matched
    }
    return $names
}

# Edge, centre along the edge, layers and ports, in order from south to north
# or from west to east
set track $env(TOP_PIN_TRACK)
set spine_centre [expr {($spine_y0 + $spine_y1) / 2}]
set edges [list \
    west $spine_centre {Metal3 Metal5} [ports_matching {tone_in_valid tone_in_sos tone_in_data*}] \
    east $spine_centre {Metal3 Metal5} [ports_matching {err_in_valid err_in_data* tone_out_valid tone_out_sos tone_out_data*}] \
    north $mouth {Metal2 Metal4} [ports_matching {s_axil_aw* s_axil_w* s_axil_b* clk rst_n axi_clk axi_rst_n s_axil_ar* s_axil_r*}] \
    south $mouth {Metal2 Metal4} [ports_matching {scan_in* test_mode scan_en scan_out*}] \
]

# Every port must have a place
set listed {}
foreach {edge centre layers names} $edges { lappend listed {*}$names }
foreach port [get_ports *] {
    if {[get_full_name $port] ni $listed} { error "top_pins.tcl: port [get_full_name $port] is on no edge" }
}

# West and east pins spread over the spine. North and south pins stand in
# pairs, one on each layer, on every track of the channel's mouth, which then
# holds all of them within its 40 um.
foreach {edge centre layers names} $edges {
    set count [llength $names]
    if {$edge in {west east}} {
        set span [expr {$spine_y1 - $spine_y0 - 2 * $env(TOP_PARTITION_HALO)}]
        set pitch [expr {floor($span / $count / $track) * $track}]
        set pitch [expr {min($pitch, 4 * $track)}]
        set slots $count
    } else {
        set pitch $track
        set slots [expr {($count + 1) / 2}]
    }
    if {$pitch < $track} { error "top_pins.tcl: $count pins on the $edge edge need [expr {$count * $track}] um" }
    set start [expr {$centre - ($slots - 1) * $pitch / 2}]
    set start [expr {round($start / $track) * $track}]
    set index 0
    foreach name $names {
        set slot [expr {$edge in {west east} ? $index : $index / 2}]
        set along [expr {$start + $slot * $pitch}]
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
            north { set location [list $along $die_y1] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $env(TOP_PIN_SIZE) -force_to_die_boundary
        incr index
    }
    puts [format "pins: %-5s %3d pins from %.2f to %.2f at a pitch of %.2f um" $edge $count $start \
        [expr {$start + ($slots - 1) * $pitch}] $pitch]
}

save_checkpoint 2_3_pins
