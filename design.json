{
  "top": "alf_top",
  "files": [
    "rtl/alf_pkg.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_pipe_reg.sv",
    "rtl/alf_sync.sv",
    "rtl/alf_sram_64x256.sv",
    "rtl/alf_sram_256x128.sv",
    "rtl/alf_sram_256x32.sv",
    "rtl/alf_input.sv",
    "rtl/alf_flow_ctrl.sv",
    "rtl/alf_linebuf.sv",
    "rtl/alf_window.sv",
    "rtl/alf_classifier.sv",
    "rtl/alf_coef_store.sv",
    "rtl/alf_fixed_filter.sv",
    "rtl/alf_lane.sv",
    "rtl/alf_output.sv",
    "rtl/alf_ref_stage.sv",
    "rtl/alf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "alf_tb",
    "files": [
      "tb/alf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=h128",
      "+test=ctuwin +seed=1",
      "+test=short2 +seed=1",
      "+test=midwrite +seed=1",
      "+test=packets +seed=1",
      "+test=holds",
      "+test=meet +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/alf_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/alf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
