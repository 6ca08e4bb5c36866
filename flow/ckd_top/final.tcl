set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/latency.tcl

set ::clock_tree_built 1
open_stage reroute both
set_wire_rc -clock -layer $clock_wire_layer
set final_dir $build_dir/final
file mkdir $final_dir

# port nets by their ports' names
# the scan chains left the names scan_out[j] on nets inside, and the netlist names each port's net after its
# port, so the netlist and the parasitics would disagree
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set holder [$block findNet [$bterm getName]]
  if {$holder ne "NULL"} {
    $holder rename [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]chain
  }
  $net rename [$bterm getName]
  puts "final: net [$bterm getName] renamed after its port"
}

# fences only steered placement, and the placement check of the final DEF stops on them (a vector index out
# of range), so the final views carry no regions or groups
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# layout views
# extraction drops the router's patches from the database, so the database and the DEF are written first
global_connect
check_macros
check_supplies -dont_require_terminals
save_stage final
write_def $final_dir/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $final_dir/$design.v

# parasitics
# the kit has one set of extraction rules, so both corners read the same file
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design.spef
}

report_partition_latency final
hold_inputs_at_fast_mean

# timing on extracted wires
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $final_dir/paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $final_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
