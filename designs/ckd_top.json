{
  "top": "ckd_top",
  "files": [
    "rtl/ckd_pkg.sv",
    "rtl/ckd_clock_gate.sv",
    "rtl/ckd_sync.sv",
    "rtl/ckd_sram_64x28.sv",
    "rtl/ckd_sram_256x32.sv",
    "rtl/ckd_capture.sv",
    "rtl/ckd_lane.sv",
    "rtl/ckd_verdict.sv",
    "rtl/ckd_retry.sv",
    "rtl/ckd_inflight.sv",
    "rtl/ckd_erasure.sv",
    "rtl/ckd_return.sv",
    "rtl/ckd_part.sv",
    "rtl/ckd_reset_bypass.sv",
    "rtl/ckd_reset_sync.sv",
    "rtl/ckd_apb.sv",
    "rtl/ckd_cdc.sv",
    "rtl/ckd_registers.sv",
    "rtl/ckd_rank_counters.sv",
    "rtl/ckd_report.sv",
    "rtl/ckd_mark_arbiter.sv",
    "rtl/ckd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ckd_tb",
    "files": [
      "model/ckd_ref_pkg.sv",
      "tb/ckd_tb_pkg.sv",
      "tb/ckd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=framing",
      "+test=marks",
      "+test=test_mode",
      "+test=write_hazard",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=leak",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ckd_ref_pkg.sv",
  "macros": [
    "ckd_part",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ckd_top/setup.tcl",
    "sdc": [
      "constraints/ckd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codewords_per_kcycle",
    "claimed": 8000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
