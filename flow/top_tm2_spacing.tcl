# TopMetal2 lines wider than TOP_TM2_WIDE keep TOP_TM2_WIDE_SPACING from any
# neighbour that runs beside them for more than TOP_TM2_PARALLEL_RUN

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(ADDITIONAL_LEFS) { read_lef $lef }
read_db $env(TM2_ODB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set layer [[$block getTech] findLayer TopMetal2]
set wide [expr {round($env(TOP_TM2_WIDE) * $dbu)}]
set spacing [expr {round($env(TOP_TM2_WIDE_SPACING) * $dbu)}]
set run [expr {round($env(TOP_TM2_PARALLEL_RUN) * $dbu)}]

# Shapes of supply wires and pins on the layer, as {x0 y0 x1 y1 net}
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]]
        }
    }
}
# Routed wires, once there are any
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
    }
}
if {![llength $shapes]} { error "top_tm2_spacing.tcl: no TopMetal2 shapes in $env(TM2_ODB)" }

# Sweep from west to east; only shapes that start within one spacing of a
# shape's east end can be too close to it. A supply pin repeats its strap.
set shapes [lsort -integer -index 0 [lsort -unique $shapes]]
set count [llength $shapes]
set checked 0
set violations {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] ax0 ay0 ax1 ay1 anet
    set awidth [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] bx0 by0 bx1 by1 bnet
        if {$bx0 >= $ax1 + $spacing} break
        set bwidth [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {$awidth <= $wide && $bwidth <= $wide} continue
        # A gap below zero is the length over which the two overlap
        set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
        set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
        # Shapes of one net that touch are one line
        if {$anet eq $bnet && $gap_x <= 0 && $gap_y <= 0} continue
        if {$gap_y > 0 && $gap_x < 0} {
            set gap $gap_y
            set parallel [expr {-$gap_x}]
        } elseif {$gap_x > 0 && $gap_y < 0} {
            set gap $gap_x
            set parallel [expr {-$gap_y}]
        } else {
            continue
        }
        incr checked
        if {$gap < $spacing && $parallel > $run} {
            lappend violations [format "%s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f): %.2f um apart over %.2f um" \
                $anet [expr {$ax0 / double($dbu)}] [expr {$ay0 / double($dbu)}] [expr {$ax1 / double($dbu)}] \
                [expr {$ay1 / double($dbu)}] $bnet [expr {$bx0 / double($dbu)}] [expr {$by0 / double($dbu)}] \
                [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$gap / double($dbu)}] \
                [expr {$parallel / double($dbu)}]]
        }
    }
}

set report [open $env(TM2_REPORT) w]
puts $report "shapes $count"
puts $report "pairs_beside_a_wide_line $checked"
puts $report "violations [llength $violations]"
foreach line $violations { puts $report $line }
close $report
puts "tm2_spacing: $count TopMetal2 shapes, $checked pairs beside a wide line, [llength $violations] violations"
if {[llength $violations]} {
    foreach line [lrange $violations 0 9] { puts "tm2_spacing: $line" }
    error "top_tm2_spacing.tcl: [llength $violations] TopMetal2 spacing violations"
}
