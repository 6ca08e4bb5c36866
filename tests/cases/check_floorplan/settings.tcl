source flow/ckd_part/setup.tcl
set signal_layers M2-M7
set scan_chains 8
