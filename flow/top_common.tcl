# Procedures shared by the top's stages from the clock tree on

source [file join [file dirname [info script]] load.tcl]

# The flow leaves scan_en free so that shift paths get hold repair. Its setup
# at the functional period is dropped in the flow alone, after every read of
# the SDC: functional mode holds the enable low and shift mode gives it a
# 40 ns cycle, and both are timed by sign-off as the SDC says.
#
# From the clock tree on, repair holds nets to a slew limit of the top's own.
# The partition's 0.75 ns cannot be met by the bus and test nets that cross
# the north and south channels, which have no rows along their 1.2 mm, and
# repair spent some 700 buffers a round on them until global routing
# overflowed at the channel mouth.
proc top_flow_constraints {} {
    set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]
    set_max_transition $::env(TOP_MAX_SLEW) [current_design]
}

proc load_top {odb} {
    load_checkpoint $odb {slow typ fast}
    top_flow_constraints
    keep_port_buffers
}

# Every port that switches has a buffer of its own beside its pin. Repair
# removes some of them, and the port buffers skip inputs under case
# analysis, so the tree stage adds those that are missing and every stage
# keeps them.
proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} { return $inst }
    return ""
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc keep_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer ne ""} { set_dont_touch [get_cells [$buffer getName]] }
    }
}

# A port buffer that placement left at the smallest sizes is brought up to
# the port cell. The bus outputs run 1.2 mm up the north channel from the
# spine, where a sg13g2_buf_1 sees 0.36 pF against its limit of 0.30.
proc size_port_buffers {cell} {
    set master [[ord::get_db] findMaster $cell]
    regexp {_(\d+)$} $cell -> strength
    set resized 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set buffer [port_buffer $bterm]
        if {$buffer eq ""} continue
        if {[regexp {^sg13g2_buf_(\d+)$} [[$buffer getMaster] getName] -> drive] && $drive < $strength} {
            $buffer setDoNotTouch 0
            $buffer swapMaster $master
            incr resized
        }
    }
    return $resized
}

proc add_port_buffers {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} continue
        if {![llength [$net getITerms]] || [port_buffer $bterm] ne ""} continue
        set name [$bterm getName]
        # The port keeps its own net and the cells move to the new one. A
        # netlist names a port's net after the port, so a port moved onto a
        # new net would leave the buffer's input open in the written Verilog.
        set inst [odb::dbInst_create $block $master "port_buffer_$added"]
        set inner_net [odb::dbNet_create $block "port_net_$added"]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $inner_net
        } else {
            [$inst findITerm A] connect $inner_net
            [$inst findITerm X] connect $net
        }
        # An input's buffer stands at its pin. An output's stands at its
        # driver and drives the wire out to the pin, which for the bus runs
        # up the north channel: placed at the pin, these buffers crowded the
        # channel's mouth, where every bus net enters, and its global route
        # overflowed on some placements.
        set box [$bterm getBBox]
        if {[$bterm getIoType] ne "INPUT"} {
            foreach iterm [$inner_net getITerms] {
                if {[$iterm isOutputSignal]} { set box [[$iterm getInst] getBBox] }
            }
        }
        set core [$block getCoreArea]
        $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
            [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setPlacementStatus PLACED
        puts "port buffer: $name"
        incr added
    }
    return $added
}

proc read_floorplan {} {
    set floorplan {}
    set channel [open $::env(REPORTS_DIR)/floorplan.txt]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 2} { dict set floorplan {*}$line }
    }
    close $channel
    return $floorplan
}

proc set_top_routing {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Registers that a data port reaches, or that reach one, by instance name.
# The enables and resets reach every register and have no port budget of
# their own in either mode of sign-off.
proc port_registers {} {
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[lsearch -exact [concat $::env(TOP_PORT_SKEW_SKIP) [lmap clock [all_clocks] { get_name $clock }]] $name] >= 0} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set names {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { lappend names [get_full_name $cell] }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { lappend names [get_full_name $cell] }
    return [lsort -unique $names]
}

# Distance of each port register's clock arrival from its clock's mean, at
# every corner, against the larger of 2% of the period and 300 ps
proc report_port_skew {path} {
    set out [open $path w]
    set registers [port_registers]
    set worst 0.0
    set over 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set limit [expr {max(0.02 * [get_property $clock period], 0.3)}]
        dict for {corner pins} [::clock_arrival::sinks $name] {
            set mean [::clock_arrival::mean $pins]
            set low 1e9
            set high -1e9
            set checked 0
            dict for {pin time} $pins {
                set low [expr {min($low, $time)}]
                set high [expr {max($high, $time)}]
                if {[lsearch -sorted -exact $registers [get_full_name [$pin instance]]] < 0} continue
                incr checked
                set gap [expr {abs($time - $mean)}]
                set worst [expr {max($worst, $gap)}]
                if {$gap > $limit} {
                    incr over
                    puts $out [format "  over: %s %s %.3f ns from the mean" $corner [get_full_name $pin] $gap]
                }
            }
            puts $out [format "%-8s %-6s registers %5d, arrival %.3f to %.3f ns, mean %.3f ns, port registers %4d" \
                $name $corner [dict size $pins] $low $high $mean $checked]
        }
    }
    puts $out [format "worst port register gap %.3f ns, %d over the limit" $worst $over]
    close $out
    return [list $worst $over]
}

# Cells by kind and the top's utilization over the core less partitions and
# channels. Fill cells are no part of the cell area.
proc top_cell_figures {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set floorplan [read_floorplan]
    set figures [dict create cells 0 buffers 0 clock_buffers 0 diodes 0 flops 0 cell_area_um2 0.0 partition_area_um2 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict set figures partition_area_um2 [expr {[dict get $figures partition_area_um2] + $area}]
            continue
        }
        if {[$master isFiller] || [$master getType] ne "CORE" && [$master getType] ne "CORE_ANTENNACELL"} continue
        dict incr figures cells
        dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
        set name [$master getName]
        if {[string match sg13g2_antennanp $name]} { dict incr figures diodes }
        if {[string match sg13g2_buf* $name] || [string match sg13g2_inv* $name]} {
            dict incr figures buffers
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    dict incr figures clock_buffers
                }
            }
        }
        if {[$master isSequential]} { dict incr figures flops }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set channel_area [expr {[dict get $floorplan channel_width_um] * ([dict get $floorplan core_height_um] \
        - [dict get $floorplan spine_height_um])}]
    set free_area [expr {$core_area - [dict get $figures partition_area_um2] - $channel_area}]
    dict set figures free_area_um2 $free_area
    dict set figures top_utilization [expr {[dict get $figures cell_area_um2] / $free_area}]
    foreach key {die_width_um die_height_um die_area_um2 aspect channel_width_um} {
        dict set figures $key [dict get $floorplan $key]
    }
    return $figures
}

# Slack of each clock and corner, with scan_en held low as in functional sign-off
proc clock_slacks {} {
    set figures {}
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
    foreach clock {clk axi_clk} {
        foreach {corner side} {slow max fast min slow min} {
            set ends [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30 -sort_by_slack]
            set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
            set total 0.0
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack >= 0} break
                set total [expr {$total + $slack}]
            }
            set kind [expr {$side eq "max" ? "setup" : "hold"}]
            dict set figures ${clock}_${kind}_wns_$corner $worst
            dict set figures ${clock}_${kind}_tns_$corner $total
        }
    }
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
    return $figures
}

proc write_top_metrics {name figures} {
    set metrics [open $::env(REPORTS_DIR)/$name.top.metrics w]
    dict for {key value} $figures {
        puts $metrics [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.4f $value]}]]
    }
    close $metrics
}
