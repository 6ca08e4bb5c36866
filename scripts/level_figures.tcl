set start [clock milliseconds]

# limits
set slvt_limit 28.0
set target_utilization 52.0
set utilization_tolerance 2.0
set channel_min 4.0
set channel_max 10.0
set partition_count 8

set misses 0
proc result {ok message} {
  global misses
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "MISS: $message"
    incr misses
  }
}

proc stop {message} {
  puts "CHECK FAILED: cannot run: $message"
  exit 2
}

# inputs
foreach name {PLATFORM_DIR PART_DEF TOP_DEF PART_LEF REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram7_64x28.lef $platform_dir/lef/fakeram7_256x32.lef $::env(PART_LEF)
foreach file [concat $lefs [list $::env(PART_DEF) $::env(TOP_DEF)]] {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    stop "$lef does not read: $message"
  }
}

proc open_layout {def} {
  set db [ord::get_db]
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  if {[catch {read_def $def} message]} {
    stop "$def does not read: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    stop "$def holds no placed design"
  }
  return $block
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

# cells by kind
# fill, taps and decaps are physical only and counted out, as are macros (memories and partitions)
proc census {block} {
  set counts [dict create cells 0 slvt 0 physical 0 macros 0 area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {![string match {FILLER*} $name] && ![string match {DECAP*} $name]} {
      dict set counts area [expr {[dict get $counts area] + [um $block [$box getDX]] * [um $block [$box getDY]]}]
    }
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match {FILLER*} $name] || [string match {TAPCELL*} $name] || [string match {DECAP*} $name]} {
      dict incr counts physical
    } else {
      dict incr counts cells
      if {[string match {*_ASAP7_75t_SL} $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

proc share {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# partition
# its block is gone once the top is read, so every figure of it is taken first
set part [open_layout $::env(PART_DEF)]
set part_counts [census $part]
set core [$part getCoreArea]
set core_width [um $part [$core dx]]
set core_height [um $part [$core dy]]
set core_area [expr {$core_width * $core_height}]
set utilization [share [dict get $part_counts area] $core_area]

# top and channels
set top [open_layout $::env(TOP_DEF)]
set top_counts [census $top]
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ckd_part"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != $partition_count} {
  stop "$::env(TOP_DEF) places [llength $partitions] partitions, not $partition_count"
}
set channels {}
set bottom [[[lindex $partitions 0 1] getBBox] yMin]
set aligned 1
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  if {[$east_box yMin] != $bottom} {
    set aligned 0
  }
  lappend channels [list [[lindex $west 1] getName] [[lindex $east 1] getName] [um $top [expr {[$east_box xMin] - [$west_box xMax]}]]]
}

# figures
set die_cells [expr {$partition_count * [dict get $part_counts cells] + [dict get $top_counts cells]}]
set die_slvt [expr {$partition_count * [dict get $part_counts slvt] + [dict get $top_counts slvt]}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set table [open $report_dir/level_figures.rpt w]
puts $table [format "%-10s %9s %9s %9s %9s %9s" Level Cells SLVT "SLVT (%)" Physical Macros]
foreach {level counts} [list ckd_part $part_counts ckd_top $top_counts] {
  puts $table [format "%-10s %9d %9d %9.2f %9d %9d" $level [dict get $counts cells] [dict get $counts slvt] \
    [share [dict get $counts slvt] [dict get $counts cells]] [dict get $counts physical] [dict get $counts macros]]
}
puts $table [format "%-10s %9d %9d %9.2f" die $die_cells $die_slvt [share $die_slvt $die_cells]]
puts $table ""
puts $table [format "Partition utilization %.2f%%: %.1f um2 of cells, taps and memories over a %.3f x %.3f um core (%.1f um2)" \
  $utilization [dict get $part_counts area] $core_width $core_height $core_area]
puts $table ""
puts $table [format "%-9s %-9s %12s" West East "Channel (um)"]
foreach channel $channels {
  puts $table [format "%-9s %-9s %12.3f" {*}$channel]
}
close $table

# checks
foreach {level counts} [list ckd_part $part_counts ckd_top $top_counts] {
  set slvt_share [share [dict get $counts slvt] [dict get $counts cells]]
  result [expr {[dict get $counts cells] > 0 && $slvt_share <= $slvt_limit}] [format "%s SLVT %d of %d cells, %.2f%% (at most %.0f%%; %d fill, tap and decap cells and %d macros not counted)" \
    $level [dict get $counts slvt] [dict get $counts cells] $slvt_share $slvt_limit [dict get $counts physical] [dict get $counts macros]]
}
result [expr {[share $die_slvt $die_cells] <= $slvt_limit}] [format "die SLVT %d of %d cells, %.2f%% (%d x ckd_part and ckd_top)" \
  $die_slvt $die_cells [share $die_slvt $die_cells] $partition_count]
result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] [format "ckd_part utilization %.2f%% (%.0f%% within %.0f points)" \
  $utilization $target_utilization $utilization_tolerance]
result $aligned "the partitions stand in one row"
foreach channel $channels {
  lassign $channel west east width
  result [expr {$width >= $channel_min && $width <= $channel_max}] [format "channel %s to %s %.3f um (%.0f to %.0f um)" $west $east $width $channel_min $channel_max]
}

set peak 0
set status [open /proc/self/status]
regexp -line {^VmHWM:\s+([0-9]+)} [read $status] -> peak
close $status
puts [format "level_figures: wall %.0f s, peak %.0f MB" [expr {([clock milliseconds] - $start) / 1000.0}] [expr {$peak / 1024.0}]]
if {$misses > 0} {
  puts "CHECK FAILED: $misses misses"
  exit 1
}
puts "CHECK PASSED: level figures"
