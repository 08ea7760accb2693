# Hold slack of every endpoint near the margin of one level alone, in one
# mode and corner, on a given netlist and parasitics; the top reads the
# partition through its timing view

set design $env(SLACKS_DESIGN)
set mode $env(SLACKS_MODE)
foreach file [concat [list $env(SLACKS_NETLIST) $env(SLACKS_SPEF)] $env(SLACKS_LIBS)] {
    if {![file exists $file]} { error "level_endpoint_slacks.tcl: missing $file" }
}
foreach lib $env(SLACKS_LIBS) { read_liberty $lib }
read_verilog $env(SLACKS_NETLIST)
link_design $design
read_spef $env(SLACKS_SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $env(SLACKS_SIGNOFF_CORNER)
set ::env(SIGNOFF_ROLE) $env(SLACKS_ROLE)
source constraints/$design.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_spef $env(SLACKS_SPEF)

source [file join [file dirname [info script]] endpoint_slacks.tcl]
write_endpoint_slacks $env(SLACKS_OUTPUT) $env(SLACKS_LIMIT) {}
