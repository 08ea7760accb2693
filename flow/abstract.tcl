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
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $env(EXTRACTION_RULES)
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
    write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
}
