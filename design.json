{
  "top": "cerise_rdoq",
  "files": [
    "rtl/cerise_sync.sv",
    "rtl/cerise_reset_sync.sv",
    "rtl/cerise_clock_gate.sv",
    "rtl/cerise_bank_ram.sv",
    "rtl/cerise_quantizer.sv",
    "rtl/cerise_distortion.sv",
    "rtl/cerise_rate_table.sv",
    "rtl/cerise_rate_lookup.sv",
    "rtl/cerise_trellis.sv",
    "rtl/cerise_traceback.sv",
    "rtl/cerise_lane.sv",
    "rtl/cerise_bank_control.sv",
    "rtl/cerise_input.sv",
    "rtl/cerise_ahb_slave.sv",
    "rtl/cerise_config_send.sv",
    "rtl/cerise_config_receive.sv",
    "rtl/cerise_rdoq.sv"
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
    "files": ["tb/models/cerise_ram_probe_pkg.sv", "tb/cerise_tb_pkg.sv", "tb/cerise_tb_ahb.sv", "tb/cerise_tb_coder.sv",
              "tb/cerise_tb_source.sv", "tb/cerise_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases", "rtl/cerise_rdoq.sv"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency84", "+test=slow_coder", "+test=framing", "+test=tables", "+test=config",
                 "+test=saturation", "+test=reset_clk", "+test=reset_hclk", "+test=reset_both", "+test=ahb", "+test=vectors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cerise_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/cerise_rdoq_func.sdc", "constraints/cerise_rdoq_shift.sdc"]},
  "goal": {"figure": "bench_units_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
