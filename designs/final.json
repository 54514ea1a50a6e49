{
  "top": "cerise_rdoq",
  "files": [
    "build/final/rtl/cerise_sync.sv",
    "build/final/rtl/cerise_reset_sync.sv",
    "build/final/rtl/cerise_clock_gate.sv",
    "build/final/rtl/cerise_bank_ram.sv",
    "build/final/rtl/cerise_quantizer.sv",
    "build/final/rtl/cerise_distortion.sv",
    "build/final/rtl/cerise_weighting.sv",
    "build/final/rtl/cerise_rate_table.sv",
    "build/final/rtl/cerise_rate_lookup.sv",
    "build/final/rtl/cerise_trellis.sv",
    "build/final/rtl/cerise_traceback.sv",
    "build/final/rtl/cerise_lane.sv",
    "build/final/rtl/cerise_bank_control.sv",
    "build/final/rtl/cerise_input.sv",
    "build/final/rtl/cerise_ahb_slave.sv",
    "build/final/rtl/cerise_config_send.sv",
    "build/final/rtl/cerise_config_receive.sv",
    "build/final/rtl/cerise_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.122, "target_ns": 1.122},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cerise_tb",
    "files": [
      "build/final/tb/models/cerise_ram_probe_pkg.sv",
      "build/final/tb/cerise_tb_pkg.sv",
      "build/final/tb/cerise_tb_ahb.sv",
      "build/final/tb/cerise_tb_coder.sv",
      "build/final/tb/cerise_tb_source.sv",
      "build/final/tb/cerise_tb.sv"
    ],
    "inc": ["build/final/tb"],
    "data": ["tests/cases", "eco/cases", "rtl/cerise_rdoq.sv"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency84",
      "+test=slow_coder",
      "+test=framing",
      "+test=tables",
      "+test=config",
      "+test=saturation",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_both",
      "+test=ahb",
      "+test=vectors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cerise_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cerise_rdoq_func.sdc", "constraints/cerise_rdoq_shift.sdc"]},
  "goal": {"figure": "bench_units_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
