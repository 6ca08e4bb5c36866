set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/ckd_top/setup.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/top_floorplan.tcl
set out_dir $::env(IR_GRID_DIR)
file mkdir $out_dir

# a grid with other straps, for a trial
if {[info exists ::env(IR_GRID_CASE)] && $::env(IR_GRID_CASE) ne ""} {
  puts "ir_grid: grid settings from $::env(IR_GRID_CASE)"
  source $::env(IR_GRID_CASE)
}

# partitions alone
set netlist_file $out_dir/partitions.v
set channel_file [open $netlist_file w]
puts $channel_file "module $design ();"
for {set index 0} {$index < $partition_count} {incr index} {
  puts $channel_file "  ckd_part u_part$index ();"
}
puts $channel_file "endmodule"
close $channel_file

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# the first Liberty sets the session's units, and the platform gives layer resistance in kilohms
read_liberty [lindex $slow_libs 0]
read_verilog $netlist_file
link_design $design

set partitions [top_floorplan $site $part_step $channel $south_rows $north_rows $margin]
source $platform_dir/openRoad/make_tracks.tcl

# loads along the bands' rows
# the bands' power is spread over small loads a few microns apart, because a few large loads at the taps
# would put the whole drop into the M1 rails beside them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set part_bottom [[[lindex $partitions 0] getBBox] yMin]
set load_master [[ord::get_db] findMaster $tap_cell]
set load_step [expr {round($load_pitch * $dbu)}]
set south_loads {}
set north_loads {}
set count 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set x_end [[$row getBBox] xMax]
  for {set x [expr {$x + $load_step / 2}]} {$x < $x_end} {incr x $load_step} {
    set load [odb::dbInst_create $block $load_master load_$count]
    incr count
    $load setOrient [$row getOrient]
    $load setLocation $x $y
    $load setPlacementStatus PLACED
    if {$y < $part_bottom} {
      lappend south_loads $load
    } else {
      lappend north_loads $load
    }
  }
}

source $flow_dir/ckd_top/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# resistance
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $upper_layer_resistance
set_layer_rc -layer M9 -resistance $upper_layer_resistance

# power
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$peak_factor * $partition_watts}]
}
foreach {loads watts} [list $south_loads $south_band_watts $north_loads $north_band_watts] {
  foreach load $loads {
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$peak_factor * $watts / [llength $loads]}]
  }
}
set total [expr {$peak_factor * ([llength $partitions] * $partition_watts + $south_band_watts + $north_band_watts)}]
puts [format "ir_grid: %.1f mW in %d partitions and %d south and %d north band loads" \
  [expr {$total * 1e3}] [llength $partitions] [llength $south_loads] [llength $north_loads]]

# bumps
set bumps [open $bump_file]
set pads {}
set columns {}
while {[gets $bumps line] >= 0} {
  if {[regexp {^#.* ([0-9.]+) x ([0-9.]+) um} $line -> width height]} {
    set die [$block getDieArea]
    if {abs($width - [$die getDX] / double($dbu)) > 0.001 || abs($height - [$die getDY] / double($dbu)) > 0.001} {
      flow_fail "the bump map was made for a die of $width x $height um: run the bump map again for this floorplan"
    }
    continue
  }
  if {[string match "name,*" $line]} {
    continue
  }
  set fields [split $line ,]
  lassign $fields name net x y size
  if {[llength $fields] != 5 || $net ni {VDD VSS} || ![string is double -strict $size]} {
    flow_fail "unread line in $bump_file: $line"
  }
  dict lappend pads $net [list $x $y $size]
  lappend columns $x
}
close $bumps

# every pad within the die, and the grid's offset at each placement
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach pad [dict get $pads $net] {
    lassign $pad x y size
    if {$x - $size / 2 < [$die xMin] / double($dbu) || $x + $size / 2 > [$die xMax] / double($dbu)
        || $y - $size / 2 < [$die yMin] / double($dbu) || $y + $size / 2 > [$die yMax] / double($dbu)} {
      flow_fail "bump at $x $y lies off the die: run the bump map again for this floorplan"
    }
  }
}
set columns [lsort -real -unique $columns]
set bump_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set offsets {}
foreach inst $partitions {
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set offset [expr {fmod($left - [lindex $columns 0], $bump_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $bump_pitch}]
  }
  dict set offsets [$inst getName] $offset
}

# feed points for sign-off, on the M9 straps under each pad
set feeds [open $out_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  set points {}
  foreach pad [dict get $pads $net] {
    lassign $pad x y size
    set found 0
    foreach strap $straps {
      set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2.0 / $dbu}]
      if {abs($centre - $x) <= $size / 2} {
        lappend points [format {["M9", %.3f, %.3f]} $centre $y]
        incr found
      }
    }
    if {$found == 0} {
      flow_fail "no $net strap on M9 under the pad at $x $y"
    }
  }
  puts $feeds "sources.$net = \[[join $points {, }]\]"
}
close $feeds

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set sources [open $out_dir/$net.vsrc w]
  foreach pad [dict get $pads $net] {
    lassign $pad x y size
    puts $sources "$x, $y, $size, $volts"
  }
  close $sources
  analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv \
    -enable_em -em_outfile $out_dir/$net.current.csv
}

# worst drop per rail and at each partition
proc read_drops {path volts} {
  set drops {}
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst term layer x y voltage
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      flow_fail "unread line in $path: $line"
    }
    set drop [expr {abs($volts - $voltage) / $::supply_volts * 100.0}]
    if {![dict exists $drops $inst] || $drop > [dict get $drops $inst]} {
      dict set drops $inst $drop
    }
  }
  close $channel
  return $drops
}

set failed 0
set report [open $out_dir/ir_grid.rpt w]
set header [format "%-10s %10s %10s %10s" placement "offset um" "VDD %" "VSS %"]
puts $header
puts $report $header
set vdd_drops [read_drops $out_dir/VDD.voltage.csv $supply_volts]
set vss_drops [read_drops $out_dir/VSS.voltage.csv 0.0]
foreach inst $partitions {
  set name [$inst getName]
  set line [format "%-10s %10.3f %10.3f %10.3f" $name [dict get $offsets $name] \
    [dict get $vdd_drops $name] [dict get $vss_drops $name]]
  puts $line
  puts $report $line
}
foreach {net drops} [list VDD $vdd_drops VSS $vss_drops] {
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  set line [format "ir_grid: %s worst %.3f %% (%.2f mV) at %.2f W, limit %.2f %%" \
    $net $worst [expr {$worst * $supply_volts * 10.0}] $total $drop_limit_pct]
  puts $line
  puts $report $line
  if {$worst > $drop_limit_pct} {
    set failed 1
  }
}
close $report
write_def $out_dir/ir_grid.def

if {$failed} {
  flow_fail "static drop over $drop_limit_pct % of the supply"
}
puts "ir_grid: PASS"
