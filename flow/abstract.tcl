# Views of a laid-out partition for the top: abstract LEF, netlist and one corner's timing model

source [file join [file dirname [info script]] load.tcl]
set corner $env(VIEW_CORNER)
load_checkpoint $env(VIEW_SOURCE) $corner

set block [ord::get_db_block]
set name $env(DESIGN_NAME)
set views $env(RESULTS_DIR)

# A routed source is extracted and its tree propagated; a placed one keeps ideal clocks
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# Sign-off times the slow and fast corners on the nominal extraction's
# capacitance scaled by 1.12 and 0.88, so each view is written from the same
# scaled copy. The slow view's minimum period, which is the clock period less
# the worst setup slack inside, read 0.08 ns short on nominal wires.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $env(EXTRACTION_RULES)
    set spef $views/${name}_nominal_$corner.spef
    write_spef $spef
    set factor [dict get $env(RC_CORNER_SCALE) $corner]
    if {$factor != 1.0} {
        scale_spef_capacitance $spef $views/${name}_$corner.spef $factor
        file delete $spef
        set spef $views/${name}_$corner.spef
    }
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "abstract: $name from [file tail $env(VIEW_SOURCE)], corner $corner, [expr {$routed ? "extracted" : "placement"}] parasitics"

if {"lef" in $env(VIEW_OUTPUTS)} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
if {"netlist" in $env(VIEW_OUTPUTS)} {
    write_verilog $views/$name.v
}
if {"liberty" in $env(VIEW_OUTPUTS)} {
    puts [format "abstract: worst setup slack %.3f ns, hold %.3f ns inside the partition" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
}
