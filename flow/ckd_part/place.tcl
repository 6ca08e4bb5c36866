set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/scan.tcl

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
check_supplies

# a first placement gives the chains their order
global_placement -density $place_density
stitch_scan_chains $scan_chains
check_constraints

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# the bands beside the memory pins only steer global placement; the legality check counts the taps under them as faults
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_macros
check_supplies
check_constraints

save_stage place
write_def $build_dir/place/$design.def
write_verilog -remove_cells [list $tap_cell] $build_dir/place/$design.v

# slow corner on placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/place/paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place/hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $tap_cell && ![[$inst getMaster] isBlock]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts [format "place: %d cells without taps and memories, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

# congestion of a global route on a copy
puts "routable: [check_routability -report_file $build_dir/place/congestion.rpt]"
