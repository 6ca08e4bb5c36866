# the steps of continuous integration, in order; sourced by scripts/ci.sh

# function: lock, design description, bench, coverage and mutants of both levels, side by side
start_job function_top signoff_only ckd_top lock,design,bench,coverage,mutants "$build/signoff/ckd_top.function"
start_job function_part signoff_only ckd_part lock,design,bench,coverage,mutants "$build/signoff/ckd_part.function"
step function_top finish_job function_top
step function_part finish_job function_part
step fourstate make fourstate
step bench_mutations make bench-mutations
step part_hold make part-hold
step part_hold_case make part-hold-case
step cdc_reset make cdc-reset
step cdc_reset_case make cdc-reset-case

# partition: synthesis, floorplan, placement and its checks
step synth_part make synth-part
step place_part make place-part
step check_floorplan_part make check-floorplan-part
step check_floorplan_case make check-floorplan-case
# scan shift and four-state runs on the placed netlist, whose chains are stitched
step scan_part make scan-part PART_FINAL_NETLIST="$build/ckd_part/place/ckd_part.v"
step scan_case make scan-case PART_FINAL_NETLIST="$build/ckd_part/place/ckd_part.v"
step fourstate_netlist_part make fourstate-netlist-part PART_FINAL_NETLIST="$build/ckd_part/place/ckd_part.v"
step equivalence_part make equivalence-part NETLIST="$build/ckd_part/place/ckd_part.v"
step early_part signoff_early ckd_part "$build/ckd_part/place/ckd_part.def" "$build/signoff/ckd_part.early"

# top: synthesis against the partition as a black box, and its constraints on the placed partition's views
step views_part make views-part
step views_part_case make views-part-case
step synth_top make synth-top
step early_top signoff_early ckd_top "$build/ckd_top/synth/ckd_top.v" "$build/signoff/ckd_top.early"
