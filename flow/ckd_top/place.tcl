set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/scan.tcl

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement gives the chains their order
global_placement -density $place_density
stitch_top_chains $scan_chains

# a buffer at every port
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "place: [expr {[llength [$block getInsts]] - $cells}] port buffers"

# placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# partitions in place, cells legal, port buffers on their port's side, every supply pin on its net
check_macros
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set strays {}
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {([[$bterm getBBox] yMin] > $middle) != ([[$buffer getBBox] yMin] > $middle)} {
    lappend strays [$bterm getName]
  }
}
if {[llength $strays] > 0} {
  flow_fail "[llength $strays] port buffers stand across the die from their ports, such as [lrange $strays 0 4]"
}
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    flow_fail "the $net grid is not whole: $message"
  }
}

save_stage place
write_def $build_dir/place/$design.def

# timing at the slow corner with placement parasitics
# the partitions' paths end at their timing models' pins, so each class of path is read apart
set partition_cells [get_cells -filter "ref_name == ckd_part"]
set top_registers [lmap cell [all_registers -cells] {
  if {[get_property $cell ref_name] eq "ckd_part"} {
    continue
  }
  set cell
}]
set report_file $build_dir/place/timing.rpt
set report [open $report_file w]
close $report
foreach {title from to} [list \
    "ports to partitions" [all_inputs] $partition_cells \
    "partitions to ports" $partition_cells [all_outputs] \
    "partitions to the top's registers" $partition_cells $top_registers \
    "the top's registers to partitions" $top_registers $partition_cells \
    "the top's registers" $top_registers $top_registers \
    "ports to the top's registers" [all_inputs] $top_registers \
    "the top's registers to ports" $top_registers [all_outputs]] {
  foreach delay {max min} {
    with_output_to_variable paths {
      report_checks -path_delay $delay -from $from -to $to -group_path_count 3 -fields {slew cap fanout} -digits 1
    }
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $paths] {set value}]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts [format "place: %-36s %s slack %s ps" $title $delay $slack]
    set report [open $report_file a]
    puts $report "\n# $title, $delay\n$paths"
    close $report
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
