set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/ckd_top/setup.tcl
source $flow_dir/common/stage.tcl
set flat_dir $::env(FLAT_IR_FLAT_DIR)
set out_dir $::env(FLAT_IR_DIR)
set bump_file $::env(FLAT_IR_BUMPS)
file mkdir $out_dir
file delete -force $out_dir/analysis.txt
foreach file [list $flat_dir/flat.def $flat_dir/power.tsv $bump_file] {
  if {![file exists $file]} {
    flow_fail "no $file"
  }
}

# limit per rail, in percent of the supply
set flat_limit_pct 3.0

# the memories draw their stated figure at one access per cycle, in place of the power file's
set memory_watts {fakeram7_64x28 1.125e-3 fakeram7_256x32 2.25e-3}

# libraries and the flat layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
dict for {memory watts} $memory_watts {
  read_lef $platform_dir/lef/$memory.lef
}
# the first Liberty sets the session's units, and the platform gives layer resistance in kilohms
read_liberty [lindex $slow_libs 0]
read_def $flat_dir/flat.def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $upper_layer_resistance
set_layer_rc -layer M9 -resistance $upper_layer_resistance

# power, every instance at the peak factor
set block [ord::get_db_block]
set table [open $flat_dir/power.tsv]
gets $table
set total 0.0
set count 0
set memory_count {}
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell watts source
  if {[llength $fields] != 4 || ![string is double -strict $watts]} {
    flow_fail "unread line in $flat_dir/power.tsv: $line"
  }
  if {[dict exists $memory_watts $cell]} {
    set watts [dict get $memory_watts $cell]
    dict incr memory_count $cell
  }
  set watts [expr {$peak_factor * $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
set instances [llength [$block getInsts]]
if {$count != $instances} {
  flow_fail "the power table has $count instances and the layout $instances"
}
puts [format "flat_ir: %.2f mW in %d instances at %.2f times the sign-off power" [expr {$total * 1e3}] $count $peak_factor]

# bumps
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die getDX] / double($dbu)}]
set die_height [expr {[$die getDY] / double($dbu)}]
set bumps [open $bump_file]
set pads {}
while {[gets $bumps line] >= 0} {
  if {[regexp {^#.* ([0-9.]+) x ([0-9.]+) um} $line -> width height]} {
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      flow_fail "the bump map was made for a die of $width x $height um, not $die_width x $die_height um"
    }
    continue
  }
  if {[string match "name,*" $line] || [string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  lassign $fields name net x y size
  if {[llength $fields] != 5 || $net ni {VDD VSS} || ![string is double -strict $size]} {
    flow_fail "unread line in $bump_file: $line"
  }
  if {$x - $size / 2 < 0 || $x + $size / 2 > $die_width || $y - $size / 2 < 0 || $y + $size / 2 > $die_height} {
    flow_fail "bump $name at $x $y lies off the die"
  }
  dict lappend pads $net [list $x $y $size]
}
close $bumps

# every pad over an M9 strap of its own net
foreach net {VDD VSS} {
  if {![dict exists $pads $net]} {
    flow_fail "no $net bump in $bump_file"
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
      }
    }
  }
  foreach pad [dict get $pads $net] {
    lassign $pad x y size
    set found 0
    foreach centre $straps {
      if {abs($centre - $x) <= $size / 2} {
        incr found
      }
    }
    if {$found == 0} {
      flow_fail "no $net strap on M9 under the pad at $x $y"
    }
  }
}

# analysis per rail
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set sources [open $out_dir/$net.vsrc w]
  foreach pad [dict get $pads $net] {
    lassign $pad x y size
    puts $sources "$x, $y, $size, $volts"
  }
  close $sources
  file delete -force $out_dir/$net.voltage.csv $out_dir/$net.errors.txt
  with_output_to_variable messages {
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv \
      -error_file $out_dir/$net.errors.txt
  }
  puts -nonewline $messages

  # the solver's own total shows that every figure above reached its instance
  if {![regexp {Total power\s*:\s*(\S+)} $messages -> solved]} {
    flow_fail "no total power in the analysis of $net"
  }
  if {abs($solved - $total) > 0.01 * $total} {
    flow_fail [format "the analysis of %s took %.4g W, the power table gives %.4g W" $net $solved $total]
  }
  if {[file exists $out_dir/$net.errors.txt] && [file size $out_dir/$net.errors.txt] > 0} {
    flow_fail "the $net grid has unconnected parts, listed in $out_dir/$net.errors.txt"
  }
  if {![file exists $out_dir/$net.voltage.csv]} {
    flow_fail "no voltages written for $net"
  }
}

set summary [open $out_dir/analysis.txt w]
puts $summary "supply_volts\t$supply_volts"
puts $summary "peak_factor\t$peak_factor"
puts $summary "limit_pct\t$flat_limit_pct"
dict for {memory watts} $memory_watts {
  set found [expr {[dict exists $memory_count $memory] ? [dict get $memory_count $memory] : 0}]
  puts $summary [format "note\t%d of %s at %.3g mW each before scaling" $found $memory [expr {$watts * 1e3}]]
}
puts $summary "total_watts\t$total"
puts $summary "nets\tVDD VSS"
puts $summary "die_width\t$die_width"
puts $summary "die_height\t$die_height"
close $summary
puts "flat_ir: analysis done"
