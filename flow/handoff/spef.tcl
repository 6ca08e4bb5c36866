set platform_dir $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set out_dir $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_DB)

# the kit's rules hold a single model, so every corner's file carries the same parasitics
define_process_corner -ext_model_index 0 rcx_patterns
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out_dir/${design}_$corner.spef
}
