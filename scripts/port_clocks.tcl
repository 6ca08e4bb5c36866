source [file dirname [info script]]/timing_session.tcl
if {$mode ne "func"} {
  stop "port clocks are measured in the functional mode, not $mode"
}

# distance of each port register's clock arrival from their mean, as a part of the period or in ps
# the bar is that of the sign-off command's clocks check for this kit (`signoff help timing`, clocks): 5% of
# the period or 30 ps, whichever is larger, so 62.5 ps on clk_core and 500 ps on pclk
set skew_fraction 0.05
set skew_floor 30.0

# the clock tree's own aim for the die's clk_core port registers, tighter than the bar, so that the top's trims
# keep every placement within the 25 ps that each partition budget leaves for it
set flat_core_aim 40.0

# pins that carry no budget against a clock: the clocks, the test controls held still in use, and at the top
# the asynchronous resets, which meet only their synchronizers
set quiet_pins [dict get {part {clk_core scan_en test_mode} flat {clk_core pclk scan_en test_mode rst_core_n presetn}} $level]
set quiet_partition_pins {clk_core scan_en test_mode}

# sinks of each tree: rising-edge registers, without memories and clock gates
set sink_clock {}
set arrival {}
foreach clock $clocks {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $sink_clock $name]} {
      stop "$name takes more than one clock"
    }
    dict set sink_clock $name $clock
    # midway between early and late, each with its derate
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      stop "$name has no clock arrival"
    }
    dict set arrival $name [expr {($early + $late) / 2.0}]
  }
}

# the clock pins of the registers among the pins that a walk found
set unmeasured {}
proc register_clock_pins {pins} {
  global sink_clock unmeasured
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {[dict exists $sink_clock $name]} {
      dict set found $name 1
      continue
    }
    set cell [get_property $pin instance]
    if {![get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set clock_name [get_full_name $clock_pin]
      if {[dict exists $sink_clock $clock_name]} {
        dict set found $clock_name 1
      } else {
        lappend unmeasured $clock_name
      }
    }
  }
  return [dict keys $found]
}

proc registers_behind {inputs outputs} {
  set found {}
  if {[llength $inputs] > 0} {
    lappend found {*}[register_clock_pins [get_fanout -from $inputs -endpoints_only]]
  }
  if {[llength $outputs] > 0} {
    lappend found {*}[register_clock_pins [get_fanin -to $outputs -startpoints_only]]
  }
  return [lsort -unique $found]
}

proc timed_pins {pins quiet direction} {
  lmap pin $pins {
    if {[get_name $pin] in $quiet || [get_property $pin direction] ne $direction} continue
    set pin
  }
}

# port registers by group: the partition's at its south (DFI) and north pins, and at the top the top's own
# registers at its ports; the top's registers at the partitions' pins are shown but not held to the limit,
# since no port budget counts from their arrival
# a walk from a partition's pin stays on one side of it, so each pin is walked inward and outward
set groups {}
set held_groups {}
proc add_group {name pins {held 1}} {
  if {[llength $pins] == 0} {
    stop "no port register in the group $name"
  }
  dict set ::groups $name $pins
  if {$held} {
    lappend ::held_groups $name
  }
}
if {$level eq "part"} {
  set south [get_ports dfi_*]
  set north [get_ports -filter "name !~ dfi_*" *]
  add_group south [registers_behind [timed_pins $south $quiet_pins input] {}]
  add_group north [registers_behind [timed_pins $north $quiet_pins input] [timed_pins $north $quiet_pins output]]
} else {
  set ports [get_ports *]
  add_group "top ports" [registers_behind [timed_pins $ports $quiet_pins input] [timed_pins $ports $quiet_pins output]]
  set inner {}
  foreach partition $partitions {
    set south [get_pins $partition/dfi_*]
    set north [get_pins -filter "name !~ dfi_*" $partition/*]
    set south_in [timed_pins $south $quiet_partition_pins input]
    set north_in [timed_pins $north $quiet_partition_pins input]
    set north_out [timed_pins $north $quiet_partition_pins output]
    add_group "$partition south" [registers_behind $south_in {}]
    add_group "$partition north" [registers_behind $north_in $north_out]
    lappend inner {*}[registers_behind $north_out [concat $south_in $north_in]]
  }
  add_group "top inner" [lsort -unique $inner] 0
}
if {[llength $unmeasured] > 0} {
  stop "[llength [lsort -unique $unmeasured]] port registers are no rising-edge sinks, such as [lrange $unmeasured 0 4]"
}

# arrivals by group and clock
proc spread {pins} {
  set times [lmap pin $pins {dict get $::arrival $pin}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $high [expr {$high - $low}] $mean]
}
set table_file $report_dir/port_clocks_${level}_$corner.rpt
set table [open $table_file w]
puts $table [format "%-16s %-9s %9s %9s %9s %9s %9s  %s" Group Clock Registers "Min (ps)" "Max (ps)" "Spread" "Mean" Limit]
set by_clock {}
dict for {group pins} $groups {
  set held [expr {$group in $held_groups}]
  set of_clock {}
  foreach pin $pins {
    dict lappend of_clock [dict get $sink_clock $pin] $pin
    if {$held} {
      dict lappend by_clock [dict get $sink_clock $pin] $pin
    }
  }
  dict for {clock members} $of_clock {
    puts $table [format "%-16s %-9s %9d %9.1f %9.1f %9.1f %9.1f  %s" $group $clock {*}[spread $members] [expr {$held ? "held" : "shown"}]]
  }
}

# insertion delay over every sink of each tree
puts $table ""
puts $table [format "%-16s %-9s %9s %9s %9s %9s %9s" Insertion Clock Registers "Min (ps)" "Max (ps)" "Spread" "Mean"]
set sinks_of {}
dict for {pin clock} $sink_clock {
  dict lappend sinks_of $clock $pin
}
dict for {clock pins} $sinks_of {
  lassign [spread $pins] count low high width mean
  puts $table [format "%-16s %-9s %9d %9.1f %9.1f %9.1f %9.1f" "all sinks" $clock $count $low $high $width $mean]
  puts [format "insertion: %s %s %s, %d sinks, mean %.1f ps, %.1f to %.1f ps" $level $corner $clock $count $mean $low $high]
}
close $table

# port registers of each clock against the limit
foreach clock $clocks {
  if {![dict exists $by_clock $clock]} {
    stop "no port register takes $clock"
  }
}
dict for {clock pins} $by_clock {
  set pins [lsort -unique $pins]
  lassign [spread $pins] count low high width mean
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($skew_floor, $skew_fraction * $period)}]
  set worst 0.0
  foreach pin $pins {
    set time [dict get $arrival $pin]
    set worst [expr {max($worst, abs($time - $mean))}]
    if {$time == $low} {
      set earliest $pin
    }
    if {$time == $high} {
      set latest $pin
    }
  }
  result [expr {$worst <= $limit}] [format "%s %s %s port registers: %d, arrival %.1f to %.1f ps, spread %.1f ps, at most %.1f ps from their mean %.1f ps (limit %.1f)" \
    $level $corner $clock $count $low $high $width $worst $mean $limit]
  if {$level eq "flat" && $clock eq "clk_core"} {
    result [expr {$worst <= $flat_core_aim}] [format "%s %s %s port registers at most %.1f ps from their mean (the tree's aim %.1f)" \
      $level $corner $clock $worst $flat_core_aim]

    # the top's flow and sign-off count port budgets from the mean of the top's own registers, this check from
    # the die's, and the flow's scan output constraint is set from the gap
    set own [lmap pin [dict get $sinks_of $clock] {
      if {[lsearch -exact $partitions [lindex [split $pin /] 0]] >= 0} continue
      set pin
    }]
    set own_mean [lindex [spread $own] 4]
    puts [format "port_clocks: %s %s %s the top's own %d registers at a mean of %.1f ps, the die's port registers at %.1f ps, offset %.1f ps" \
      $level $corner $clock [llength $own] $own_mean $mean [expr {$own_mean - $mean}]]
  }
  puts "  earliest $earliest, latest $latest"
}
finish port_clocks
