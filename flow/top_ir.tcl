# Static drop of the top's grid under the top's own cells at the slow corner.
# The partitions' timing views carry no power, so their currents are left out.

source [file join [file dirname [info script]] load.tcl]
load_checkpoint $env(RESULTS_DIR)/3_3_detail_place.odb slow
estimate_parasitics -placement

set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD
analyze_power_grid -net VSS
report_power
