set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/latency.tcl
source $flow_dir/../common/checks.tcl

set ::clock_tree_built 1
open_stage cts both
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/route

# global route
global_route -congestion_report_file $build_dir/route/congestion.rpt -guide_file $build_dir/route/route.guide -verbose
estimate_parasitics -global_routing
hold_inputs_at_fast_mean
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
set cells [llength [[ord::get_db_block] getInsts]]
# hold waits for the extracted wires: on global routes the tree read up to 140 ps later than after the clock
# stage, and hold repair there filled the north band with 1,768 buffers and left an overflow of 681 tracks
repair_design
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells added on global routes"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# detailed route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1
puts "route: [detailed_route_num_drvs] markers after detailed routing"

# fill
filler_placement $filler_cells
global_connect
check_macros
check_supplies -dont_require_terminals

save_stage route
