# The top's own scan chains, stitched by location, one clock to a chain

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_checkpoint $env(RESULTS_DIR)/3_1_global_place.odb slow

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Clock port of a flop, back through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        if {$net eq "NULL"} break
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [$driver getMaster]
        if {[$master getName] in $::env(SCAN_KEEP_CELLS)} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength [lsearch -all -inline [lmap iterm [$driver getITerms] { $iterm isInputSignal }] 1]] == 1} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            break
        }
    }
    error "top_scan_stitch.tcl: the clock of [$inst getName] comes from no port"
}

# Scan flops by clock, with their placed centres
set by_clock {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend by_clock [clock_port $inst] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The test pins stand in the south channel's mouth, so each chain starts at
# the end of its slice nearest the middle, runs outward through the lower half
# of the spine in columns and comes back through the upper half.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set band [expr {round($env(SCAN_BAND_HEIGHT) * $dbu)}]

proc columns {flops band outward} {
    set order {}
    set sorted [lsort -integer -index 1 {*}[expr {$outward > 0 ? "" : "-decreasing"}] $flops]
    set current {}
    set current_band ""
    set upward 1
    foreach flop $sorted {
        set key [expr {[lindex $flop 1] / $band}]
        if {$key ne $current_band && [llength $current]} {
            lappend order {*}[lsort -integer -index 2 {*}[expr {$upward ? "" : "-decreasing"}] $current]
            set current {}
            set upward [expr {!$upward}]
        }
        set current_band $key
        lappend current $flop
    }
    lappend order {*}[lsort -integer -index 2 {*}[expr {$upward ? "" : "-decreasing"}] $current]
    return $order
}

proc loop_order {flops band middle} {
    set centre [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
    set outward [expr {$centre < $middle ? -1 : 1}]
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    concat [columns [lrange $by_y 0 [expr {$half - 1}]] $band $outward] \
        [lreverse [columns [lrange $by_y $half end] $band $outward]]
}

proc slice {items parts index} {
    set total [llength $items]
    lrange $items [expr {$total * $index / $parts}] [expr {$total * ($index + 1) / $parts - 1}]
}

# A chain never ends on a synchronizer's first stage, whose output would
# then reach a port
proc keep_off_end {order pattern} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $pattern [[lindex $order $index 0] getName]]} break
    }
    if {$index < 0} { error "top_scan_stitch.tcl: every flop of a chain is a first synchronizer stage" }
    concat [lreplace $order $index $index] [list [lindex $order $index]]
}

proc output_buffer {port_name chain} {
    global block db env
    set port_net [[$block findBTerm $port_name] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $env(SCAN_OUT_BUFFERS)} {
        set driver [odb::dbInst_create $block [$db findMaster [lindex $env(SCAN_OUT_BUFFERS) 0]] "scan_out_buffer_$chain"]
        foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        [$driver findITerm X] connect $port_net
    }
    return $driver
}

set labels {}
set stitched 0
foreach {clock first chains} $env(TOP_SCAN_CLOCKS) {
    if {![dict exists $by_clock $clock]} { error "top_scan_stitch.tcl: no scan flops on $clock" }
    set flops [dict get $by_clock $clock]
    if {[llength $flops] < 2 * $chains} { error "top_scan_stitch.tcl: [llength $flops] flops on $clock for $chains chains" }
    set by_x [lsort -integer -index 1 $flops]
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$first + $index}]
        set order [keep_off_end [group_by_clock_net [loop_order [slice $by_x $chains $index] $band $middle]] \
            $env(TOP_SYNC_FIRST_STAGES)]

        # scan_in to the first SCD, each Q to the next SCD
        set port [$block findBTerm "$env(SCAN_IN)\[$chain\]"]
        if {$port eq "NULL"} { error "top_scan_stitch.tcl: no port $env(SCAN_IN)\[$chain\]" }
        set from [$port getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "$env(SCAN_IN)\[$chain\]"]
            $port connect $from
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $from
            set q [$inst findITerm Q]
            set from [$q getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "scan_q_[$inst getName]"]
                $q connect $from
            }
        }

        # The last Q drives scan_out through the buffer that held the port low
        set input [[output_buffer "$env(SCAN_OUT)\[$chain\]" $chain] findITerm A]
        $input disconnect
        $input connect $from
        dict set labels $chain "$clock, "
        incr stitched [llength $order]
    }
    dict unset by_clock $clock
}
if {[dict size $by_clock]} { error "top_scan_stitch.tcl: scan flops on clocks without chains: [dict keys $by_clock]" }

# Tie cells that held the scan outputs low and now drive nothing
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $env(TIE_CELLS)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
        break
    }
}

# Spare sites on a grid over the spine, the rows that span the core
set core [$block getCoreArea]
set spine {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {2 * [$box dx] < [$core dx]} continue
    if {![llength $spine]} { set spine [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $spine x0 y0 x1 y1
    set spine [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $spine x0 y0 x1 y1
lassign $env(TOP_SPARE_GRID) columns lines
set cluster_sites {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + ($y1 - $y0) * ($line + 0.5) / $lines}]
    lappend cluster_sites {*}[spare_line [list $x0 $y $x1 $y] $columns]
}
make_spares $cluster_sites [spare_line $spine $env(TOP_SPARE_FLOPS)] clk
write_chain_report $env(REPORTS_DIR)/scan_chains.txt [dict keys $labels] $labels

puts "scan_stitch: $stitched flops in [expr {[llength $env(TOP_SCAN_CLOCKS)] / 3}] clock groups"
global_connect
report_stage 3_2_scan_stitch
save_checkpoint 3_2_scan_stitch
