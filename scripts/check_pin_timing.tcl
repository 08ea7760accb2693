# Worst setup and hold slack at every port of a level at one corner, timed
# either on the routed layout with its extracted parasitics or on the level's
# timing model alone, for the comparison in check_views.py

source [file join [file dirname [info script]] .. flow load.tcl]

set name $env(DESIGN_NAME)
set corner $env(CHECK_CORNER)

# Layout: the routed database and the flow's SPEF of this corner. Model: the
# Liberty view in a wrapper whose ports meet the model's pins one to one.
if {$env(CHECK_SOURCE) eq "layout"} {
    read_corners $corner
    read_db $env(CHECK_ODB)
    read_spef $env(CHECK_SPEF)
} else {
    read_liberty $env(CHECK_MODEL)
    set buses {}
    foreach pin [get_lib_pins */$name/*] {
        set pin_name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.*)\[(\d+)\]$} $pin_name -> base index]} {
            if {[dict exists $buses $base]} {
                lassign [dict get $buses $base] direction low high
                set low [expr {min($low, $index)}]
                set high [expr {max($high, $index)}]
            } else {
                set low $index
                set high $index
            }
            dict set buses $base [list $direction $low $high]
        } else {
            dict set buses $pin_name [list $direction "" ""]
        }
    }
    set wrapper $env(CHECK_WORK)/${name}_model_check.v
    set stream [open $wrapper w]
    puts $stream "module ${name}_model_check ([join [dict keys $buses] {, }]);"
    dict for {port spec} $buses {
        lassign $spec direction low high
        puts $stream [expr {$low eq "" ? "  $direction $port;" : "  $direction \[$high:$low\] $port;"}]
    }
    set connections [lmap port [dict keys $buses] { string cat ".$port" "($port)" }]
    puts $stream "  $name block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${name}_model_check
}

# The constraints the views were written with, then every port budget moved
# to the clock edge itself. The layout counts its budgets from the tree's
# mean arrival and the model from its clock pin, so only budgets at zero
# compare the same paths on both sides.
set ::clock_tree_built 1
read_constraints

set written $env(CHECK_WORK)/${name}_$env(CHECK_SOURCE)_$corner.sdc
write_sdc $written
set budgets {}
set stream [open $written]
while {[gets $stream line] >= 0} {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.+)\}\]$} $line -> kind clock port]} {
        dict set budgets $port [list $kind $clock]
    }
}
close $stream
if {![dict size $budgets]} { error "check_pin_timing.tcl: no port budget found in $written" }
set unbudgeted [lsort [lmap port [get_ports *] {
    set port_name [get_full_name $port]
    if {[dict exists $budgets $port_name]} continue
    set port_name
}]]
dict for {port spec} $budgets {
    lassign $spec kind clock
    unset_${kind}_delay -clock $clock [get_ports $port]
    set_${kind}_delay 0.0 -clock $clock [get_ports $port]
}

set stream [open $env(CHECK_REPORT) w]
foreach port [lsort [dict keys $budgets]] {
    set object [get_ports $port]
    puts $stream "$port [lindex [dict get $budgets $port] 0] [get_property $object slack_max] [get_property $object slack_min]"
}
close $stream
puts "check_pin_timing: $name $env(CHECK_SOURCE) at $corner, [dict size $budgets] ports compared,\
    [llength $unbudgeted] without a port budget left out: [join $unbudgeted {, }]"
