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

proc read_wire_rc {} {
    source $::env(SET_RC_TCL)
}

# The flow leaves scan_en free, so that shift paths get hold repair, and
# reads the functional SDC otherwise as sign-off does.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    foreach port [env_or FLOW_FREE_PORTS ""] {
        unset_case_analysis [get_ports $port]
    }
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
