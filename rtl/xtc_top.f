rtl/xtc_pkg.sv
rtl/xtc_clock_gate.sv
rtl/xtc_reset_sync.sv
rtl/xtc_sync_bit.sv
rtl/xtc_top_admission.sv
rtl/xtc_top_alignment.sv
rtl/xtc_top_error.sv
rtl/xtc_top_merge.sv
rtl/xtc_top_axi.sv
rtl/xtc_top_bridge.sv
rtl/xtc_top_registers.sv
rtl/xtc_top.sv
