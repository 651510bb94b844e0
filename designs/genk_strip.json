{
  "top": "genk_strip",
  "files": [
    "rtl/common/genk_pkg.sv",
    "rtl/common/genk_clock_gate.sv",
    "rtl/common/genk_ram_estimate.sv",
    "rtl/common/genk_ram_threshold.sv",
    "rtl/strip/genk_allocator.sv",
    "rtl/strip/genk_amb_intake.sv",
    "rtl/strip/genk_estimate.sv",
    "rtl/strip/genk_load_report.sv",
    "rtl/strip/genk_mapper.sv",
    "rtl/strip/genk_mean_update.sv",
    "rtl/strip/genk_qualifier.sv",
    "rtl/strip/genk_strip.sv",
    "rtl/strip/genk_strip_ctl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "genk_strip_tb",
    "files": [
      "tb/genk_tb_pkg.sv",
      "tb/genk_strip_scoreboard.sv",
      "tb/genk_strip_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=thresholds",
      "+test=allocation",
      "+test=shorts",
      "+test=resets",
      "+test=status",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/genk_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/genk_strip/config.mk",
    "sdc": [
      "constraints/genk_strip.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
