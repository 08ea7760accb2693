# Scan order by clock net
# Placed order alone runs a chain back and forth between the branches of
# different clock gates, and each such link needs hold padding against the
# skew between the branches. Each clock net's flops now follow each other in
# their placed order, and the nets come in the order of their flops' mean
# place along the chain.
proc group_by_clock_net {order} {
    set members {}
    set positions {}
    set index 0
    foreach flop $order {
        set net [[[lindex $flop 0] findITerm CLK] getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        dict lappend members $name $flop
        dict lappend positions $name $index
        incr index
    }
    set ranked {}
    dict for {name places} $positions {
        lappend ranked [list $name [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]]
    }
    set grouped {}
    foreach item [lsort -real -index 1 $ranked] {
        lappend grouped {*}[dict get $members [lindex $item 0]]
    }
    return $grouped
}

# Links in a chain whose two flops hang on different clock nets
proc clock_net_changes {order} {
    set changes 0
    set previous ""
    foreach flop $order {
        set name [[[[lindex $flop 0] findITerm CLK] getNet] getName]
        if {$previous ne "" && $name ne $previous} { incr changes }
        set previous $name
    }
    return $changes
}
