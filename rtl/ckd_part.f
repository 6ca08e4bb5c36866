rtl/ckd_pkg.sv
rtl/ckd_clock_gate.sv
rtl/ckd_sync.sv
rtl/ckd_sram_64x28.sv
rtl/ckd_sram_256x32.sv
rtl/ckd_capture.sv
rtl/ckd_lane.sv
rtl/ckd_verdict.sv
rtl/ckd_retry.sv
rtl/ckd_inflight.sv
rtl/ckd_erasure.sv
rtl/ckd_return.sv
rtl/ckd_part.sv
