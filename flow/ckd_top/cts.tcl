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
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
unset_dont_use [get_lib_cells [concat $clock_buffers [list $clock_delay_buffer]]]

# the partitions' clock pins leave the clock while the tree is built, since they go on a spine of their own
# below; as sinks with their views' insertion delay they make the tree builder delay the top's registers
# inside the tree, over four times the buffers that the top's registers alone take
foreach cell [get_cells -filter "ref_name == ckd_part"] {
  [[$block findInst [get_full_name $cell]] findITerm clk_core] disconnect
}

# the tree's root beside the clock port
# a strong buffer below the port, under the spine's root, starts the tree, since the tree builder may place
# its own root far from the port, where the port's wire slows the clock and the far half of the tree lags
set tree_root [get_full_name [insert_buffer -buffer_cell [lindex $clock_buffers end] -net clk_core \
  -buffer_name clkbuf_tree_root -net_name clknet_tree_root]]
set tree_root [$block findInst $tree_root]
$tree_root setLocation [expr {round([$port_box xCenter] - [[$tree_root getMaster] getWidth] / 2.0)}] \
  [expr {round([$port_box yMin] - 8 * $row_height)}]
$tree_root setPlacementStatus PLACED
[$block findGroup centre_fence] addInst $tree_root
detailed_placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
hold_inputs_at_fast_mean
report_clock_skew -digits 1

# partition clocks against the top's registers
# the tree builder balances each partition's clock pin against the latest register inside it, over branches
# whose long wires leave the fast corner behind; it put four pins 45 to 55 ps late there, which cost 4,618
# hold buffers on the DFI inputs, and partitions hung on its trunk slowed the whole tree by 140 ps once routed;
# the pins go instead on a spine of their own from the clock port, a root buffer, a branch buffer over each half of the die
# and a leaf buffer at each pin, and trim buffers then bring the middle of each partition's insertion delay level
# with the top's mean less that delay, within the settings' margin at each corner; the spine's root buffer
# below the port keeps its wires off the port's net, which feeds the tree too
set dbu [$block getDbUnitsPerMicron]
proc spine_buffer {name master x y input group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
  [$buffer findITerm Y] connect $output
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $output
}

set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ckd_part"] {get_full_name $cell}]]
set band_bottom [expr {[[[$block findInst [lindex $partitions 0]] getBBox] yMax] + 2 * $row_height}]
set root_net [spine_buffer clkbuf_spine_root $clock_spine_root [$port_box xCenter] \
  [expr {[$port_box yMin] - 4 * $row_height}] [$port getNet] [$block findGroup centre_fence]]
set half [expr {[llength $partitions] / 2}]
set trim_buffers {clkbuf_spine_root}
foreach side {west east} members [list [lrange $partitions 0 $half-1] [lrange $partitions $half end]] {
  set left [[[$block findInst [lindex $members 0]] getBBox] xMin]
  set right [[[$block findInst [lindex $members end]] getBBox] xMax]
  set branch [spine_buffer clkbuf_spine_$side $clock_spine_branch [expr {($left + $right) / 2.0}] $band_bottom \
    $root_net NULL]
  lappend trim_buffers clkbuf_spine_$side
  foreach name $members {
    set partition_pin [[$block findInst $name] findITerm clk_core]
    set pin_box [$partition_pin getBBox]
    set leaf [spine_buffer clkbuf_spine_$name $clock_spine_leaf [$pin_box xCenter] [$pin_box yMax] $branch \
      [$block findGroup ${name}_fence]]
    $partition_pin connect $leaf
    lappend trim_buffers clkbuf_spine_$name
  }
}
estimate_parasitics -placement
report_partition_latency spine

# the top's registers wait where the tree came out too fast for the spine
# each delay buffer goes ahead of the tree's root, off the spine's path, until every partition's pin arrives
# ahead of its target at both corners
set tree_root [lsearch -inline -not -exact [lmap iterm [[$port getNet] getITerms] {[$iterm getInst] getName}] clkbuf_spine_root]
set tree_load [get_pins $tree_root/A]
for {set count 0} {1} {incr count} {
  set late 0
  foreach corner {slow fast} {
    set target [expr {[mean_clock_arrival clk_core $corner] - [view_insertion $corner] - [dict get $clock_trim_early $corner]}]
    foreach name $partitions {
      if {[pin_arrival $name/clk_core $corner] > $target} {
        set late 1
      }
    }
  }
  if {!$late} {
    break
  }
  if {$count == $clock_delay_limit} {
    flow_fail "the partitions' clock pins are still late behind $count delay buffers at the tree's root"
  }
  set buffer [get_full_name [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $tree_load \
    -buffer_name clkbuf_delay_tree -net_name clknet_delay_tree]]
  lappend trim_buffers $buffer
  estimate_parasitics -placement
  set tree_load [get_pins $buffer/A]
}
puts "cts: the top's tree waits behind $count delay buffers"
set_dont_use $dont_use

set targets {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[mean_clock_arrival clk_core $corner] - [view_insertion $corner]}]
}

foreach name $partitions {
  set fence [$block findGroup ${name}_fence]
  set load [get_pins $name/clk_core]
  for {set count 0} {1} {incr count} {
    set early 1
    foreach corner {slow fast} {
      set gap [expr {[dict get $targets $corner] - [pin_arrival $name/clk_core $corner]}]
      if {$gap < [dict get $clock_trim_tolerance $corner] + [dict get $clock_trim_early $corner]} {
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
hold_inputs_at_fast_mean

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
