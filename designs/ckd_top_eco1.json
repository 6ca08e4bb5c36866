{
  "top": "ckd_top",
  "files": [
    "build/ckd_top_eco1/src/rtl/ckd_pkg.sv",
    "build/ckd_top_eco1/src/rtl/ckd_clock_gate.sv",
    "build/ckd_top_eco1/src/rtl/ckd_sync.sv",
    "build/ckd_top_eco1/src/rtl/ckd_sram_64x28.sv",
    "build/ckd_top_eco1/src/rtl/ckd_sram_256x32.sv",
    "build/ckd_top_eco1/src/rtl/ckd_capture.sv",
    "build/ckd_top_eco1/src/rtl/ckd_lane.sv",
    "build/ckd_top_eco1/src/rtl/ckd_verdict.sv",
    "build/ckd_top_eco1/src/rtl/ckd_retry.sv",
    "build/ckd_top_eco1/src/rtl/ckd_inflight.sv",
    "build/ckd_top_eco1/src/rtl/ckd_erasure.sv",
    "build/ckd_top_eco1/src/rtl/ckd_return.sv",
    "build/ckd_top_eco1/src/rtl/ckd_part.sv",
    "build/ckd_top_eco1/src/rtl/ckd_reset_bypass.sv",
    "build/ckd_top_eco1/src/rtl/ckd_reset_sync.sv",
    "build/ckd_top_eco1/src/rtl/ckd_apb.sv",
    "build/ckd_top_eco1/src/rtl/ckd_cdc.sv",
    "build/ckd_top_eco1/src/rtl/ckd_registers.sv",
    "build/ckd_top_eco1/src/rtl/ckd_rank_counters.sv",
    "build/ckd_top_eco1/src/rtl/ckd_report.sv",
    "build/ckd_top_eco1/src/rtl/ckd_mark_arbiter.sv",
    "build/ckd_top_eco1/src/rtl/ckd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "build/ckd_top_eco1/src/model/ckd_ref_pkg.sv",
      "build/ckd_top_eco1/src/tb/ckd_tb_pkg.sv",
      "build/ckd_top_eco1/src/tb/ckd_tb.sv"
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
  "model": "build/ckd_top_eco1/src/model/ckd_ref_pkg.sv",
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
