# every endpoint, input and output is timed and every register has a clock
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops
  }
  puts -nonewline $report
  if {[string trim $report] ne ""} {
    flow_fail "the constraints leave endpoints, ports or registers untimed; see check_setup above"
  }
}

# every supply pin is on its net and both nets are whole grids; a grid fed by bumps has no terminals and
# is checked with -dont_require_terminals
proc check_supplies {args} {
  set block [ord::get_db_block]
  global_connect
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose] > 0} {
    flow_fail "[llength $loose] supply pins not on VDD or VSS, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      flow_fail "the $net grid is not whole: $message"
    }
  }
}

# memories fixed inside the core, apart from each other, and every cell legal
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      flow_fail "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "[$inst getName] lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        flow_fail "[$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[catch {check_placement -verbose} message]} {
    flow_fail "the placement is not legal: $message"
  }
}
