# Scan flops, then fences that hold the port registers at the west and east edges

source [file join [file dirname [info script]] scan_swap.tcl]

set dbu [$block getDefUnits]
set floorplan {}
set channel [open $env(REPORTS_DIR)/floorplan.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $channel

# Registers that a port reaches through buffers and inverters alone
proc single_input {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc port_registers {pattern} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set toward_port [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$toward_port || [$master isBlock]} continue
                if {[$master isSequential]} {
                    lappend registers $inst
                } elseif {[single_input $master]} {
                    foreach next [$inst getITerms] {
                        set next_net [$next getNet]
                        if {$next eq $iterm || $next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
                        lappend nets $next_net
                    }
                }
            }
        }
    }
    lsort -unique $registers
}

# A fence keeps its registers in a strip along the edge, beside the spine.
# Other cells may stand in it too, so the port buffers sit between pins and
# registers.
proc fence {name registers x0 x1} {
    global block dbu floorplan env
    set y0 [expr {[dict get $floorplan spine_y0_um] + $env(TOP_PARTITION_HALO)}]
    set y1 [expr {[dict get $floorplan spine_y1_um] - $env(TOP_PARTITION_HALO)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    foreach inst $registers { $region addInst $inst }
    puts [format "fence: %-10s %4d registers from x = %.2f to %.2f um" $name [llength $registers] $x0 $x1]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

set west [port_registers tone_in_*]
set east [concat [port_registers tone_out_*] [port_registers err_in_*]]
if {[llength $west] < 194 || [llength $east] < 323} {
    error "top_scan_swap.tcl: [llength $west] west and [llength $east] east port registers, fewer than the ports"
}
fence west_ports $west $core_x0 [expr {$core_x0 + $env(TOP_WEST_FENCE_WIDTH)}]
fence east_ports $east [expr {$core_x1 - $env(TOP_EAST_FENCE_WIDTH)}] $core_x1

save_checkpoint 2_5_scan_swap
