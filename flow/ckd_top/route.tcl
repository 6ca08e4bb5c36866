set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl

set ::clock_tree_built 1
open_stage cts both
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $build_dir/route

# global route
global_route -congestion_report_file $build_dir/route/congestion.rpt -guide_file $build_dir/route/route.guide -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
set cells [llength [[ord::get_db_block] getInsts]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

# repair on extracted wires
repair_on_extracted_wires $setup_margin $hold_margin $platform_dir/rcx_patterns.rules $build_dir/route/drc.rpt
puts "route: [detailed_route_num_drvs] markers after repair"

# fill
filler_placement $filler_cells
global_connect
check_macros
check_supplies -dont_require_terminals

save_stage route
