{
  "top": "cfr_slice",
  "files": [
    "rtl/cfr_beam_multiply.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_coef_ram.sv",
    "rtl/cfr_delay_ram.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_booth_encode.sv",
    "rtl/cfr_booth_multiply.sv",
    "rtl/cfr_tap_multiply.sv",
    "rtl/cfr_kernel_lane.sv",
    "rtl/cfr_power.sv",
    "rtl/cfr_peak_detector.sv",
    "rtl/cfr_projection.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_ring_node.sv",
    "rtl/cfr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cfr_slice_tb",
    "files": ["tb/cfr_ring_driver.sv", "tb/cfr_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring_banks",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=limits",
      "+test=peak_sign",
      "+test=tag_wrap",
      "+test=kmiss",
      "+test=rerank",
      "+test=reset_sweep",
      "+test=reset_stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeram7_64x28", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cfr_slice.tcl", "sdc": ["constraints/cfr_slice_func.sdc"]},
  "goal": {"figure": "bench_samples_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
