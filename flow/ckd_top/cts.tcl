set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/latency.tcl
source $flow_dir/scan.tcl

open_stage place both
set_routing_layers -signal $signal_layers -clock $clock_layers

# no repair against crosstalk, which no limit asks for; on global routes it put 3,278 buffers on the nets
# into the partitions, in the band that also holds the port buffers
skip_crosstalk_repair

# the platform prices clock wires at 51 ohm/um, the trunks' M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

# clock trees of clk_core and pclk
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1
report_partition_latency cts

# partition clocks against the top's registers
# the tree builder balances the top's registers against the latest register in each partition, which left
# the partitions' registers 50 to 65 ps early at the fast corner and their paths into the top's registers
# short of hold; buffers ahead of each partition's clock pin bring the middle of its insertion delay level
# with the top's mean
set block [ord::get_db_block]
set trim_buffers {}
set targets {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[mean_clock_arrival clk_core $corner] - [view_insertion $corner]}]
}
foreach partition [get_cells -filter "ref_name == ckd_part"] {
  set name [get_full_name $partition]
  set load [get_pins $name/clk_core]
  set fence [$block findGroup ${name}_fence]
  for {set count 0} {1} {incr count} {
    set early 1
    foreach corner {slow fast} {
      set gap [expr {[dict get $targets $corner] - [pin_arrival $name/clk_core $corner]}]
      if {$gap < [dict get $clock_trim_tolerance $corner]} {
        set early 0
      }
    }
    if {!$early} {
      break
    }
    if {$count == $clock_trim_limit} {
      flow_fail "the clock pin of $name is still early behind $count trim buffers"
    }
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_trim_buffer -load_pins $load \
      -buffer_name clkbuf_trim_$name -net_name clknet_trim_$name]]
    lappend trim_buffers $buffer
    $fence addInst [$block findInst $buffer]
    estimate_parasitics -placement
    set load [get_pins $buffer/A]
  }
  puts "cts: $name clocked behind $count trim buffers"
}
set_dont_touch $trim_buffers
report_partition_latency cts
order_chains_by_leaf

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_macros
check_supplies -dont_require_terminals

# the top's constraints still leave the reset ports and a few inputs untimed, so check_setup is kept in a
# report here, not made a failure
with_output_to_variable untimed {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops
}
file mkdir $build_dir/cts
set report [open $build_dir/cts/check_setup.rpt w]
puts -nonewline $report $untimed
close $report
puts "cts: check_setup lists [llength [regexp -all -inline -line {^  \S+} $untimed]] ports or endpoints"

save_stage cts

estimate_parasitics -placement
report_clock_skew -digits 1
report_partition_latency cts
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/cts/paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/cts/hold.rpt
report_cts -out_file $build_dir/cts/tree.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
