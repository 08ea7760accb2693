# Fill cells, detailed route on Metal2 to Metal5, and the router's own check

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/5_1_grt.odb {slow typ fast}

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
set_dont_use $env(DONT_USE_CELLS)

# Plain fill only, placed ahead of the router: the kit's decap cells break M1.b
filler_placement $env(FILL_CELLS)
global_connect
check_placement

detailed_route -output_drc $env(REPORTS_DIR)/5_2_drt_violations.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer $env(MAX_ROUTING_LAYER) -verbose 1

# One round of repair on the extracted wires: a long net read up to 0.75 ns
# later, and slower in slew, than its global route had foretold. The fill
# makes way for the new cells, and the router goes on from the wires it keeps.
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(RESULTS_DIR)/5_2_drt_first.spef
read_corner_parasitics $env(RESULTS_DIR)/5_2_drt_first.spef
puts "detail_route: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns before repair"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
filler_placement $env(FILL_CELLS)
global_connect
check_placement
detailed_route -output_drc $env(REPORTS_DIR)/5_2_drt_violations.rpt -bottom_routing_layer $env(MIN_ROUTING_LAYER) \
    -top_routing_layer $env(MAX_ROUTING_LAYER) -verbose 1

set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"

# The database is written before extraction, which drops the router's patches
save_checkpoint 5_2_drt 1

check_antennas -report_file $env(REPORTS_DIR)/5_2_drt_antenna.rpt
report_wire_length -detailed_route -summary
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(RESULTS_DIR)/5_2_drt.spef
read_corner_parasitics $env(RESULTS_DIR)/5_2_drt.spef
report_stage 5_2_drt
write_metrics 5_2_drt
set metrics [open $env(REPORTS_DIR)/5_2_drt.metrics a]
puts $metrics "router_violations $violations"
close $metrics
