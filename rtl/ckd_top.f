-f rtl/ckd_part.f
rtl/ckd_reset_bypass.sv
rtl/ckd_reset_sync.sv
rtl/ckd_apb.sv
rtl/ckd_cdc.sv
rtl/ckd_registers.sv
rtl/ckd_rank_counters.sv
rtl/ckd_report.sv
rtl/ckd_mark_arbiter.sv
rtl/ckd_top.sv
