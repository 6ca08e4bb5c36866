proc top_snap {value step} {
  return [expr {int(ceil($value / $step - 1e-6)) * $step}]
}

# the partitions stand side by side between a band of rows along the south edge and one along the north
# edge; the channels between them get no rows, which keeps them free of cells
proc top_floorplan {site_name step channel south_rows north_rows margin} {
  # one empty row keeps each band's outer rail clear of the partitions' own rails
  set gap_rows 1
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  set row_height [expr {double([$site getHeight]) / $dbu}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set by_name [lsort -dictionary -index 0 [lmap inst $partitions {list [$inst getName] $inst}]]
  set partitions [lmap pair $by_name {lindex $pair 1}]
  if {[llength $partitions] == 0} {
    flow_fail "the netlist has no hardened partition"
  }
  set master [[lindex $partitions 0] getMaster]
  set part_width [expr {double([$master getWidth]) / $dbu}]
  set part_height [expr {double([$master getHeight]) / $dbu}]

  set pitch [top_snap [expr {$part_width + $channel}] $step]
  set channel [expr {$pitch - $part_width}]
  set margin_x [top_snap $margin $step]
  set margin_y [top_snap $margin $row_height]
  set south [expr {$south_rows * $row_height}]
  set north [expr {$north_rows * $row_height}]
  set part_y [expr {$margin_y + $south + $gap_rows * $row_height}]
  set north_y [expr {$part_y + [top_snap $part_height $row_height] + $gap_rows * $row_height}]
  set die_width [expr {2 * $margin_x + [llength $partitions] * $pitch - $channel}]
  set die_height [expr {$north_y + $north + $margin_y}]

  initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

  # rows in the two bands only
  set low [expr {round(($margin_y + $south) * $dbu)}]
  set high [expr {round($north_y * $dbu)}]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $low && $y < $high} {
      odb::dbRow_destroy $row
    }
  }

  set x $margin_x
  foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x $part_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $pitch}]
  }

  puts [format "floorplan: die %.3f x %.3f um, %d partitions of %.3f x %.3f um at a pitch of %.3f um" \
    $die_width $die_height [llength $partitions] $part_width $part_height $pitch]
  puts [format "floorplan: south band %.3f um, north band %.3f um, channels %.3f um" $south $north $channel]
  return $partitions
}
