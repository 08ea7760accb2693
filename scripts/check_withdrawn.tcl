#!/usr/bin/env tclsh
# Fails on any netlist, DEF or GDS below a folder that names a withdrawn
# macro, and on any of the files named after the folder that is missing

set script_dir [file dirname [file normalize [info script]]]
set root [expr {[llength $argv] ? [lindex $argv 0] : "build"}]
set required [lrange $argv 1 end]
if {![file isdirectory $root]} {
    puts stderr "check_withdrawn: no folder $root"
    exit 1
}

# Files the flow must have written are read even where the search below
# would miss them, and one that is absent or empty fails the check
set missing 0
foreach path $required {
    if {![file isfile $path] || [file size $path] == 0} {
        puts stderr "check_withdrawn: $path is missing or empty"
        incr missing
    }
}
if {$missing} {
    puts stderr "check_withdrawn: FAIL, $missing required file(s) missing"
    exit 1
}

set withdrawn {}
set channel [open [file join $script_dir withdrawn_macros.txt]]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend withdrawn $line }
}
close $channel
if {![llength $withdrawn]} {
    puts stderr "check_withdrawn: the list of withdrawn macros is empty"
    exit 1
}

set patterns {*.v *.sv *.vg *.v.gz *.def *.def.gz *.gds *.gds.gz *.gdsii *.oas}

proc scan_folder {folder} {
    global patterns
    set files {}
    foreach path [glob -nocomplain -directory $folder -types f {*}$patterns] {
        lappend files $path
    }
    foreach sub [glob -nocomplain -directory $folder -types d *] {
        lappend files {*}[scan_folder $sub]
    }
    return $files
}

# Files are read in overlapping chunks, so large GDS streams stay out of memory
proc names_macro {path names} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set overlap [tcl::mathfunc::max {*}[lmap name $names { string length $name }]]
    set tail ""
    set hits {}
    while {![eof $channel]} {
        set text "$tail[read $channel 4194304]"
        foreach name $names {
            if {$name ni $hits && [string first $name $text] >= 0} { lappend hits $name }
        }
        set tail [string range $text end-$overlap end]
    }
    close $channel
    return $hits
}

set files [lsort -unique [lmap path [concat [scan_folder $root] $required] { file normalize $path }]]
if {![llength $files]} {
    puts stderr "check_withdrawn: no netlist, DEF or GDS below $root"
    exit 1
}
set failed 0
foreach path $files {
    foreach name [names_macro $path $withdrawn] {
        puts stderr "check_withdrawn: $path names $name"
        incr failed
    }
}
if {$failed} {
    puts stderr "check_withdrawn: FAIL, $failed file(s) name a withdrawn macro"
    exit 1
}
puts "check_withdrawn: PASS, [llength $files] file(s) below $root, [llength $required] of them required, name no withdrawn macro"
