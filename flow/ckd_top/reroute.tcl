set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl

set ::clock_tree_built 1
open_stage route both
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/reroute

# nets named at the router's markers
proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  return [lsort -unique [regexp -all -inline {net:(\S+)} $text]]
}

# the router's markers after repair sit where the partitions' north pins meet the top's own ports, and its
# repair rounds undid every attempt there; the wires of the nets at each marker are taken up and routed again
set report $build_dir/route/drc.rpt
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
