# Hand-off netlist with supply pins, or one mode's SDC, of a routed level

source [file join [file dirname [info script]] load.tcl]

set name $env(DESIGN_NAME)
set out $env(HANDOFF_DIR)

read_corners {slow typ fast}
read_db $env(HANDOFF_SOURCE)
foreach {corner spef} $env(HANDOFF_SPEFS) {
    read_spef -corner $corner $spef
}

switch $env(HANDOFF_OUTPUT) {
    netlist {
        write_verilog -include_pwr_gnd $out/${name}_pg.v
    }
    sdc {
        # The SDC is read as sign-off reads it, without the flow's own changes
        # in load.tcl, so the port budgets count from the routed tree's mean
        # arrival and write_sdc gives them as plain numbers and pins.
        set ::clock_tree_built 1
        read_sdc $env(HANDOFF_MODE_SDC)
        set_propagated_clock [all_clocks]
        write_sdc $out/$name.$env(HANDOFF_MODE).sdc
    }
    default {
        error "handoff_views.tcl: unknown output $env(HANDOFF_OUTPUT)"
    }
}
puts "handoff: $name $env(HANDOFF_OUTPUT) [env_or HANDOFF_MODE ""] from [file tail $env(HANDOFF_SOURCE)]"
