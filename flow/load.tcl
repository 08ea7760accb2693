# Libraries, design and constraints for every layout stage

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set_thread_count [env_or NUM_CORES 8]

# Timing corners: slow for setup, fast for hold, typical for reports
proc read_corners {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set variable [string toupper $corner]_LIB_FILES
        foreach lib $::env($variable) {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef [env_or ADDITIONAL_LEFS ""] { read_lef $lef }
}

# The platform's via resistances are a tenth of the kit's, and sign-off
# extracts with the kit's. Taking the platform's made long routed nets read up
# to 0.13 ns faster in the flow than at sign-off, so the cut layers get the
# values of the technology LEF back, for estimates and extraction alike.
proc read_wire_rc {} {
    source $::env(SET_RC_TCL)
    foreach {layer ohms} [cut_resistances $::env(TECH_LEF)] {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}

proc cut_resistances {lef} {
    set stream [open $lef]
    set layer ""
    set cut 0
    set found {}
    while {[gets $stream line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set cut 0 }
            TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
            RESISTANCE {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    lappend found $layer [lindex $words 1]
                }
            }
            END { if {[lindex $words 1] eq $layer} { set layer "" } }
        }
    }
    close $stream
    return $found
}

# The flow leaves scan_en free, so that shift paths get hold repair, and
# reads the functional SDC otherwise as sign-off does.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {![info exists ::clock_tree_built] && [clock_tree_present]} {
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    # The kit allows 2.5 ns of slew at the slow corner, and a repaired xor2_1
    # that drove 0.18 pF at 2.25 ns cost 1.8 ns on the multiplier paths. The
    # flow's repair holds every net to a tighter limit of its own.
    set_max_transition [env_or FLOW_MAX_SLEW 2.5] [current_design]
    # A free port is held constant in every sign-off mode, so its setup paths
    # are never timed there and only its hold paths are kept
    foreach port [env_or FLOW_FREE_PORTS ""] {
        unset_case_analysis [get_ports $port]
        set_false_path -setup -from [get_ports $port]
    }
    port_hold_allowance
}

# The top's port budgets count from the clock's mean arrival over its own
# registers, but flat timing counts them over every register, the
# partitions' deeper trees included, and so reads the hold of paths from
# input ports later than the top alone does. The top's flow times those
# inputs' hold against a minimum input delay lowered by an allowance, so that
# its hold repair covers that gap; sign-off and flat timing read the SDC as
# it stands. A partition's views, made for the top, keep their own SDC.
proc port_hold_allowance {} {
    set allowance [env_or PORT_HOLD_ALLOWANCE 0]
    if {$allowance == 0 || [env_or PORT_HOLD_DESIGN ""] ne $::env(DESIGN_NAME)} return
    set ports {}
    foreach pattern [env_or PORT_HOLD_PORTS ""] {
        lappend ports {*}[get_ports $pattern]
    }
    if {![llength $ports]} { error "load.tcl: PORT_HOLD_PORTS matches no port" }
    set_input_delay {*}[at_mean_arrival [env_or PORT_HOLD_CLOCK clk]] -min [expr {-$allowance}] $ports
    puts "load: minimum input delay -$allowance ns on [llength $ports] ports in the flow"
}

# A clock whose source net reaches no register directly has its tree. The
# SDC's port budgets then count from the tree's mean arrival, so a checkpoint
# after the tree reads the SDC a second time with clock_tree_built set.
proc clock_tree_present {} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [[ord::get_db_block] findBTerm [get_full_name $source]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
            set net [$port getNet]
            set registers 0
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} { incr registers }
            }
            if {$registers == 0 && [llength [$net getITerms]] > 0} { return 1 }
        }
    }
    return 0
}

proc load_netlist {netlist corners} {
    read_physical
    read_corners $corners
    read_verilog $netlist
    link_design $::env(DESIGN_NAME)
    read_constraints
    read_wire_rc
}

proc load_checkpoint {odb corners} {
    read_corners $corners
    read_db $odb
    read_constraints
    read_wire_rc
    if {[env_or REPAIR_SPEND_SLACK 0]} { set_opt_config -spend_slack 1 }
}

proc save_checkpoint {name {def 0}} {
    write_db $::env(RESULTS_DIR)/$name.odb
    if {$def} { write_def $::env(RESULTS_DIR)/$name.def }
}

proc report_stage {name} {
    set path $::env(REPORTS_DIR)/$name.rpt
    report_design_area
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
    report_design_area >> $path
}

# Figures of a stage, one per line, for the run records and the layout check.
# Fill cells are no part of the cell area.
proc write_metrics {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cell_area 0.0
    set cells 0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set metrics [open $::env(REPORTS_DIR)/$name.metrics w]
    puts $metrics [format "cells %d" $cells]
    puts $metrics [format "cell_area_um2 %.1f" $cell_area]
    puts $metrics [format "macro_area_um2 %.1f" $macro_area]
    puts $metrics [format "core_area_um2 %.1f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
    puts $metrics [format "row_area_um2 %.1f" $row_area]
    puts $metrics [format "utilization %.4f" [expr {$cell_area / $row_area}]]
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts $metrics [format "setup_wns_%s %.3f" $corner [sta::worst_slack -corner $corner -max]]
        puts $metrics [format "setup_tns_%s %.3f" $corner [sta::total_negative_slack -corner $corner -max]]
        puts $metrics [format "hold_wns_%s %.3f" $corner [sta::worst_slack -corner $corner -min]]
        puts $metrics [format "hold_tns_%s %.3f" $corner [sta::total_negative_slack -corner $corner -min]]
    }
    close $metrics
}

# Channels between macros of the column, as boxes in database units
proc macro_channels {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set macros [lsort -integer -index 1 $macros]
    set channels {}
    foreach below [lrange $macros 0 end-1] above [lrange $macros 1 end] {
        if {[lindex $above 1] - [lindex $below 3] > 20 * [$block getDefUnits]} {
            lappend channels [list [lindex $below 0] [lindex $below 3] [lindex $below 2] [lindex $above 1]]
        }
    }
    return $channels
}

# Parasitics of the routed layout at each corner: sign-off takes the nominal
# extraction's capacitance times 1.12 at the slow corner and 0.88 at the fast
# one, and the flow times what sign-off will time. Resistance stays nominal.
proc read_corner_parasitics {spef} {
    foreach {corner factor} $::env(RC_CORNER_SCALE) {
        if {$factor == 1.0} {
            read_spef -corner $corner $spef
            continue
        }
        set scaled [file rootname $spef]_$corner.spef
        scale_spef_capacitance $spef $scaled $factor
        read_spef -corner $corner $scaled
    }
}

proc scale_spef_capacitance {from to factor} {
    set in [open $from]
    set out [open $to w]
    set in_cap 0
    while {[gets $in line] >= 0} {
        # Only the number at the end of a line changes. Read as a Tcl list,
        # a node with a bus index such as A_DOUT[0] came back in braces, and
        # the timer then lost the macro's pin nodes.
        if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)(.*)$} $line -> head total tail]} {
            set line "$head[expr {$total * $factor}]$tail"
        } elseif {$line eq "*CAP"} {
            set in_cap 1
        } elseif {[string index $line 0] eq "*"} {
            set in_cap 0
        } elseif {$in_cap && [regexp {^(.*\s)(\S+)(\s*)$} $line -> head value tail]} {
            set line "$head[expr {$value * $factor}]$tail"
        }
        puts $out $line
    }
    close $in
    close $out
}
