# Holds a placed or routed partition to its floorplan, scan and routing targets

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check_layout: FAIL $message"
}
proc pass {message} { puts "check_layout: ok   $message" }

foreach name {CHECK_ODB CHECK_METRICS SDC_FILE} {
    if {![info exists env($name)] || ![file isfile $env($name)]} { error "check_layout: $name is unset or names no file" }
}
source [file join [file dirname [info script]] .. flow load.tcl]

# Constraints that match nothing are caught as the SDC is read
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND [lindex $args end]" }
        return $found
    }]
}
load_checkpoint $env(CHECK_ODB) slow
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
if {[llength $unmatched]} {
    fail "[llength $unmatched] constraint object(s) match nothing: [lrange [lsort -unique $unmatched] 0 9]"
} else {
    pass "every object that the SDC names exists"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
puts "check_layout: [file tail $env(CHECK_ODB)], [expr {$routed ? "routed" : "placed"}]"

# Figures written by the stage
set metrics {}
set channel [open $env(CHECK_METRICS)]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set metrics {*}$line }
}
close $channel

# Utilization over the rows, which leave out the macros, their halos and the
# routing rows. The routed layout must not go above the target, and the placed
# design must leave room for what the flow adds later.
proc check_utilization {stage utilization lowest highest} {
    set band [expr {$lowest > 0.0 ? [format "%.1f%% to %.1f%%" $lowest $highest] : [format "at most %.1f%%" $highest]}]
    if {$utilization > $highest + 1e-9 || $utilization < $lowest - 1e-9} {
        fail [format "utilization %.2f%% %s, not %s" $utilization $stage $band]
    } else {
        pass [format "utilization %.2f%% %s, %s" $utilization $stage $band]
    }
}
set target [expr {100.0 * $env(CORE_UTILIZATION)}]
set placed_highest [expr {100.0 * $env(PLACED_UTILIZATION_MAX)}]
if {$routed} {
    check_utilization "routed" [expr {100.0 * [dict get $metrics utilization]}] 0.0 $target
    if {![info exists env(CHECK_PLACED_METRICS)] || ![file isfile $env(CHECK_PLACED_METRICS)]} {
        fail "no metrics of the placed design to judge its utilization"
    } else {
        set placed {}
        set channel [open $env(CHECK_PLACED_METRICS)]
        foreach line [split [read $channel] "\n"] {
            if {[llength $line] == 2} { dict set placed {*}$line }
        }
        close $channel
        check_utilization "placed" [expr {100.0 * [dict get $placed utilization]}] 0.0 $placed_highest
    }
} else {
    check_utilization "placed" [expr {100.0 * [dict get $metrics utilization]}] 0.0 $placed_highest
}

# Macros: inside the die, on the manufacturing grid, apart, fixed, and turned as the column says
set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set orientations {}
foreach {item orientation} $env(MACRO_COLUMN) {
    if {$item ni {channel gap}} { dict set orientations $item $orientation }
}
if {[llength $macros] != [dict size $orientations]} {
    fail "[llength $macros] macros, the column lists [dict size $orientations]"
}
set macro_faults 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"; incr macro_faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"; incr macro_faults
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fail "macro $name is off the manufacturing grid"; incr macro_faults
    }
    set expected ""
    dict for {item orientation} $orientations {
        if {[string match "*$item*" $name]} { set expected $orientation }
    }
    if {$expected eq ""} {
        fail "macro $name is not in the column"; incr macro_faults
    } elseif {[$inst getOrient] ne $expected} {
        fail "macro $name is [$inst getOrient], the column gives $expected"; incr macro_faults
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
                && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"; incr macro_faults
        }
    }
}
if {!$macro_faults} { pass "[llength $macros] macros fixed, inside the die, apart and turned as the column gives" }

# Keep-outs: no row and no cell within the halos
set pin_halo [expr {round($env(MACRO_PIN_HALO) * $dbu)}]
set side_halo [expr {round($env(MACRO_SIDE_HALO) * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $side_halo}]
    set y0 [expr {[$box yMin] - $pin_halo}]
    set x1 [expr {[$box xMax] + $side_halo}]
    set y1 [expr {[$box yMax] + $pin_halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
            fail "row [$row getName] lies within the halo of [$inst getName]"
            incr intruders
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { fail "cell [$cell getName] lies within the halo of [$inst getName]" }
        }
    }
}
if {!$intruders} { pass "halos of [expr {$env(MACRO_PIN_HALO)}] um (pin edge) and $env(MACRO_SIDE_HALO) um (sides) are free" }

# Signal pins on the north edge, supply pins on TopMetal1
set off_edge {}
set supply_faults 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "TopMetal1"} { fail "supply pin [$port getName] has a shape on $layer"; incr supply_faults }
            } elseif {[$box yMax] != [$die yMax]} {
                lappend off_edge [$port getName]
            }
        }
    }
}
if {[llength $off_edge]} {
    fail "[llength [lsort -unique $off_edge]] signal pins are not on the north edge: [lrange [lsort -unique $off_edge] 0 9]"
} else {
    pass "every signal pin is on the north edge"
}
if {!$supply_faults} { pass "supply pins on TopMetal1 only" }

# Supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr unconnected
            if {$unconnected <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {!$unconnected} { pass "every supply pin of every instance is on a supply net" }

# Scan chains: scan_in[j] through scan flops to scan_out[j], with buffers,
# inverters and delay cells between them
proc scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} }
proc single_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    expr {$inputs == 1 && $output ne "" ? $output : ""}
}

# The next stops of a chain after a net: {flop inst inverted} or {port name inverted}
proc scan_hops {net inverted depth} {
    set hops {}
    if {$depth > 16 || $net eq "NULL"} { return {} }
    foreach port [$net getBTerms] {
        if {[string match "$::env(SCAN_OUT)\\\[*" [$port getName]]} { lappend hops [list port [$port getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "SCD"} { lappend hops [list flop $inst $inverted] }
        } elseif {[set output [single_output $inst]] ne ""} {
            set flip [string match *inv* [[$inst getMaster] getName]]
            lappend hops {*}[scan_hops [$output getNet] [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
        }
    }
    return $hops
}

# The clock port behind a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach name {A CLK} {
            if {[$driver findITerm $name] ne "NULL"} { set next [$driver findITerm $name]; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

set chained {}
for {set chain 0} {$chain < $env(SCAN_CHAINS)} {incr chain} {
    set start [$block findBTerm "$env(SCAN_IN)\[$chain\]"]
    set end "$env(SCAN_OUT)\[$chain\]"
    if {$start eq "NULL" || [$block findBTerm $end] eq "NULL"} { fail "chain $chain has no scan_in or scan_out port"; continue }
    set net [$start getNet]
    set inverted 0
    set flops 0
    set wrong_clock 0
    set result ""
    while {$result eq ""} {
        set hops [scan_hops $net $inverted 0]
        if {[llength $hops] != 1} {
            set result "forks or stops after $flops flops ([llength $hops] ways on net [$net getName])"
            break
        }
        lassign [lindex $hops 0] kind object inverted
        if {$kind eq "port"} {
            if {$object ne $end} { set result "ends at $object after $flops flops" }
            if {$inverted} { set result "inverts" }
            break
        }
        if {[$object getName] in $chained} { set result "passes [$object getName] twice"; break }
        if {[clock_source [$object findITerm CLK]] ne "clk"} { incr wrong_clock }
        lappend chained [$object getName]
        incr flops
        set net [[$object findITerm Q] getNet]
    }
    if {$result eq "" && $wrong_clock} { set result "has $wrong_clock flops that clk does not clock" }
    if {$result ne ""} {
        fail "chain $chain $result"
    } else {
        pass "chain $chain: $flops flops of clk from $env(SCAN_IN)\[$chain\] to $end"
    }
}
set scan_flops 0
foreach inst [$block getInsts] { if {[scan_flop $inst]} { incr scan_flops } }
if {[llength $chained] != $scan_flops} {
    fail "the chains hold [llength $chained] of $scan_flops scan flops"
}

# Routing layers, read from the DEF's signal nets, and every signal net routed
if {$routed} {
    set def [file rootname $env(CHECK_ODB)].def
    if {![file isfile $def]} { error "check_layout: no $def beside the database" }
    set above {}
    set level [[$tech findLayer $env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $level} { lappend above [$layer getName] }
    }
    set channel [open $def]
    set in_nets 0
    set high {}
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1; continue }
        if {[regexp {^END NETS} $line]} { break }
        if {!$in_nets} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
        foreach word $line {
            if {$word in $above} { lappend high $net; break }
        }
    }
    close $channel
    set high [lsort -unique $high]
    if {[llength $high]} {
        fail "[llength $high] signal nets have wire above $env(MAX_ROUTING_LAYER): [lrange $high 0 9]"
    } else {
        pass "no signal wire above $env(MAX_ROUTING_LAYER)"
    }

    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 5} { fail "net [$net getName] with $pins pins is unrouted" }
        }
    }
    if {!$unrouted} { pass "every signal net is routed" }
}

# Timing: nothing unconstrained, and no negative slack or router marker unless pending
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[string trim $setup_report] ne ""} {
    fail "the timing setup is not clean: [string range [string trim $setup_report] 0 600]"
} else {
    pass "no unconstrained endpoint"
}

set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && [string index $line 0] ne "#"} { lappend pending [lindex $line 0] }
    }
    close $channel
}
# Sign-off names a corner by its library (slow_1p08V_125C) where the flow
# says slow, so a key that ends in a flow corner also covers those rows
proc pending_covers {pending key} {
    foreach row $pending {
        if {[string match $row $key] || [string match "$row:*" $key] || [string match "${key}_*" $row]} { return 1 }
    }
    return 0
}
set design $env(DESIGN_NAME)
set worst 0.0
dict for {key value} $metrics {
    if {[regexp {^(setup|hold)_wns_(\w+)$} $key -> kind corner] && $value < $worst} { set worst $value }
    if {[regexp {^(setup|hold)_wns_(\w+)$} $key -> kind corner] && $value < 0} {
        if {[pending_covers $pending "$design:slack:$kind/func/$corner"] || [pending_covers $pending "$design:slack"]} {
            pass "$kind slack $value ns at $corner is pending"
        } else {
            fail "$kind slack $value ns at $corner, and signoff/pending does not list it"
        }
    }
}
if {$worst >= 0} { pass "no negative slack in [file tail $env(CHECK_METRICS)]" }
if {[dict exists $metrics router_violations]} {
    set markers [dict get $metrics router_violations]
    if {$markers > 0 && ![pending_covers $pending "$design:routing"]} {
        fail "$markers router markers, and signoff/pending does not list them"
    } else {
        pass "$markers router markers"
    }
} elseif {$routed} {
    fail "no router marker count in [file tail $env(CHECK_METRICS)]"
}

if {[llength $failures]} {
    puts "check_layout: FAIL, [llength $failures] fault(s)"
    exit 1
}
puts "check_layout: PASS"
