# Power grid: Metal1 rails, Metal5 straps, TopMetal1 straps with the supply pins

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/2_3_pins.odb slow

# Supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 and Metal5 both run east-west here, so the rails join the
# TopMetal1 straps through a via stack
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $env(PDN_M5_WIDTH) -pitch $env(PDN_M5_PITCH) \
    -offset $env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer TopMetal1 -width $env(PDN_TM1_WIDTH) -pitch $env(PDN_TM1_PITCH) \
    -offset $env(PDN_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: the SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, so
# Metal5 straps cross them and join the TopMetal1 straps above. The grid has
# no halo, so the core straps still reach the channel rails next to a macro.
define_pdn_grid -name sram -macro -cells $env(MACRO_NAME) -voltage_domains CORE -halo {0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $env(PDN_M5_WIDTH) -pitch $env(PDN_MACRO_M5_PITCH) \
    -offset $env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_4_pdn
