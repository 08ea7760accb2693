# Every flop becomes its scan twin, with the scan enable on SCE

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_4_pdn.odb slow

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet $env(SCAN_ENABLE)]
if {$scan_en eq "NULL"} { error "scan_swap.tcl: no net $env(SCAN_ENABLE)" }

# Plain flop to scan flop, pin for pin; D, CLK, RESET_B, Q and Q_N keep their nets
set twins {}
foreach {plain scan} $env(SCAN_TWINS) {
    set master [$db findMaster $scan]
    if {$master eq "NULL"} { error "scan_swap.tcl: no master $scan" }
    dict set twins $plain $master
}

# The twins have two pins more, so each flop is made anew under its own name
proc swap_to_scan {block inst master scan_en} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        swap_to_scan $block $inst [dict get $twins $name] $scan_en
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && $name ni $env(SCAN_KEEP_CELLS)} {
        lappend left "[$inst getName] ($name)"
    }
}
puts "scan_swap: $swapped flops now scan flops"
if {[llength $left]} {
    error "scan_swap.tcl: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
}

global_connect
save_checkpoint 2_5_scan_swap
