{
  "top": "xtc_part",
  "files": [
    "build/eco/id_rev3/rtl/xtc_pkg.sv",
    "build/eco/id_rev3/rtl/xtc_clock_gate.sv",
    "build/eco/id_rev3/rtl/xtc_sram.sv",
    "build/eco/id_rev3/rtl/xtc_part_lane.sv",
    "build/eco/id_rev3/rtl/xtc_part_datapath.sv",
    "build/eco/id_rev3/rtl/xtc_part_queue.sv",
    "build/eco/id_rev3/rtl/xtc_part_lms.sv",
    "build/eco/id_rev3/rtl/xtc_part_store.sv",
    "build/eco/id_rev3/rtl/xtc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "build/eco/id_rev3/rtl/xtc_reset_sync.sv",
      "build/eco/id_rev3/rtl/xtc_sync_bit.sv",
      "build/eco/id_rev3/rtl/xtc_top_admission.sv",
      "build/eco/id_rev3/rtl/xtc_top_alignment.sv",
      "build/eco/id_rev3/rtl/xtc_top_error.sv",
      "build/eco/id_rev3/rtl/xtc_top_merge.sv",
      "build/eco/id_rev3/rtl/xtc_top_axi.sv",
      "build/eco/id_rev3/rtl/xtc_top_bridge.sv",
      "build/eco/id_rev3/rtl/xtc_top_registers.sv",
      "build/eco/id_rev3/rtl/xtc_top.sv",
      "build/eco/id_rev3/tb/xtc_model_pkg.sv",
      "build/eco/id_rev3/tb/xtc_tb.sv"
    ],
    "inc": [
      "build/eco/id_rev3/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=slots",
      "+test=window",
      "+test=resets",
      "+test=handshake",
      "+test=errors",
      "+test=clear",
      "+test=registers",
      "+test=rewind"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/id_rev3/tb/xtc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xtc_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
