# Synthesis of one level of the design, run as: gatesyn tools/synth.tcl KEY=VALUE ..
#   top, filelist, sdc, netlist, reports, liberty (list), lef (list), dont_use (list),
#   blackbox (list), clock_gate, threads, define (list of NAME=VALUE), keep_hierarchy (0 or 1)

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected KEY=VALUE, got '$word'"
    }
    set option($key) $value
}
foreach key {top filelist sdc netlist reports liberty lef} {
    if {![info exists option($key)] || $option($key) eq ""} { error "synth.tcl: $key= is missing" }
}
foreach {key default} {dont_use {} blackbox {} clock_gate sg13g2_slgcp_1 threads 8 define {} keep_hierarchy 0} {
    if {![info exists option($key)]} { set option($key) $default }
}
file mkdir $option(reports)
set_thread_count $option(threads)

# Libraries: the slow corner, macros last
read_liberty {*}$option(liberty)
read_lef {*}$option(lef)
set_dont_use -quiet $option(dont_use)

# Sources from the file list
set sources {}
set includes {}
set list_channel [open $option(filelist)]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folders]} {
            lappend includes {*}[split [string trimright $folders +] +]
        } elseif {[regexp {^-I(.+)$} $word -> folder]} {
            lappend includes $folder
        } else {
            lappend sources $word
        }
    }
}
close $list_channel
set rtl_options [list -top $option(top)]
foreach folder $includes { lappend rtl_options -include $folder }
foreach module $option(blackbox) { lappend rtl_options -blackbox $module }
foreach definition $option(define) { lappend rtl_options -define $definition }
read_rtl {*}$rtl_options {*}$sources

# Module hierarchy, kept only for the area of each unit. With -across the
# lanes' multipliers merge into the datapath and the lanes vanish, so the
# borders stay closed.
if {$option(keep_hierarchy)} {
    set_keep_hierarchy -all
}

# Register and polarity rules, so that equivalence and sign-off pair every register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints, then the instantiated clock gates, which stay even where always enabled
read_sdc -read_dir /opt/signoff $option(sdc)
set gates [get_cells -hierarchical -quiet -filter "ref_name == $option(clock_gate)"]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] instantiated clock gates kept"

synthesize -stages [file join $option(reports) stages]

report_results > [file join $option(reports) results.txt]
report_cell_usage > [file join $option(reports) cell_usage.txt]
report_estimate > [file join $option(reports) estimate.txt]
report_checks -path_count 20 > [file join $option(reports) checks.txt]
write_netlist $option(netlist)
