set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/latency.tcl

set ::clock_tree_built 1
open_stage route both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/reroute

# partition clocks on extracted wires
# the routed spine arrives 30 to 40 ps earlier than the clock stage estimated it, which left the partitions'
# registers ahead of the top's; trim buffers at the partitions' clock pins bring them back to the top's mean
# less the partitions' insertion delay, with the fast corner kept short of it as at the clock stage
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reroute/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/reroute/$design.spef
}
hold_inputs_at_fast_mean
report_partition_latency reroute
set targets {}
foreach corner {slow fast} {
  dict set targets $corner [expr {[mean_clock_arrival clk_core $corner] - [view_insertion $corner]}]
}
# gaps on extracted wires, then the trim buffers each partition needs by the delay that one adds at each
# corner, taken on estimated wires, since the new buffers have no routes to extract
set gaps {}
foreach name [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ckd_part"] {get_full_name $cell}]] {
  foreach corner {slow fast} {
    dict set gaps $name $corner [expr {[dict get $targets $corner] - [pin_arrival $name/clk_core $corner]}]
  }
}
remove_fillers
global_route -start_incremental
set retrimmed {}
dict for {name gap} $gaps {
  set fence [$block findGroup ${name}_fence]
  set pin_box [[[$block findInst $name] findITerm clk_core] getBBox]
  set load [get_pins $name/clk_core]
  set room {}
  foreach corner {slow fast} {
    dict set room $corner [expr {[dict get $gap $corner] - [dict get $clock_trim_tolerance $corner] - [dict get $clock_trim_early $corner]}]
  }
  if {[dict get $room slow] < 0 || [dict get $room fast] < 0} {
    puts "reroute: $name needs no trim buffer"
    continue
  }
  set needed 1
  set step {}
  for {set count 0} {$count < $clock_trim_limit} {incr count} {
    if {$count > 0 && $count >= $needed} {
      break
    }
    estimate_parasitics -placement
    set before [lmap corner {slow fast} {pin_arrival $name/clk_core $corner}]
    set buffer [get_full_name [insert_buffer -buffer_cell $clock_trim_buffer -load_pins $load \
      -buffer_name clkbuf_retrim_$name -net_name clknet_retrim_$name]]
    set inst [$block findInst $buffer]
    $inst setLocation [expr {round([$pin_box xCenter])}] [$pin_box yMax]
    $fence addInst $inst
    lappend retrimmed $buffer
    set load [get_pins $buffer/A]
    if {$count == 0} {
      estimate_parasitics -placement
      set needed $clock_trim_limit
      foreach corner {slow fast} arrival $before {
        set delay [expr {[pin_arrival $name/clk_core $corner] - $arrival}]
        set needed [expr {min($needed, 1 + int([dict get $room $corner] / $delay))}]
        lappend step [format %.1f $delay]
      }
    }
  }
  puts "reroute: $name retrimmed with $count buffers of $step ps"
}
set_dont_touch $retrimmed
detailed_placement
foreach buffer $retrimmed {
  foreach iterm [[$block findInst $buffer] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reroute/drc_retrim.rpt -verbose 1
puts "reroute: [llength $retrimmed] trim buffers on extracted wires, [detailed_route_num_drvs] markers"

# repair on extracted wires
# hold is repaired only once the partitions are trimmed, since the routed spine leaves them some 40 ps ahead
# of the top at FF until then, and hold buffers on the return outputs then cost setup at SS
repair_on_extracted_wires $setup_margin $hold_margin $platform_dir/rcx_patterns.rules $build_dir/reroute/drc_repair.rpt
puts "reroute: [detailed_route_num_drvs] markers after repair"
set report $build_dir/reroute/drc_repair.rpt

# fill
filler_placement $filler_cells
global_connect

# nets named at the router's markers
proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [lsort -unique [regexp -all -inline {net:(\S+)} $text]]
}

# the router's markers after repair sit where the partitions' north pins meet the top's own ports, and its
# repair rounds undid every attempt there; the wires of the nets at each marker are taken up and routed again
set left -1
for {set round 1} {$round <= $reroute_rounds} {incr round} {
  set names {}
  foreach {match name} [marker_nets $report] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    set left 0
    break
  }
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  global_route -end_incremental
  set report $build_dir/reroute/drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set left [detailed_route_num_drvs]
  puts "reroute: round $round took up $count nets, $left markers left"
}
if {$left != 0} {
  flow_fail "router markers are left after $reroute_rounds rounds"
}

global_connect
save_stage reroute
