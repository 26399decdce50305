{
  "top": "plumbago_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_ahb_regs.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_combine.sv",
    "rtl/eq_core_cfg.sv",
    "rtl/eq_demapper.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_late_select.sv",
    "rtl/eq_llr_if.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_sample_if.sv",
    "rtl/eq_sequencer.sv",
    "rtl/eq_soft_mapper.sv",
    "rtl/eq_sram_256x64.sv",
    "rtl/eq_sram_64x256.sv",
    "rtl/eq_sync2.sv",
    "rtl/plumbago_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fabric_clk", "period_ns": 3.333, "target_ns": 3.333}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "plumbago_eq_tb",
    "files": ["tb/plumbago_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases/blocks", "tests/cases/readings"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=stalls",
      "+test=modcfg",
      "+test=swap",
      "+test=tags",
      "+test=framing",
      "+test=resetEdge",
      "+test=coreReset",
      "+test=fabricReset",
      "+test=variance"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "throughput_mvps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
