#!/usr/bin/env tclsh
# Appends one row to runs/runs.csv from a level's metrics, those of detailed placement by default
# usage: runs_row.tcl RUN LEVEL STAGE BUILD_DIR [METRICS]

lassign $argv run level stage folder metrics_name
if {[llength $argv] ni {4 5}} {
    puts stderr "usage: runs_row.tcl RUN LEVEL STAGE BUILD_DIR \[METRICS\]"
    exit 2
}
if {$metrics_name eq ""} { set metrics_name 3_3_detail_place }

set metrics_path [file join $folder reports $metrics_name.metrics]
if {![file exists $metrics_path]} {
    puts stderr "runs_row: no $metrics_path"
    exit 1
}
set channel [open $metrics_path]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set metrics {*}$line }
}
close $channel

# Overflow of the last global placement
set overflow -
set log [file join $folder logs 3_1_global_place.log]
if {[file exists $log]} {
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
        regexp {Final overflow:\s+([0-9.]+)} $line -> overflow
    }
    close $channel
}

set commit [string trim [exec git rev-parse --short HEAD]]
if {[string trim [exec git status --porcelain --untracked-files=no -- Makefile flow constraints tools scripts]] ne ""} {
    append commit +
}
set row [list $run [clock format [clock seconds] -format %Y-%m-%d] $level $stage \
    [dict get $metrics setup_wns_slow] [dict get $metrics setup_tns_slow] \
    [expr {min([dict get $metrics hold_wns_slow], [dict get $metrics hold_wns_fast])}] \
    $overflow [expr {[dict exists $metrics router_violations] ? [dict get $metrics router_violations] : "-"}] \
    [dict get $metrics cell_area_um2] [dict get $metrics cells] \
    [format %.1f [expr {100 * [dict get $metrics utilization]}]] $commit]

set csv runs/runs.csv
if {![file exists $csv]} {
    set channel [open $csv w]
    puts $channel "run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct,commit"
    close $channel
}
set channel [open $csv a]
puts $channel [join $row ,]
close $channel
puts [join $row ,]
