set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/../common/stage.tcl
source $flow_dir/../common/top_floorplan.tcl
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
swap_scan_flops

# die, bands and partitions
set partitions [top_floorplan $site $part_step $channel $south_rows $north_rows $margin]
source $platform_dir/openRoad/make_tracks.tcl

# ports beside their partition pins
# a port whose net ends on one partition pin alone goes straight below or above that pin, on its layer
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set aligned 0
foreach bterm [$block getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1 || ![[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    continue
  }
  set iterm [lindex $iterms 0]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$box yMin] < $middle} {
    set y [expr {double([$die yMin]) / $dbu}]
  } else {
    set y [expr {double([$die yMax]) / $dbu}]
  }
  place_pin -pin_name [$bterm getName] -layer [[$shape getTechLayer] getName] -location [list $x $y] \
    -force_to_die_boundary
  incr aligned
}
puts "floorplan: $aligned ports beside their partition pins"

# ports of the top's own logic at the centre of the north edge
# the return ports crowd the middle of each partition's north edge; spread over 60 um at the centre, the top's
# ports met those of u_part4, and 31 router markers stayed there after every repair, so they go between the
# crowded middles of the two middle partitions' pin columns, which hold the central share of each column's pins
set die_width [expr {double([$die xMax]) / $dbu}]
set middle_partitions [lrange $partitions [expr {[llength $partitions] / 2 - 1}] [expr {[llength $partitions] / 2}]]
set crowded {}
foreach inst $middle_partitions {
  set xs {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" && [$box yMin] > $middle} {
      lappend xs [$box xCenter]
    }
  }
  set xs [lsort -integer $xs]
  set outer [expr {int((1.0 - $centre_pin_share) / 2 * [llength $xs])}]
  lappend crowded [lindex $xs $outer] [lindex $xs end-$outer]
}
set centre_left [expr {double([lindex $crowded 1]) / $dbu}]
set centre_right [expr {double([lindex $crowded 2]) / $dbu}]
puts [format "floorplan: top's own ports from %.3f to %.3f um" $centre_left $centre_right]
place_pins -hor_layers M4 -ver_layers $centre_layers \
  -exclude bottom:* -exclude left:* -exclude right:* \
  -exclude top:0-$centre_left -exclude top:$centre_right-$die_width

# groups of the top's logic
# only registers keep their names through synthesis; each group also takes the logic that feeds its
# registers, and its partition's input pins, and no other group
set centre [llength $partitions]
set seeds [lmap inst $partitions {list}]
lappend seeds {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set group ""
  foreach {pattern divisor} $channel_registers {
    if {[regexp $pattern $name -> index]} {
      set group [expr {$index / $divisor}]
      break
    }
  }
  if {$group eq ""} {
    foreach pattern $centre_registers {
      if {[regexp $pattern $name]} {
        set group $centre
        break
      }
    }
  }
  if {$group ne ""} {
    lset seeds $group end+1 $inst
  }
}
foreach inst $partitions index [lsearch -all $partitions *] {
  lset seeds $index end+1 $inst
}
set label {}
set queue {}
foreach group_seeds $seeds index [lsearch -all $seeds *] {
  foreach inst $group_seeds {
    lappend queue [list $inst $index]
  }
}
for {set position 0} {$position < [llength $queue]} {incr position} {
  lassign [lindex $queue $position] inst index
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      if {![dict exists $label $source]} {
        dict set label $source $index
        lappend queue [list $source $index]
      } elseif {[dict get $label $source] ne $index && [dict get $label $source] ne "shared"} {
        dict set label $source shared
        lappend queue [list $source shared]
      }
    }
  }
}
set members {}
foreach group_seeds $seeds {
  lappend members [lmap inst $group_seeds {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst
  }]
}
dict for {inst index} $label {
  if {$index ne "shared"} {
    lset members $index end+1 $inst
  }
}

# fences
# each channel's fence stands on the north band's lowest rows above its partition, and the centre's
# fence on the band's highest rows at the middle of the die; the rows between hold the port buffers
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set partition_top [[[lindex $partitions 0] getBBox] yMax]
set north_rows_y {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y > $partition_top} {
    lappend north_rows_y $y
  }
}
set north_bottom [tcl::mathfunc::min {*}$north_rows_y]
set north_top [expr {[tcl::mathfunc::max {*}$north_rows_y] + $row_height}]
set fence_rows {}
foreach group $members index [lsearch -all $members *] {
  set area 0
  foreach inst $group {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {$index == $centre} {
    set width [expr {round($centre_fence_width * $dbu)}]
  } else {
    set width [[[lindex $partitions $index] getBBox] getDX]
  }
  lappend fence_rows [expr {int(ceil($area / $place_density / $width / $row_height))}]
}
set channel_rows [tcl::mathfunc::max {*}[lrange $fence_rows 0 end-1]]
if {$channel_rows + [lindex $fence_rows end] > $north_rows} {
  flow_fail "the fences need $channel_rows and [lindex $fence_rows end] rows of the $north_rows in the north band"
}
foreach group $members index [lsearch -all $members *] {
  if {$index == $centre} {
    set name centre
    set left [expr {round(($die_width - $centre_fence_width) / 2 * $dbu)}]
    set right [expr {round(($die_width + $centre_fence_width) / 2 * $dbu)}]
    set box [list $left [expr {$north_top - [lindex $fence_rows end] * $row_height}] $right $north_top]
  } else {
    set partition_box [[lindex $partitions $index] getBBox]
    set name [[lindex $partitions $index] getName]
    set box [list [$partition_box xMin] $north_bottom [$partition_box xMax] \
      [expr {$north_bottom + $channel_rows * $row_height}]]
  }
  set region [odb::dbRegion_create $block ${name}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set fence_group [odb::dbGroup_create $region ${name}_fence]
  foreach inst $group {
    $fence_group addInst $inst
  }
  puts [format "floorplan: fence %s holds %d cells in %.1f x %.1f um" $name [llength $group] \
    [expr {([lindex $box 2] - [lindex $box 0]) / double($dbu)}] [expr {([lindex $box 3] - [lindex $box 1]) / double($dbu)}]]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid
source $flow_dir/pdn.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

save_stage floorplan
write_def $build_dir/floorplan/$design.def
