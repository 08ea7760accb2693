# Spare cells for metal-only changes
# Spares are made after the stitch and before detailed placement. Their
# inputs join the design's own tie nets without dont_touch, so that the tie
# step of detailed placement shares them out in groups within the fanout
# limit, and detail_place.tcl sets dont_touch on the gates after that step.

# Net of a tie cell, the design's largest, or a new one
proc spare_tie_net {master_name} {
    global block db
    set best "NULL"
    set best_loads -1
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
            set loads [llength [[$pin getNet] getITerms]]
            if {$loads > $best_loads} {
                set best [$pin getNet]
                set best_loads $loads
            }
        }
    }
    if {$best ne "NULL"} { return $best }
    set master [$db findMaster $master_name]
    set tie [odb::dbInst_create $block $master "spare_tie_$master_name"]
    set net [odb::dbNet_create $block "spare_tie_net_$master_name"]
    foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    set core [$block getCoreArea]
    $tie setLocation [$core xMin] [$core yMin]
    $tie setPlacementStatus PLACED
    return $net
}

proc spare_place {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# One gate cluster at (x, y) in database units, every input tied low
proc spare_cluster {index x y tie_low} {
    global block db
    set made {}
    foreach {kind master_name} $::env(SPARE_CLUSTER_CELLS) {
        set name spare_${index}_$kind
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares.tcl: no cell $master_name" }
        set inst [odb::dbInst_create $block $master $name]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { $pin connect $tie_low }
        }
        spare_place $inst $x $y
        dict set made $name $inst
    }
    return [dict size $made]
}

# Flops on the clock net, with their centres
proc clock_net_flops {clock_net} {
    set flops {}
    foreach pin [$clock_net getITerms] {
        set inst [$pin getInst]
        if {[$pin getMTerm] eq "NULL" || [[$pin getMTerm] getName] ne "CLK"} continue
        if {[$inst findITerm SCD] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# The chain link after a flop: the scan input that its Q drives
proc chain_successor {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { return "" }
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SCD"} { return $pin }
    }
    return ""
}

# A spare scan flop at (x, y), an ordinary sink of the ungated clock net and
# spliced into the chain after the nearest flop on that net, with D tied low
# and its reset tied off
proc spare_flop {index x y clock_net tie_low tie_high} {
    global block db
    set best ""
    set best_distance 0
    foreach flop [clock_net_flops $clock_net] {
        lassign $flop inst fx fy
        set successor [chain_successor $inst]
        if {$successor eq ""} continue
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares.tcl: no chained flop on [$clock_net getName]" }

    set master [$db findMaster $::env(SPARE_FLOP_CELL)]
    set inst [odb::dbInst_create $block $master spare_flop_$index]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm D] connect $tie_low
    [$inst findITerm RESET_B] connect $tie_high
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]

    set successor [chain_successor $best]
    [$inst findITerm SCD] connect [[$best findITerm Q] getNet]
    set q_net [odb::dbNet_create $block "scan_q_spare_flop_$index"]
    [$inst findITerm Q] connect $q_net
    $successor disconnect
    $successor connect $q_net
    spare_place $inst $x $y
    return [$best getName]
}

# Flops of each chain in order, from its scan input to its scan output
proc chain_order {chain} {
    global block
    set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    set net [$port getNet]
    set order {}
    while {1} {
        set next ""
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SCD"} { set next [$pin getInst] }
        }
        if {$next eq ""} break
        lappend order [list $next]
        if {[llength $order] > 100000} { error "spares.tcl: chain $chain loops" }
        set net [[$next findITerm Q] getNet]
    }
    return $order
}

# Sites spread evenly along a box's longer side, on its centre line
proc spare_line {box count} {
    lassign $box x0 y0 x1 y1
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 0.5) / $count}]
        if {$x1 - $x0 >= $y1 - $y0} {
            lappend sites [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {($y0 + $y1) / 2.0}]]
        } else {
            lappend sites [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
    }
    return $sites
}

# Gate clusters and flops on their sites, the flops on the clock port's
# ungated net
proc make_spares {cluster_sites flop_sites clock_port} {
    global block
    set tie_low [spare_tie_net [lindex $::env(TIE_CELLS) 0]]
    set tie_high [spare_tie_net [lindex $::env(TIE_CELLS) 1]]
    set clock_net [[$block findBTerm $clock_port] getNet]
    if {$clock_net eq "NULL"} { error "spares.tcl: no net on $clock_port" }

    set index 0
    set gates 0
    foreach site $cluster_sites {
        incr gates [spare_cluster $index {*}$site $tie_low]
        incr index
    }
    set index 0
    foreach site $flop_sites {
        set after [spare_flop $index {*}$site $clock_net $tie_low $tie_high]
        puts "spares: flop $index after $after"
        incr index
    }
    puts "spares: [llength $cluster_sites] gate clusters ($gates gates) and [llength $flop_sites] flops"
}

# Chain lengths as stitched, spares included
proc write_chain_report {path chains labels} {
    set report [open $path w]
    foreach chain $chains {
        set order [chain_order $chain]
        puts $report "chain $chain: [dict get $labels $chain][llength $order] flops,\
            [clock_net_changes $order] changes of clock net,\
            from [[lindex $order 0 0] getName] to [[lindex $order end 0] getName]"
    }
    close $report
}
