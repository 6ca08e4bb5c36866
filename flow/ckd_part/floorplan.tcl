set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
read_constraints
set_dont_use $dont_use

# outline from the netlist with its flops already swapped for scan flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_twin $master] ne "NULL"} {
    set master [scan_twin $master]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$row_site getWidth]) / $dbu}]
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set sites $outline_sites
set rows $outline_rows
puts [format "floorplan: the netlist asks for %.1f um2 of core at %.0f%%, the frozen core holds %.1f um2" \
  $core_area [expr {$utilization * 100}] [expr {$sites * $site_width * $rows * $row_height}]]

# a row of margin at the short edges keeps the outer rails inside the die
initialize_floorplan -site $site -rows $rows -sites $sites -core_space [list $row_height $row_height 0 0]
source $platform_dir/openRoad/make_tracks.tcl
set width [expr {$sites * $site_width}]
set core_top [expr {($rows + 1) * $row_height}]
set die_height [expr {($rows + 2) * $row_height}]
puts [format "floorplan: cells %.1f um2, memories %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $cell_area $macro_area $width [expr {$rows * $row_height}] $rows $sites $width $die_height]

# memories
set tables {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $table_master} {
    lappend tables $inst
  } elseif {$name eq $map_master} {
    set map $inst
  }
}
if {[llength $tables] != 2 || ![info exists map]} {
  flow_fail "expected two $table_master and one $map_master, found [llength $tables] tables"
}
foreach table $tables {
  if {[string match $table_a_pattern [string map {\\ {}} [$table getName]]]} {
    set table_a $table
  } else {
    set table_b $table
  }
}
if {![info exists table_a] || ![info exists table_b]} {
  flow_fail "exactly one $table_master must match $table_a_pattern"
}

# placement snaps a memory to the tracks of its pins, so it goes a pitch lower where the snap took it above its top
proc place_memory {inst x top orient} {
  global dbu
  set master [$inst getMaster]
  set pin_layer [[lindex [[lindex [[lindex [$master getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
  set y [expr {$top - double([$master getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {[[$inst getBBox] yMax] > round($top * $dbu)} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - double([$pin_layer getPitch]) / $dbu}]] -orientation $orient
  }
  return [expr {double([[$inst getBBox] yMin]) / $dbu}]
}

# tables at the north corners and the map below table B, all with their pins toward the logic
set table_width [expr {double([[$table_a getMaster] getWidth]) / $dbu}]
set map_width [expr {double([[$map getMaster] getWidth]) / $dbu}]
place_memory $table_a 0 $core_top MY
set table_y [place_memory $table_b [expr {$width - $table_width}] $core_top R0]
place_memory $map [expr {$width - $map_width}] [expr {$table_y - $macro_halo}] R0
foreach inst [list $table_a $table_b $map] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# rows, taps and room beside the memory pins
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set buffer_master [[ord::get_db] findMaster $hold_buffer_cell]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
foreach inst [list $table_a $table_b $map] {
  set box [$inst getBBox]
  set pins 0
  set pin_x 0.0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr pins
      set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
    }
  }
  set west_pins [expr {$pin_x / $pins - [$box xMin] < [$box getDX] / 2}]
  set top [expr {min($core_top, double([$box yMax]) / $dbu + $macro_halo)}]
  set bottom [expr {double([$box yMin]) / $dbu - $macro_halo}]
  set band [expr {$pins * $hold_buffers_per_pin * $buffer_area / (($top - $bottom) * (1.0 - $pin_band_density / 100.0))}]
  if {$west_pins} {
    set right [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set left [expr {$right - $band}]
  } else {
    set left [expr {double([$box xMax]) / $dbu + $macro_halo}]
    set right [expr {$left + $band}]
  }
  create_blockage -region [list $left $bottom $right $top] -max_density $pin_band_density
  puts [format "floorplan: %d pins of %s, band %.2f to %.2f um at %d%%" $pins [$inst getName] $left $right $pin_band_density]
}

source $flow_dir/pdn.tcl

# pins go on the free tracks of the pin layers along an edge, spread evenly and in the order given
proc place_edge_pins {pins edge left right} {
  global block dbu die_height pin_layers width pin_corner_clearance
  # the router reaches a pin at the die's corner on M4 and runs out of the die
  set left [expr {max($left, $pin_corner_clearance)}]
  set right [expr {min($right, $width - $pin_corner_clearance)}]
  set y [expr {$edge eq "top" ? $die_height : 0.0}]
  set slots {}
  foreach layer_name $pin_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set blocked {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
              lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      foreach box [[$inst getMaster] getObstructions] {
        if {[$box getTechLayer] eq $layer} {
          set outline [$inst getBBox]
          lappend blocked [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set edge_y [expr {round($y * $dbu)}]
    foreach x [[$block findTrackGrid $layer] getGridX] {
      if {$x < $left * $dbu || $x > $right * $dbu} {
        continue
      }
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        set clearance [expr {[$layer getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] $dbu] + [$layer getWidth] / 2}]
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $edge_y >= $y0 - $dbu && $edge_y <= $y1 + $dbu} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $x $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < [llength $pins]} {
    flow_fail "[llength $pins] pins but [llength $slots] free tracks on the $edge edge from $left to $right um"
  }
  set step [expr {double([llength $slots]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer_name
    place_pin -pin_name $pin -layer $layer_name -location [list [expr {double($x) / $dbu}] $y] -force_to_die_boundary
    incr index
  }
}

# DFI on the south edge in device order, subchannel A west and B east, each valid in the middle of its half
proc device_order {port} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[scan [$bterm getName] "$port\[%d\]%s" bit rest] == 1} {
      # bit 40 * beat + 4 * device + dq
      lappend bits [list [expr {$bit % 40 / 4}] [expr {$bit / 40}] [expr {$bit % 4}] [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $bits]]] {lindex $bit 3}]
}
set half [expr {$width / 2}]
foreach sub {a b} left [list 0 $half] {
  set pins [device_order dfi_rddata_$sub]
  place_edge_pins [linsert $pins [expr {[llength $pins] / 2}] dfi_rddata_valid_$sub] bottom $left [expr {$left + $half}]
}

# north edge, west to east: read issue and retry, the return line on either side of the clock, correction, error report and mark port
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
set line [lsearch -all -inline -glob $ports {ret_data*}]
set line_half [expr {[llength $line] / 2}]
set control [lsearch -all -inline -regexp $ports {^(rst_core_n|scan_|test_mode)}]
set control_half [expr {[llength $control] / 2}]
set west [concat \
  [lsearch -all -inline -regexp $ports {^(rdi|rty)_}] \
  [lsearch -all -inline -regexp $ports {^ret_(valid|tag|status)}] \
  [lrange $line 0 $line_half-1] \
  [lrange $control 0 $control_half-1]]
set east [concat \
  [lrange $control $control_half end] \
  [lrange $line $line_half end] \
  [lsearch -all -inline -glob $ports {ret_cor_*}] \
  [lsearch -all -inline -regexp $ports {^(err|mrk)_}]]
set placed [concat [lsearch -all -inline -glob $ports {dfi_*}] $west clk_core $east]
if {[llength [lsort -unique $placed]] != [llength $ports]} {
  flow_fail "pins without a side: [lmap port $ports {if {$port in $placed} continue; set port}]"
}
place_pin -pin_name clk_core -layer M5 -location [list $half $die_height] -force_to_die_boundary
place_edge_pins $west top 0 $half
place_edge_pins $east top $half $width

swap_scan_flops
global_connect
save_stage floorplan
