# the scan flop that takes the place of a flop, or NULL for any other cell
proc scan_twin {master} {
  global scan_flop_map
  if {[regexp {^([A-Za-z0-9]+)(_.*)$} [$master getName] -> cell suffix] && [dict exists $scan_flop_map $cell]} {
    return [[ord::get_db] findMaster [dict get $scan_flop_map $cell]$suffix]
  }
  return NULL
}

# each flop becomes its scan twin under its own name, with the scan enable on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set scan_master [scan_twin $master]
    if {$scan_master eq "NULL"} {
      if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
        lappend plain [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  if {[llength $plain] > 0} {
    flow_fail "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# chains run down one half of a column of flops and up the other, so that both ends lie at the north edge
proc stitch_scan_chains {chains} {
  global sync_first_stage
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      set box [$inst getBBox]
      lappend flops [list [$box xCenter] [$box yCenter] $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set middle [expr {[llength $column] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $column 0 $middle-1]] \
      [lsort -integer -index 1 [lrange $column $middle end]]]
    set order [lmap flop $order {lindex $flop 2}]

    # the scan output must not come straight from a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $sync_first_stage [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $net
      }
    }

    # the RTL ties the scan output low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: $count scan flops in $chains chains"
}

# with the tree built, each half of a run of direct hops takes the flops of one clock leaf in a row, so that most hops
# share their clock up to the leaf and meet hold without a buffer; a run ends where the chain meets a port or passes
# a buffer or inverter of placement repair, and its first and last flop keep their places
proc order_chains_by_leaf {} {
  set block [ord::get_db_block]
  set next {}
  set heads {}
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    incr flops
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm SI] ne "NULL"} {
      dict set next [$driver getInst] $inst
    } else {
      lappend heads $inst
    }
  }

  set visited 0
  set before 0
  set after 0
  foreach head $heads {
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    incr visited [llength $run]
    set leaf ""
    foreach flop $run {
      if {[[[$flop findITerm CLK] getNet] getName] ne $leaf} {
        incr before
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
    }

    set groups {}
    set index 0
    foreach flop [lrange $run 1 end-1] {
      set half [expr {2 * $index / [llength $run]}]
      dict lappend groups [list $half [[[$flop findITerm CLK] getNet] getName]] $flop
      incr index
    }
    set order [concat [list $head] {*}[dict values $groups]]
    if {[llength $run] > 1} {
      lappend order [lindex $run end]
    }
    set net [[$head findITerm QN] getNet]
    set leaf ""
    foreach flop $order {
      if {$flop ne $head} {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
      }
      if {[[[$flop findITerm CLK] getNet] getName] ne $leaf} {
        incr after
      }
      set leaf [[[$flop findITerm CLK] getNet] getName]
    }
  }
  if {$visited != $flops} {
    flow_fail "the chains hold $visited of $flops scan flops"
  }
  puts "scan: [llength $heads] runs of direct hops change clock leaf $after times, $before before"
}
