{
  "top": "zrop",
  "files": [
    "rtl/zrop_sram_256x128.sv",
    "rtl/zrop_sram_64x256.sv",
    "rtl/zrop_clock_gate.sv",
    "rtl/zrop_sync.sv",
    "rtl/zrop_reset_sync.sv",
    "rtl/zrop_input.sv",
    "rtl/zrop_hiz.sv",
    "rtl/zrop_tags.sv",
    "rtl/zrop_hazard.sv",
    "rtl/zrop_rmw.sv",
    "rtl/zrop_compress.sv",
    "rtl/zrop_decompress.sv",
    "rtl/zrop_fill_evict.sv",
    "rtl/zrop_axi.sv",
    "rtl/zrop_dispatch.sv",
    "rtl/zrop_ring.sv",
    "rtl/zrop_regs.sv",
    "rtl/zrop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": true}],
  "bench": {
    "top": "zrop_tb",
    "files": ["tb/zrop_tb_pkg.sv", "tb/zrop_tb_ring_node.sv", "tb/zrop_tb_l2.sv", "tb/zrop_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fill_evict",
      "+test=hazards",
      "+test=depth",
      "+test=commands",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=min_resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/zrop_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/zrop_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
