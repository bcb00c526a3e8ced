{
  "top": "splitter",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/lut_ram.sv",
    "rtl/accum_ram.sv",
    "rtl/lane_front.sv",
    "rtl/update_xbar.sv",
    "rtl/merge_queue.sv",
    "rtl/accum_bank.sv",
    "rtl/drain.sv",
    "rtl/sequencer.sv",
    "rtl/axi_slave.sv",
    "rtl/splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "axi_aclk", "period_ns": 17.40, "target_ns": 17.40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "splitter_tb",
    "files": ["tb/splitter_model.sv", "tb/splitter_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=isolated",
      "+test=showers",
      "+test=drain_burst",
      "+test=core_reset",
      "+test=resets +verilator+rand+reset+2",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+4 +seed=4",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+6 +seed=6",
      "+test=tags +verilator+rand+reset+2 +verilator+seed+4 +seed=4",
      "+test=tags +verilator+rand+reset+2 +verilator+seed+6 +seed=6",
      "+test=lut_rewrite",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/splitter_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
