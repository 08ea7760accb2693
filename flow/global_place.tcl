# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_5_scan_swap.odb slow

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $env(DONT_USE_CELLS)

global_placement -timing_driven -routability_driven -density $env(PLACE_DENSITY) \
    -pad_left $env(CELL_PAD_IN_SITES) -pad_right $env(CELL_PAD_IN_SITES)

estimate_parasitics -placement
report_stage 3_1_global_place
save_checkpoint 3_1_global_place
