# Pin order of the routed top along each edge, for the neighbouring blocks

read_db $env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

# Each pin shape goes to the die edge it touches. West and east run from
# south to north, north and south from west to east.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "pin_order.tcl: port [$bterm getName] has no pin shape" }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            if {$x0 == [$die xMin]} {
                set edge west
            } elseif {$x1 == [$die xMax]} {
                set edge east
            } elseif {$y1 == [$die yMax]} {
                set edge north
            } elseif {$y0 == [$die yMin]} {
                set edge south
            } else {
                error "pin_order.tcl: a shape of [$bterm getName] touches no die edge"
            }
            if {$edge in {west east}} {
                set along [expr {($y0 + $y1) / 2}]
                set width [expr {$y1 - $y0}]
            } else {
                set along [expr {($x0 + $x1) / 2}]
                set width [expr {$x1 - $x0}]
            }
            lappend rows [list $edge $along [[$box getTechLayer] getName] [$bterm getName] \
                [string tolower [$bterm getIoType]] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $width]
        }
    }
}

set csv [open $env(PIN_ORDER_CSV) w]
puts $csv "# Pin order of xtc_top along each die edge, from the routed layout (final.odb)."
puts $csv "# Written by scripts/pin_order.tcl through 'make pin-order-doc'; do not edit by hand."
puts $csv "# Coordinates in um from the die's lower left corner; width is measured along the edge."
puts $csv "edge,order,pin,direction,layer,x_um,y_um,width_um"
set counts {}
foreach edge {west east north south} {
    set order 0
    set edge_rows [lsearch -all -inline -index 0 $rows $edge]
    foreach row [lsort -integer -index 1 [lsort -index 2 $edge_rows]] {
        lassign $row edge along layer name direction x y width
        puts $csv [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f" $edge $order $name $direction $layer \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$width / $dbu}]]
        incr order
    }
    dict set counts $edge $order
}
close $csv
puts "pin_order: [join [lmap {edge count} $counts { string cat "$count $edge" }] {, }] pins of [$block getName]"
