rtl/xtc_pkg.sv
rtl/xtc_clock_gate.sv
rtl/xtc_sram.sv
rtl/xtc_part_lane.sv
rtl/xtc_part_datapath.sv
rtl/xtc_part_queue.sv
rtl/xtc_part_lms.sv
rtl/xtc_part_store.sv
rtl/xtc_part.sv
