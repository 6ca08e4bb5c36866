# targets of the floorplan and scan
set target_utilization 52.0
set utilization_tolerance 2.0

# the clock tree, hold repair and port buffers come after placement and add about
# 4 points, so a placed layout may lie that much lower
set placed_allowance 4.0
set target_halo 2.0
set target_chains 16
set top_layer M6
set dfi_layers {M3 M5}
set flush_tolerance 0.27
set clock_tolerance 1.0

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
  puts "CHECK FAILED: $message"
  exit 2
}

# inputs
foreach name {CHECK_DEF CHECK_SETTINGS PLATFORM_DIR} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name does not name a readable file"
  }
}
foreach name {PART_NETLIST PART_SDC PART_BUILD} {
  if {![info exists ::env($name)]} {
    set ::env($name) unused
  }
}
if {[catch {source $::env(CHECK_SETTINGS)} message]} {
  stop "the settings in $::env(CHECK_SETTINGS) do not read: $message"
}
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  stop "$::env(CHECK_DEF) does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  stop "$::env(CHECK_DEF) holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set core [$block getCoreArea]
set die [$block getDieArea]

# outline on the row and site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
result [expr {[$core dx] % $site_width == 0 && [$core dy] % $row_height == 0}] \
  [format "core of whole sites and rows (%.3f x %.3f um, site %.3f um, row %.3f um)" [um [$core dx]] [um [$core dy]] [um $site_width] [um $row_height]]

# settings
result [expr {abs($utilization * 100 - $target_utilization) < 0.01}] "the floorplan aims at [expr {$utilization * 100}]% utilization ($target_utilization%)"
result [expr {abs($macro_halo - $target_halo) < 0.001}] "the memory halo is $macro_halo um ($target_halo um)"
result [expr {$scan_chains == $target_chains}] "the flow stitches $scan_chains chains ($target_chains)"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  set high [lindex [split $range -] end]
  set layer [$tech findLayer $high]
  result [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] "$kind nets route up to $high ($top_layer at most)"
}

# utilization of the core by cells, taps and memories, without fill
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    result 0 "[$inst getName] is placed"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set achieved [expr {100.0 * $cell_area / $core_area}]
if {$routed} {
  set lowest [expr {$target_utilization - $utilization_tolerance}]
} else {
  set lowest [expr {$target_utilization - $utilization_tolerance - $placed_allowance}]
}
set highest [expr {$target_utilization + $utilization_tolerance}]
result [expr {$achieved >= $lowest && $achieved <= $highest}] \
  [format "utilization %.1f%% of a %.3f x %.3f um core (%.1f%% to %.1f%%, %s)" $achieved [um [$core dx]] [um [$core dy]] $lowest $highest [expr {$routed ? "routed" : "placed"}]]

# memories
set tables {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq $table_master} {
    lappend tables $inst
  } elseif {$name eq $map_master} {
    lappend maps $inst
  }
}
result [expr {[llength $tables] == 2 && [info exists maps] && [llength $maps] == 1 && [llength $macros] == 3}] \
  "two $table_master tables and one $map_master map, no other macro"

# which side of a macro its signal pins lie on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set sum [expr {$sum + [center_x [$iterm getBBox]]}]
      incr count
    }
  }
  return [expr {$sum / $count < [center_x $box] ? "west" : "east"}]
}

set middle [center_x $core]
foreach table $tables {
  set box [$table getBBox]
  set name [$table getName]
  set flush_north [expr {[um [$core yMax]] - [um [$box yMax]] < $flush_tolerance}]
  if {[string match $table_a_pattern [string map {\\ {}} $name]]} {
    result [expr {$flush_north && [$box xMin] == [$core xMin] && [$box xMax] <= $middle}] "table A $name sits in the north-west corner"
    result [expr {[$table getOrient] eq "MY"}] "table A $name is mirrored MY ([$table getOrient])"
    result [expr {[pin_side $table] eq "east"}] "table A $name faces the logic with its pins"
  } else {
    result [expr {$flush_north && [$box xMax] == [$core xMax] && [$box xMin] >= $middle}] "table B $name sits in the north-east corner"
    result [expr {[$table getOrient] eq "R0"}] "table B $name is upright R0 ([$table getOrient])"
    result [expr {[pin_side $table] eq "west"}] "table B $name faces the logic with its pins"
  }
}
if {[info exists maps]} {
  set map [lindex $maps 0]
  set box [$map getBBox]
  set below 1
  foreach table $tables {
    if {[$box yMax] > [[$table getBBox] yMin]} {
      set below 0
    }
  }
  result [expr {[$box xMax] == [$core xMax] && $below}] "the map [$map getName] stands on the east edge below the tables"
  result [expr {[$map getOrient] eq "R0"}] "the map is upright R0 ([$map getOrient])"
  result [expr {[pin_side $map] eq "west"}] "the map faces the logic with its pins"
}

# keep-outs: no row and no cell within the halo of a memory
set halo [expr {round($target_halo * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $macro} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "row [$row getName]"
    }
  }
  result [expr {[llength $intruders] == 0}] "nothing within $target_halo um of [$macro getName] [lrange $intruders 0 4]"
}

# pins: DFI south in device order and halves, the rest north, the clock in the middle
set south_of {}
set misplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] shapes"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high_pins $name
  }
  set x [center_x $shape]
  if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
    lappend misplaced "$name reaches outside the die"
  }
  if {[string match dfi_* $name]} {
    if {[$shape yMin] != [$die yMin] || [$layer getName] ni $dfi_layers} {
      lappend misplaced "$name is not on the south edge on [join $dfi_layers { or }]"
    }
    dict set south_of $name $x
  } elseif {[$shape yMax] != [$die yMax]} {
    lappend misplaced "$name is not on the north edge"
  }
  if {$name eq "clk_core"} {
    set clock_x $x
  }
}
result [expr {[llength $misplaced] == 0}] "pins on their edges [lrange $misplaced 0 4]"
result [expr {[llength $high_pins] == 0}] "pins on $top_layer or lower [lrange $high_pins 0 4]"
result [expr {[info exists clock_x] && abs([um $clock_x] - [um $middle]) <= $clock_tolerance}] "clk_core within $clock_tolerance um of the middle of the north edge"

foreach sub {a b} {
  set bits {}
  dict for {name x} $south_of {
    if {[scan $name "dfi_rddata_$sub\[%d\]%s" bit rest] == 1} {
      # bit 40 * beat + 4 * device + dq
      lappend bits [list [expr {$bit % 40 / 4}] [expr {$bit / 40}] [expr {$bit % 4}] $x]
    }
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $bits]]]
  set in_order [expr {[llength $ordered] > 0}]
  set in_half 1
  set last -1
  foreach bit $ordered {
    set x [lindex $bit 3]
    if {$x <= $last} {
      set in_order 0
    }
    set last $x
    if {($sub eq "a") != ($x < $middle)} {
      set in_half 0
    }
  }
  set valid_x [expr {[dict exists $south_of dfi_rddata_valid_$sub] ? [dict get $south_of dfi_rddata_valid_$sub] : -1}]
  if {($sub eq "a") != ($valid_x >= 0 && $valid_x < $middle)} {
    set in_half 0
  }
  result $in_order "dfi_rddata_$sub in device order along the south edge ([llength $ordered] pins)"
  result $in_half "subchannel [string toupper $sub] in the [expr {$sub eq "a" ? "west" : "east"}] half"
}

# routing layers of the grid
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
result [expr {$high_wires == 0}] "no supply wire above $top_layer ($high_wires)"

# scan chains from scan_in to scan_out, through every flop once; buffers and inverters that repair added are passed
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# the scan inputs and scan outputs that a net reaches through repeaters
proc scan_reach {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend reached [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached $inst
      } elseif {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# the net that drives a net through repeaters
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return $net
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $net
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    dict set flops [$inst getName] 0
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] "every register is a scan flop [lrange $plain 0 4]"
set scan_enable [[$block findBTerm scan_en] getNet]
set loose_enables 0
foreach name [dict keys $flops] {
  if {[source_net [[[$block findInst $name] findITerm SE] getNet]] ne $scan_enable} {
    incr loose_enables
  }
}
result [expr {$loose_enables == 0}] "every scan enable is on scan_en ($loose_enables apart)"

for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    result 0 "chain $chain has its ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set fault ""
  set last ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "breaks after $length flops"
      break
    }
    set next [scan_reach $net]
    if {$next eq [list [$scan_out getName]]} {
      break
    }
    if {[llength $next] != 1 || [string match scan_* $next]} {
      set fault "forks or breaks after $length flops (reaches [lrange $next 0 3] from [$net getName])"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {[dict get $flops $name]} {
      set fault "meets $name a second time"
      break
    }
    dict set flops $name 1
    incr length
    set last $name
    set net [[$flop findITerm QN] getNet]
  }
  if {$fault eq "" && [string match $sync_first_stage $last]} {
    set fault "ends on the synchronizer stage $last"
  }
  result [expr {$fault eq "" && $length > 0}] "chain $chain runs from scan_in to scan_out through $length flops $fault"
}
set unchained [lmap {name seen} $flops {if {$seen} continue; set name}]
result [expr {[llength $unchained] == 0}] "every scan flop is on a chain ([llength $unchained] apart) [lrange $unchained 0 4]"

if {$misses > 0} {
  puts "CHECK FAILED: $misses misses in $::env(CHECK_DEF)"
  exit 1
}
puts "CHECK PASSED: $::env(CHECK_DEF)"
