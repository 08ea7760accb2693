# Scan chains stitched by location, each one a loop that starts and ends at the pin edge

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_checkpoint $env(RESULTS_DIR)/3_1_global_place.odb slow

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
set chains $env(SCAN_CHAINS)
if {$count < 2 * $chains} { error "scan_stitch.tcl: $count scan flops for $chains chains" }

# Equal shares from west to east, one chain each
proc slice {items parts index} {
    set total [llength $items]
    set first [expr {$total * $index / $parts}]
    set last [expr {$total * ($index + 1) / $parts - 1}]
    lrange $items $first $last
}

# A serpentine through bands of rows, down one half of a slice and back up the other
proc serpentine {flops band downward} {
    set order {}
    set sorted [lsort -integer -index 2 -decreasing $flops]
    if {!$downward} { set sorted [lreverse $sorted] }
    set current {}
    set current_band ""
    set eastward 1
    foreach flop $sorted {
        set key [expr {[lindex $flop 2] / $band}]
        if {$key ne $current_band && [llength $current]} {
            lappend order {*}[lsort -integer -index 1 {*}[expr {$eastward ? "" : "-decreasing"}] $current]
            set current {}
            set eastward [expr {!$eastward}]
        }
        set current_band $key
        lappend current $flop
    }
    lappend order {*}[lsort -integer -index 1 {*}[expr {$eastward ? "" : "-decreasing"}] $current]
    return $order
}

set band [expr {round($env(SCAN_BAND_HEIGHT) * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [slice $by_x $chains $chain]
    set half [expr {[llength $members] / 2}]
    set order [group_by_clock_net [concat [serpentine [lrange $members 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $members $half end] $band 0]]]

    # scan_in to the first SCD, each Q to the next SCD
    set port [$block findBTerm "$env(SCAN_IN)\[$chain\]"]
    if {$port eq "NULL"} { error "scan_stitch.tcl: no port $env(SCAN_IN)\[$chain\]" }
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
    set port_net [[$block findBTerm "$env(SCAN_OUT)\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $env(SCAN_OUT_BUFFERS)} {
        set driver [odb::dbInst_create $block [$db findMaster [lindex $env(SCAN_OUT_BUFFERS) 0]] "scan_out_buffer_$chain"]
        foreach iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        [$driver findITerm X] connect $port_net
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $from
}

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

# Spare sites by region: each macro channel's own rows, the band along the
# pin edge and the east column
set core [$block getCoreArea]
set macros [lsort -integer -index 2 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set east [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 1 }]]
set top [lindex $macros end 3]
set regions {}
for {set index 1} {$index < [llength $macros]} {incr index} {
    set low [lindex $macros [expr {$index - 1}] 3]
    set high [lindex $macros $index 2]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < $east && [$box yMin] >= $low && [$box yMax] <= $high} {
            lappend rows [$box yMin] [$box yMax]
        }
    }
    if {[llength $rows]} {
        lappend regions channel [list [$core xMin] [tcl::mathfunc::min {*}$rows] $east [tcl::mathfunc::max {*}$rows]]
    }
}
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top} { lappend band_rows [$box yMin] }
}
set band [tcl::mathfunc::min {*}$band_rows]
lappend regions band [list [$core xMin] $band [$core xMax] [$core yMax]]
lappend regions east [list $east [$core yMin] [$core xMax] $band]

# A channel's centre line runs between its two strips of rows, so its sites
# move onto the nearest row west of the macros' edge
proc onto_row {site east} {
    global block
    lassign $site x y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $east} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$best eq "" || abs($centre - $y) < abs($best - $y)} { set best $centre }
    }
    list $x $best
}

set cluster_sites {}
set flop_sites {}
foreach {kind box} $regions {
    foreach site [spare_line $box [dict get $env(SPARE_SITES) $kind]] {
        lappend cluster_sites [expr {$kind eq "channel" ? [onto_row $site $east] : $site}]
    }
    if {[dict exists $env(SPARE_FLOP_SITES) $kind]} {
        foreach site [spare_line $box [dict get $env(SPARE_FLOP_SITES) $kind]] {
            lappend flop_sites [expr {$kind eq "channel" ? [onto_row $site $east] : $site}]
        }
    }
}
make_spares $cluster_sites $flop_sites clk

set labels {}
for {set chain 0} {$chain < $chains} {incr chain} { dict set labels $chain "" }
write_chain_report $env(REPORTS_DIR)/scan_chains.txt [dict keys $labels] $labels

puts "scan_stitch: $count flops in $chains chains"
global_connect
report_stage 3_2_scan_stitch
save_checkpoint 3_2_scan_stitch
