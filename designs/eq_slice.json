{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/eq_sync.sv",
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_64x256.sv",
    "rtl/eq_slice.sv",
    "rtl/eq_slice_decision.sv",
    "rtl/eq_slice_fir.sv",
    "rtl/eq_slice_gradient.sv",
    "rtl/eq_slice_window_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kokako_eq_tb",
    "files": [
      "rtl/eq_burst_control.sv",
      "rtl/eq_detector.sv",
      "rtl/eq_est_average.sv",
      "rtl/eq_est_channel.sv",
      "rtl/eq_est_cmul.sv",
      "rtl/eq_est_dft.sv",
      "rtl/eq_est_idft.sv",
      "rtl/eq_est_interp.sv",
      "rtl/eq_est_mmse.sv",
      "rtl/eq_est_reciprocal.sv",
      "rtl/eq_est_timing.sv",
      "rtl/eq_est_twiddle.sv",
      "rtl/eq_estimator.sv",
      "rtl/eq_input.sv",
      "rtl/eq_lms.sv",
      "rtl/eq_output.sv",
      "rtl/eq_regfile.sv",
      "rtl/eq_regfile_clk.sv",
      "rtl/eq_regfile_hclk.sv",
      "rtl/eq_station.sv",
      "rtl/kokako_eq.sv",
      "tb/kokako_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_w0",
    "plusargs": [
      "+test=workload",
      "+test=min_gap",
      "+test=busy",
      "+test=late_window",
      "+test=missed",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=both_resets",
      "+test=quiet_gap",
      "+test=payload_repeat",
      "+test=phases",
      "+test=early_window"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kokako_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "models/fakeram7_64x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eq_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
