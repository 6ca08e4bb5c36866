proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# the top's own registers of a core chain, in chain order, back from its scan output to the last partition
proc own_segment {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      flow_fail "eco: chain $chain has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      break
    }
    if {[$inst findITerm SI] ne "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      flow_fail "eco: chain $chain passes [$inst getName], which is neither a register nor a buffer"
    }
    set net [$input getNet]
  }
  return $flops
}

proc share {count chains index} {
  return [expr {($index + 1) * $count / $chains - $index * $count / $chains}]
}

proc eco_stitch {registers} {
  global scan_chains eco_chain_keep_head eco_chain_keep_tail
  set block [ord::get_db_block]

  # segments and the share of new registers that keeps the plan's columns
  set segments {}
  set released 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [own_segment $chain]
    lappend segments $flops
    incr released [llength $flops]
  }
  set total [expr {$released + [llength $registers]}]
  set quotas {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend quotas [expr {[share $total $scan_chains $chain] - [share $released $scan_chains $chain]}]
  }

  # new registers by column, left to right, like the released chains
  set by_x [lsort -integer -index 0 [lmap inst $registers {list [[$inst getBBox] xCenter] $inst}]]
  set position 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $segments $chain]
    for {set count 0} {$count < [lindex $quotas $chain]} {incr count} {
      set inst [lindex $by_x $position 1]
      incr position
      set box [$inst getBBox]

      # the nearest link away from the ends
      set best -1
      set best_distance 1e30
      set last [expr {[llength $flops] - 1 - $eco_chain_keep_tail}]
      for {set index $eco_chain_keep_head} {$index < $last} {incr index} {
        set other [[lindex $flops $index] getBBox]
        set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      if {$best < 0} {
        flow_fail "eco: chain $chain has no link for [$inst getName]"
      }
      set ahead [lindex $flops $best]
      set behind [lindex $flops [expr {$best + 1}]]

      set link [[$behind findITerm SI] getNet]
      [$behind findITerm SI] disconnect
      [$inst findITerm SI] connect $link
      set output [[$inst findITerm QN] getNet]
      [$behind findITerm SI] connect $output
      set enable [[$ahead findITerm SE] getNet]
      [$inst findITerm SE] connect $enable
      set flops [linsert $flops [expr {$best + 1}] $inst]
    }
    puts "eco: chain $chain takes [lindex $quotas $chain] new registers, [llength $flops] of the top's own"
  }

}
