# Top power grid: Metal1 rails, TopMetal1 straps over the spine and channels,
# TopMetal2 straps over the whole die that also feed the partitions

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_3_pins.odb slow

set floorplan {}
set channel [open $env(REPORTS_DIR)/floorplan.txt]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} { dict set floorplan {*}$line }
}
close $channel

# Supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs at half a pitch apart, offset so that one pair stands in
# the channels, whose rows no other strap reaches
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set mouth [expr {([dict get $floorplan channel_x0_um] + [dict get $floorplan channel_x1_um]) / 2}]
set tm1_width $env(TOP_PDN_TM1_WIDTH)
set tm1_pitch $env(TOP_PDN_TM1_PITCH)
set tm1_offset [expr {fmod($mouth - $tm1_pitch / 4 - $tm1_width / 2 - $core_x0, $tm1_pitch)}]
set tm1_offset [expr {round($tm1_offset / 0.01) * 0.01}]
puts [format "pdn: TopMetal1 %.2f um wide at a pitch of %.2f um from %.2f um" $tm1_width $tm1_pitch $tm1_offset]

# Core grid. TopMetal2 straps are wider than 5 um, so VDD and VSS stand half a
# pitch apart, which keeps every TopMetal2 gap far above the 5 um that the
# kit asks for beside a wide line.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $env(TOP_PDN_TM2_WIDTH) -pitch $env(TOP_PDN_TM2_PITCH) \
    -offset $env(TOP_PDN_TM2_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions bring their supply pins up on TopMetal1, so the TopMetal2 straps
# that cross them only need vias
define_pdn_grid -name partitions -macro -cells xtc_part -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn 1
