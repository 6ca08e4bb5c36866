set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/scan.tcl

open_stage place both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform prices clock wires at 51 ohm/um, the trunks' M5 has 19
set_wire_rc -clock -layer $clock_wire_layer

# a buffer at every port
# sign-off wants each port to meet buffers or inverters alone; those that placement repair buffered keep theirs
set_opt_config -keep_port_buffers 1
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] eq "clk_core"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  # the port keeps its net, whose name is the port's in the netlist, and the logic moves to a new one
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [expr {min([$pin_box xMin], [[$block getCoreArea] xMax] - [$port_buffer_master getWidth])}] \
    [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [$port_buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
detailed_placement
puts "cts: $port_buffers ports buffered"

# memories leave the tree while it is built
# the tree builder would give them a branch of their own, clocked far from the registers around them, which costs
# hold buffers at every memory pin; each joins the register tree once it stands
set memory_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $memory_clock_pin]
    lappend memory_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# the clock net above a leaf buffer, walked up through the tree's own buffers to the net it was built on
proc tree_root {leaf} {
  set net [[$leaf findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# each memory gets a copy of the nearest leaf buffer of its own clock, fed from that leaf's input and placed at
# the memory's pin edge, so that its clock arrives with the registers' around it
foreach {pin clock_net} $memory_clocks {
  set memory [$pin getInst]
  set pin_box [$pin getBBox]
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [tree_root $inst] ne $clock_net} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    flow_fail "no leaf of the tree on [$clock_net getName] for [$memory getName]"
  }
  set name clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set memory_box [$memory getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[$pin_box xCenter] < [$memory_box xCenter]} {
    set x [expr {[$memory_box xMin] - $gap - [[$best getMaster] getWidth]}]
  } else {
    set x [expr {[$memory_box xMax] + $gap}]
  }
  $buffer setLocation $x [$pin_box yCenter]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set memory_net [odb::dbNet_create $block clknet_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  puts [format "cts: %s clocked by %s, a copy of %s at %.1f um" [$memory getName] $name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
global_connect
order_chains_by_leaf

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_macros
check_supplies
check_constraints

save_stage cts

estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/cts/paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $build_dir/cts/hold.rpt
report_cts -out_file $build_dir/cts/tree.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
