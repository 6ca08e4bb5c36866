source [file dirname [info script]]/../ckd_part/scan.tcl

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      flow_fail "the clock of [$flop getName] has no source"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      flow_fail "the clock of [$flop getName] comes from [$inst getName]"
    }
    set net [$input getNet]
  }
}

# flops in a row of scan hops from a net to a net, with no chain ending on a synchronizer's first stage
proc link_flops {block first_net flops} {
  global sync_first_stage
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && [string match $sync_first_stage [[lindex $flops $last] getName]]} {
    incr last -1
  }
  set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

  set net $first_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }
  return $net
}

# the top's core registers join the chains after u_part7, a column of them to each chain in the order of the
# columns, so that no partition pin is rewired and the partitions' inputs stay as synthesis left them; the apb
# registers make a chain of their own
proc stitch_top_chains {chains} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set flop [list [$box xCenter] [$box yCenter] $inst]
    switch [clock_source $inst] {
      clk_core {lappend core_flops $flop}
      pclk {lappend apb_flops $flop}
      default {flow_fail "[$inst getName] is clocked by neither clk_core nor pclk"}
    }
  }

  set core_flops [lsort -integer -index 0 $core_flops]
  set count [llength $core_flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $core_flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set column [lmap flop $column {lindex $flop 2}]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [link_flops $block $net $column]
  }

  # the apb chain, whose scan output the netlist ties low
  set apb_flops [lmap flop [lsort -integer -index 0 $apb_flops] {lindex $flop 2}]
  set scan_in [$block findBTerm "scan_in\[$chains\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set scan_out [$block findBTerm "scan_out\[$chains\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [link_flops $block $net $apb_flops]
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "scan: $count core flops in $chains chains through the partitions, [llength $apb_flops] apb flops in chain $chains"
}
