# Clock trees of clk and axi_clk, then repair on the propagated clocks

source [file join [file dirname [info script]] top_common.tcl]
load_top $env(RESULTS_DIR)/3_3_detail_place.odb
set_top_routing

set added [add_port_buffers $env(TOP_PORT_BUFFER_CELL)]
set resized [size_port_buffers $env(TOP_PORT_BUFFER_CELL)]
keep_port_buffers
connect_supplies
detailed_placement
puts "cts: $added port buffers added, $resized resized"
estimate_parasitics -placement

# The partitions' timing views carry their own insertion delay at the clock
# pins, which the builder balances against. Clusters stay at the kit's fanout
# limit of 8, and the skew bound keeps the port registers near the mean.
clock_tree_synthesis -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
    -sink_clustering_buffer $env(CTS_LEAF_BUFFER) -max_skew $env(TOP_CTS_MAX_SKEW) \
    -apply_ndr $env(CTS_NDR)
report_cts -out_file $env(REPORTS_DIR)/4_1_cts_tree.txt

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
top_flow_constraints
estimate_parasitics -placement

# axi_clk is clk divided by two outside the block, with rising edges aligned
# at the ports, but its tree is far smaller. Buffers at its root bring its
# mean arrival at the slow corner up to that of clk, so that paths between
# the two see no skew from the trees.
proc mean_arrival {clock} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        if {$corner eq "slow"} { return [::clock_arrival::mean $pins] }
    }
    error "top_cts.tcl: no arrivals of $clock at the slow corner"
}
# The buffers stand evenly down the north channel, as repeaters of the root
# wire from the pin to the spine. Stacked beside the pin they crowded the
# channel's mouth, where every bus pin enters.
set floorplan [read_floorplan]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pad_x [expr {round(([dict get $floorplan channel_x0_um] + [dict get $floorplan channel_x1_um]) / 2 * $dbu)}]
set pad_top [[$block getCoreArea] yMax]
set pad_bottom [expr {round([dict get $floorplan spine_y1_um] * $dbu)}]
proc spread_padding {} {
    global block pad_x pad_top pad_bottom
    set chain {}
    set net [[$block findBTerm axi_clk] getNet]
    while {1} {
        set next ""
        foreach pin [$net getITerms] {
            if {[$pin isInputSignal] && [string match axi_clk_pad* [[$pin getInst] getName]]} { set next [$pin getInst] }
        }
        if {$next eq ""} break
        lappend chain $next
        foreach pin [$next getITerms] {
            if {[$pin isOutputSignal]} { set net [$pin getNet] }
        }
    }
    set step [expr {($pad_top - $pad_bottom) / ([llength $chain] + 1)}]
    set index 1
    foreach inst $chain {
        $inst setLocation $pad_x [expr {round($pad_top - $index * $step)}]
        incr index
    }
}

set target [mean_arrival clk]
set root [get_net -of_objects [get_ports axi_clk]]
set padding 0
while {[mean_arrival axi_clk] < $target - $env(TOP_CLOCK_BALANCE) && $padding < 40} {
    insert_buffer -buffer_cell $env(TOP_CLOCK_PAD_CELL) -net $root -buffer_name axi_clk_pad -net_name axi_clk_pad
    incr padding
    spread_padding
    estimate_parasitics -placement
}
puts [format "cts: %d buffers at the root of axi_clk, mean arrival %.3f ns against %.3f ns for clk" \
    $padding [mean_arrival axi_clk] $target]
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 3 > $env(REPORTS_DIR)/4_1_cts_latency.txt
report_port_skew $env(REPORTS_DIR)/4_1_cts_port_skew.txt

repair_design
repair_timing -setup -setup_margin $env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 >> $env(REPORTS_DIR)/4_1_cts.rpt
lassign [report_port_skew $env(REPORTS_DIR)/4_1_cts_port_skew.txt] port_gap port_over
write_top_metrics 4_1_cts [dict merge [top_cell_figures] [clock_slacks] \
    [dict create port_register_gap_ns $port_gap port_registers_over $port_over]]
save_checkpoint 4_1_cts 1
