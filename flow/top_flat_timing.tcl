# Flat timing of the whole block in one mode and corner, with both levels' final netlists and each level's parasitics

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_path $env(FLAT_REPORT)
set parasitics [expr {[info exists env(FLAT_PARASITICS)] ? $env(FLAT_PARASITICS) : "signoff"}]

# Each level's netlist and parasitics come from its sign-off run, which must
# have judged the level's present layout, so that every layout is timed on
# the same extraction. A landing check without sign-off runs reads the flow's
# own extraction for both levels instead (FLAT_PARASITICS=flow).
proc level_files {level_dir signoff_dir signoff_corner} {
    set def $level_dir/final.def
    if {$::parasitics eq "flow"} {
        set netlist $level_dir/final.v
        set spef $level_dir/final_$::corner.spef
        set source flow
    } else {
        set report $signoff_dir/report.json
        set netlist $signoff_dir/layout/final.v
        set spef $signoff_dir/parasitics/$signoff_corner.spef
        foreach file [list $report $netlist $spef] {
            if {![file exists $file]} { error "top_flat_timing.tcl: no sign-off $file for $level_dir" }
        }
        set stream [open $report]
        set text [read $stream]
        close $stream
        set present [lindex [exec sha256sum $def] 0]
        if {![regexp "final\\.def\": *\"$present\"" $text]} {
            error "top_flat_timing.tcl: $signoff_dir did not judge the present $def"
        }
        set source sign-off
    }
    foreach file [list $netlist $spef] {
        if {![file exists $file]} { error "top_flat_timing.tcl: missing $file" }
    }
    return [list $netlist $spef $source]
}

proc read_parasitics {spef args} {
    read_spef {*}$args $spef
}

lassign [level_files $env(FLAT_TOP_DIR) $env(FLAT_TOP_SIGNOFF) $env(FLAT_SIGNOFF_CORNER)] \
    top_netlist top_spef top_source
lassign [level_files $env(FLAT_PART_DIR) $env(FLAT_PART_SIGNOFF) $env(FLAT_SIGNOFF_CORNER)] \
    part_netlist part_spef part_source
puts "flat_timing: top from $top_source, $top_netlist, $top_spef"
puts "flat_timing: partition from $part_source, $part_netlist, $part_spef"

# Design
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_verilog $part_netlist
read_verilog $top_netlist
link_design xtc_top

# Parasitics of the top, then of each partition copy
read_parasitics $top_spef
set copies [get_cells -filter "ref_name == xtc_part" *]
if {[llength $copies] != 4} { error "top_flat_timing.tcl: [llength $copies] partition copies, not 4" }
foreach copy $copies {
    read_parasitics $part_spef -path [get_full_name $copy]
}

# Constraints as sign-off reads them: the mode's SDC with the tree built,
# propagated clocks, on-chip variation and the asynchronous and gating checks
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $env(FLAT_SIGNOFF_CORNER)
set ::env(SIGNOFF_ROLE) $corner
source constraints/xtc_top.$mode.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SDC asked for arrivals before the loads were final, so the parasitics
# are read again, as sign-off does
read_parasitics $top_spef
foreach copy $copies {
    read_parasitics $part_spef -path [get_full_name $copy]
}

# Where a path lies: inside one partition, across a partition's edge, or in
# the top alone
proc owner {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_part[0-9]+)/} $name -> copy]} { return $copy }
    return top
}

proc path_class {path} {
    set from [owner [get_property $path startpoint]]
    set to [owner [get_property $path endpoint]]
    if {$from eq "top" && $to eq "top"} { return top }
    if {$from eq $to} { return partition }
    return crossing
}

set lines {}
set worst_ends {}
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    lappend lines [format "%-6s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns" $mode $corner $kind $worst $total]

    # Worst endpoint of each class, among the endpoints nearest to failing
    set ends [find_timing_paths -path_delay $side -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    set classes {}
    foreach end $ends {
        set class [path_class $end]
        if {[dict exists $classes $class]} continue
        dict set classes $class $end
    }
    foreach class {partition crossing top} {
        if {![dict exists $classes $class]} {
            lappend lines [format "%-6s %-5s %-5s %-9s none among the %d worst endpoints" $mode $corner $kind $class [llength $ends]]
            continue
        }
        set end [dict get $classes $class]
        lappend lines [format "%-6s %-5s %-5s %-9s %8.3f ns  %s -> %s" $mode $corner $kind $class \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
        lappend worst_ends $side [get_property $end endpoint]
    }
}

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
foreach line $lines { puts "flat_timing: $line" }

# Hold slack of each endpoint inside the partitions, for the hold margin's gaps
if {[info exists env(FLAT_ENDPOINTS)] && $env(FLAT_ENDPOINTS) ne ""} {
    source [file join [file dirname [info script]] .. scripts endpoint_slacks.tcl]
    write_endpoint_slacks $env(FLAT_ENDPOINTS) $env(FLAT_ENDPOINT_LIMIT) {}
}

file delete -force $report_path.paths
foreach {side pin} $worst_ends {
    report_checks -path_delay $side -to $pin -format full_clock_expanded -digits 3 >> $report_path.paths
}
