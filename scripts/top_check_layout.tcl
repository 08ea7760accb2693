# Holds a placed or routed top to its floorplan, scan and timing targets, in one mode

source [file join [file dirname [info script]] .. flow top_common.tcl]

set mode $env(CHECK_MODE)
set odb $env(CHECK_ODB)
set failures {}
proc fail {item text} {
    lappend ::failures [list $item $text]
    puts "check-layout-top: FAIL $item: $text"
}
proc figure {name value} {
    puts [format "check-layout-top: %-34s %s" $name $value]
}

# Rows of signoff/pending: NAME:CHECK[:ITEM] for sign-off's checks, and the
# name of this check followed by the items that it excuses
set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    while {[gets $stream line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pending [list [lindex $line 0] [string range $line [string length [lindex $line 0]] end]]
    }
    close $stream
}
proc excused {key} {
    lassign [split $key :] name check item
    foreach row $::pending {
        lassign $row pattern reason
        if {[string match $pattern $key] || [string match $pattern $name:$check]} { return 1 }
        if {$pattern eq "check-layout-top" && [lsearch -exact $reason $item] >= 0} { return 1 }
    }
    return 0
}

# Layout and the SDC of the mode, as sign-off reads it. Every query of the
# SDC that finds nothing is recorded.
read_corners {slow fast}
read_db $odb
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [original_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args && "-of_objects" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc constraints/xtc_top.$mode.sdc
set ::clock_tree_built [clock_tree_present]
if {$::clock_tree_built} {
    read_sdc constraints/xtc_top.$mode.sdc
    set_propagated_clock [all_clocks]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename original_$command $command
}
foreach query [lsort -unique $unmatched] { fail unmatched "the SDC's $query matches nothing" }

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    if {![file exists $env(CHECK_SPEF)]} { fail parasitics "no $env(CHECK_SPEF) for the routed layout" }
    read_spef $env(CHECK_SPEF)
} else {
    source $env(SET_RC_TCL)
    estimate_parasitics -placement
}
figure layout "[file tail $odb], mode $mode, [expr {$routed ? "routed" : "placed"}]"

# Constraints
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
# Inputs that the logic leaves unread (the byte offsets of the bus addresses)
# count as endpoints here, though no path starts at them.
set gaps {}
foreach line [split [string trim $text] "\n"] {
    if {[regexp {^\[(INFO|WARNING)|^\s*$|^Warning: There are} $line]} continue
    set port [$block findBTerm [string trim $line]]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
        figure "unread input" [string trim $line]
        continue
    }
    # An endpoint that only an asynchronous input reaches is timed by the
    # set_max_delay on that input alone, which check_setup does not count
    set pins [get_pins -quiet [string trim $line]]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
        figure "bounded by set_max_delay" [string trim $line]
        continue
    }
    lappend gaps [string trim $line]
}
if {[llength $gaps]} {
    fail unconstrained "[llength $gaps] endpoints: [join [lrange $gaps 0 9] {, }]"
}

# Slack at the slow corner for setup, and at both for hold
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {kind side corner} {setup max slow hold min slow hold min fast} {
    set worst [sta::worst_slack -corner $corner -$side]
    set total [sta::total_negative_slack -corner $corner -$side]
    figure "${kind}_${mode}_${corner} WNS, TNS" [format "%.3f ns, %.3f ns" $worst $total]
    if {$worst < 0 && ![excused "xtc_top:slack:$kind/$mode/[dict get $corner_names $corner]"]} {
        fail slack [format "%s slack %.3f ns in %s at the %s corner" $kind $worst $mode $corner]
    }
}

if {$mode ne "func"} {
    if {[llength $failures]} { error "check-layout-top: [llength $failures] failures in $mode mode" }
    exit
}

# Outline
set floorplan [read_floorplan]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_height / $die_width}]
figure "die" [format "%.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}] $aspect]
if {$aspect < $env(TOP_ASPECT_MIN) || $aspect > $env(TOP_ASPECT_MAX)} {
    fail aspect [format "aspect %.3f outside %s to %s" $aspect $env(TOP_ASPECT_MIN) $env(TOP_ASPECT_MAX)]
}
if {$die_width * $die_height > $env(TOP_DIE_AREA_LIMIT)} {
    set over [format "%.3f mm2 over %.3f mm2" [expr {$die_width * $die_height / 1e6}] \
        [expr {$env(TOP_DIE_AREA_LIMIT) / 1e6}]]
    if {[excused check-layout-top::die_area]} {
        puts "check-layout-top: OPEN die_area: $over, listed in signoff/pending"
    } else {
        fail die_area $over
    }
}

# Utilization of the core less partitions and channels, held at the final layout
set figures [top_cell_figures]
set utilization [dict get $figures top_utilization]
figure "top utilization" [format "%.1f%% of %.0f um2 (%d cells, %d diodes)" [expr {100 * $utilization}] \
    [dict get $figures free_area_um2] [dict get $figures cells] [dict get $figures diodes]]
set highest $env(TOP_UTILIZATION_TARGET)
set placed_highest $env(TOP_PLACED_UTILIZATION_MAX)
if {$routed} {
    if {$utilization > $highest + 1e-9 && ![excused check-layout-top::utilization]} {
        fail utilization [format "%.2f%% routed, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $highest}]]
    }

    # The placed design, from the metrics of its stage
    set placed_metrics [file join $env(REPORTS_DIR) 3_3_detail_place.top.metrics]
    if {![file isfile $placed_metrics]} {
        fail utilization "no metrics of the placed design ($placed_metrics)"
    } else {
        set channel [open $placed_metrics]
        set placed {}
        foreach line [split [read $channel] "\n"] {
            if {[llength $line] == 2} { dict set placed {*}$line }
        }
        close $channel
        set placed_utilization [dict get $placed top_utilization]
        figure "placed top utilization" [format "%.2f%%" [expr {100 * $placed_utilization}]]
        if {$placed_utilization > $placed_highest + 1e-9 && ![excused check-layout-top::utilization]} {
            fail utilization [format "%.2f%% placed, over %.1f%%" [expr {100 * $placed_utilization}] \
                [expr {100 * $placed_highest}]]
        }
    }
} elseif {$utilization > $placed_highest + 1e-9 && ![excused check-layout-top::utilization]} {
    fail utilization [format "%.2f%% placed, over %.1f%%" [expr {100 * $utilization}] [expr {100 * $placed_highest}]]
}

# Partitions: legal, in their orientation and row, and the channels between them
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set partitions [$inst getName] $inst }
}
set boxes {}
foreach {name orientation row column} $env(TOP_PARTITIONS) {
    if {![dict exists $partitions $name]} { fail macros "no partition $name"; continue }
    set inst [dict get $partitions $name]
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne $orientation} { fail orientation "$name is [$inst getOrient], not $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail macros "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail macros "$name lies outside the die"
    }
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { fail macros "$name is off the manufacturing grid" }
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set spine_y [expr {([dict get $floorplan spine_y0_um] + [dict get $floorplan spine_y1_um]) / 2}]
    if {($row eq "south") != ($centre_y < $spine_y)} { fail orientation "$name is not in the $row row" }
    figure "partition $name" [format "%s at (%.2f, %.2f)" [$inst getOrient] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}
set names [dict keys $boxes]
foreach a $names {
    foreach b $names {
        if {$a >= $b} continue
        lassign [dict get $boxes $a] ax0 ay0 ax1 ay1
        lassign [dict get $boxes $b] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} { fail macros "$a overlaps $b" }
        if {$ay0 == $by0} {
            set gap [expr {(max($ax0, $bx0) - min($ax1, $bx1)) / double($dbu)}]
            figure "channel $a $b" [format "%.2f um" $gap]
            if {$gap > $env(TOP_CHANNEL_WIDTH) || $gap <= 0} { fail channel_width [format "%.2f um between %s and %s" $gap $a $b] }
        }
    }
}
if {[catch {check_placement -verbose} message]} { fail placement $message }

# Pins by side
set sides {west {tone_in_*} east {err_in_* tone_out_*} north {s_axil_* clk axi_clk rst_n axi_rst_n} \
    south {scan_in* scan_out* scan_en test_mode}}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set side $edge } }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$side eq "" || $bpin eq ""} { fail pins "$name has no side or no pin"; continue }
    set box [$bpin getBBox]
    set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
        [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$found ne $side} { fail pins "$name is on the $found side, not $side" }
    incr counted
}
figure "pins on their sides" $counted

# Supplies of every instance
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} { fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
figure "unconnected supply pins" $unconnected

# Scan chains from scan_in[k] to scan_out[k], each on one clock
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set input [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
            if {$input ne "NULL"} { set next [$input getNet] }
        }
        set net $next
    }
    return ""
}
# Scan inputs and scan outputs that a net reaches through buffers and
# inverters, with the number of inversions on the way
proc next_links {net} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net inversions
        if {$net eq "NULL" || $net in $seen} continue
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(SCAN_OUT)\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $inversions]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}
foreach {clock first count} $env(TOP_SCAN_CLOCKS) {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set port [$block findBTerm "$env(SCAN_IN)\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail chains "scan_in\[$chain\] drives nothing"; continue }
        set net [$port getNet]
        set length 0
        set clocks {}
        set end ""
        while {$length <= 100000} {
            set links [next_links $net]
            set flops [lsearch -all -inline -index 0 $links flop]
            set ports [lsearch -all -inline -index 0 $links port]
            if {[llength $flops] + [llength $ports] != 1} {
                set seen [lmap link $links { expr {[lindex $link 0] eq "flop" ? [[lindex $link 1] getName] : [lindex $link 1]} }]
                fail chains "chain $chain splits or stops after $length flops, at [$net getName]: [join $seen {, }]"
                break
            }
            if {[lindex $links 0 2] % 2} { fail chains "chain $chain inverts after $length flops" }
            if {[llength $ports]} { set end [lindex $ports 0 1]; break }
            set inst [lindex $flops 0 1]
            dict set clocks [clock_source $inst] 1
            incr length
            set net [[$inst findITerm Q] getNet]
        }
        figure "chain $chain" "$length flops on [join [dict keys $clocks] {, }] to $end"
        if {$end ne "" && $end ne "$env(SCAN_OUT)\[$chain\]"} { fail chains "chain $chain ends at $end" }
        if {[dict keys $clocks] ne [list $clock]} { fail chains "chain $chain is on [dict keys $clocks], not $clock alone" }
    }
}

# Routing layers, and once routed every net wired and no router violation
figure "routing layers" "$env(MIN_ROUTING_LAYER) to $env(MAX_ROUTING_LAYER)"
if {$env(MAX_ROUTING_LAYER) ne $env(TOP_MAX_ROUTING_LAYER)} { fail layers "the flow routes up to $env(MAX_ROUTING_LAYER)" }
if {$routed} {
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $env(TOP_MAX_ROUTING_LAYER)] getRoutingLevel]
    set unrouted 0
    set high 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} { fail unrouted "[$net getName] has no wire" }
        }
    }
    figure "unrouted nets" $unrouted
    set markers $env(REPORTS_DIR)/check_layout_drc.rpt
    file delete -force $markers
    drt::check_drc -output_file $markers
    set violations 0
    if {[file exists $markers]} {
        set stream [open $markers]
        while {[gets $stream line] >= 0} {
            if {[string match "violation type:*" $line]} { incr violations }
        }
        close $stream
    }
    figure "router violations" $violations
    if {$violations && ![excused "xtc_top:routing:router"]} {
        fail routing "$violations router violations, see $markers"
    }
}

if {[llength $failures]} { error "check-layout-top: [llength $failures] failures" }
puts "check-layout-top: $mode mode passed"
