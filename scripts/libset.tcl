#!/usr/bin/env tclsh
# Library set of the design, derived from the installed IHP SG13G2 kit

set script_dir [file dirname [file normalize [info script]]]
set out_dir [file normalize [lindex $argv 0]]
if {$out_dir eq "" || [llength $argv] != 1} {
    puts stderr "usage: libset.tcl OUT_DIR"
    exit 2
}
if {![info exists env(PDK_ROOT)]} {
    puts stderr "libset: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set stdcell [file join $kit sg13g2_stdcell]
set sram [file join $kit sg13g2_sram]

proc read_list {path} {
    set names {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    close $channel
    return $names
}

proc install {from to_dir} {
    if {![file isfile $from]} {
        puts stderr "libset: missing kit file $from"
        exit 1
    }
    file copy -force $from $to_dir
}

# Corners by role
# The kit characterizes the SRAMs at -55 C for the fast corner, so the macro
# views pair with the standard cells' -40 C fast corner.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}

set withdrawn [read_list [file join $script_dir withdrawn_macros.txt]]

# Only an earlier library set is ever deleted
if {[file exists $out_dir] && [llength [glob -nocomplain -directory $out_dir *]]
        && ![file exists [file join $out_dir manifest.txt]]} {
    puts stderr "libset: $out_dir holds files but no manifest.txt, refusing to replace it"
    exit 1
}
file delete -force $out_dir
file mkdir $out_dir

# Standard cells
install [file join $stdcell lef sg13g2_tech.lef] $out_dir
install [file join $stdcell lef sg13g2_stdcell.lef] $out_dir
install [file join $stdcell gds sg13g2_stdcell.gds] $out_dir
install [file join $stdcell verilog sg13g2_stdcell.v] $out_dir
install [file join $stdcell verilog sg13g2_udp.v] $out_dir
install [file join $stdcell cdl sg13g2_stdcell.cdl] $out_dir
foreach {role names} $corners {
    install [file join $stdcell lib sg13g2_stdcell_[lindex $names 0].lib] $out_dir
}

# SRAM shapes: every macro that has a LEF in the kit, less the withdrawn ones
set shapes {}
foreach lef [lsort [glob -directory [file join $sram lef] *.lef]] {
    set shape [file rootname [file tail $lef]]
    if {$shape in $withdrawn} {
        puts "libset: $shape is withdrawn and left out"
        continue
    }
    lappend shapes $shape
}
foreach shape $shapes {
    install [file join $sram lef $shape.lef] $out_dir
    install [file join $sram gds $shape.gds] $out_dir
    install [file join $sram verilog $shape.v] $out_dir
    install [file join $sram cdl $shape.cdl] $out_dir
    foreach {role names} $corners {
        install [file join $sram lib ${shape}_[lindex $names 1].lib] $out_dir
    }
}

# Behavioural cores that the SRAM models share
foreach model [glob -directory [file join $sram verilog] RM_IHPSG13_*_core_*.v] {
    install $model $out_dir
}

# No withdrawn name may reach the set, by file name or by content
set found 0
foreach path [glob -directory $out_dir *] {
    set channel [open $path rb]
    set text [read $channel]
    close $channel
    foreach shape $withdrawn {
        if {[string first $shape [file tail $path]] >= 0 || [string first $shape $text] >= 0} {
            puts stderr "libset: $path names withdrawn macro $shape"
            incr found
        }
    }
}
if {$found} { exit 1 }

set manifest [open [file join $out_dir manifest.txt] w]
puts $manifest "kit $kit"
puts $manifest "shapes [llength $shapes]"
foreach shape $shapes { puts $manifest "shape $shape" }
foreach {role names} $corners { puts $manifest "corner $role $names" }
close $manifest
puts "libset: [llength $shapes] SRAM shapes and the standard cells in $out_dir"
