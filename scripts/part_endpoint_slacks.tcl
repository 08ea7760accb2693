# Hold slack of every partition endpoint near the margin, in one mode at the
# fast corner, with the partition alone on a given netlist and parasitics

set mode $env(SLACKS_MODE)
set corner $env(SLACKS_SIGNOFF_CORNER)
foreach file [list $env(SLACKS_NETLIST) $env(SLACKS_SPEF)] {
    if {![file exists $file]} { error "part_endpoint_slacks.tcl: missing $file" }
}
foreach lib $env(SLACKS_LIBS) { read_liberty $lib }
read_verilog $env(SLACKS_NETLIST)
link_design xtc_part
read_spef $env(SLACKS_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) fast
source constraints/xtc_part.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $env(SLACKS_SPEF)

source [file join [file dirname [info script]] endpoint_slacks.tcl]
write_endpoint_slacks $env(SLACKS_OUTPUT) $env(SLACKS_LIMIT) {}
