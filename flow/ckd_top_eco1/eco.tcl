set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/../ckd_top/setup.tcl
source $eco_dir/../common/stage.tcl
source $eco_dir/../ckd_top/latency.tcl
source $eco_dir/setup.tcl
source $eco_dir/scan.tcl

set ::clock_tree_built 1
set start_db $::env(ECO_START_DB)
set patch_file $::env(ECO_PATCH)
set eco_build $::env(ECO_BUILD)
file mkdir $eco_build/eco

read_corner_libraries
read_db $start_db
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $patch_file

proc eco_fail {message} {
  flow_fail "eco: $message"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the released database"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $inst_name/$pin"
  }
  return $iterm
}

proc is_register {inst} {
  return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# an input port's net inside its port buffer
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    eco_fail "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      return [[lindex [output_iterms $inst] 0] getNet]
    }
  }
  return $net
}

# names of new nets carry no character that the netlist or the parasitics would escape
proc plain_net {name} {
  return [regsub -all {[^A-Za-z0-9_]} $name _]
}

# references of the patch, resolved before anything moves
set resolved {}
proc resolve {reference} {
  global resolved block
  if {[dict exists $resolved $reference]} {
    return [dict get $resolved $reference]
  }
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      set net [port_net [lindex $reference 1]]
    }
    net {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        eco_fail "no net [lindex $reference 1] in the released database"
      }
    }
    pin - driven {
      set name [lindex $reference 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        # a new register, made before its readers
        set net [$block findNet [plain_net eco1_${name}_[lindex $reference 2]]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [plain_net eco1_${name}_[lindex $reference 2]]]
        }
      } else {
        set iterm [find_iterm $name [lindex $reference 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [plain_net eco1_${name}_[lindex $reference 2]]]
          $iterm connect $net
        }
      }
    }
    default {
      eco_fail "unknown reference $reference"
    }
  }
  dict set resolved $reference $net
  return $net
}

# endpoints that the patch drives anew, and the released drivers of the replaced modules' outputs
foreach sink $eco_sinks {
  lassign $sink name pin reference
  resolve $reference
}
foreach driver $eco_drivers {
  lassign $driver old_name old_pin new_name new_pin
  resolve [list driven $old_name $old_pin]
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  if {[lindex $reference 0] ne "clock"} {
    resolve $reference
  }
}

remove_fillers

# the released layout, to find afterwards every cell that moved or changed size and every net that changed
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

global_route -start_incremental

# released logic taken off its endpoints
set dropped {}
foreach sink $eco_sinks {
  lassign $sink name pin reference
  set iterm [find_iterm $name $pin]
  set net [$iterm getNet]
  $iterm disconnect
  lappend dropped $net
}
foreach driver $eco_drivers {
  lassign $driver old_name old_pin new_name new_pin
  set iterm [find_iterm $old_name $old_pin]
  $iterm disconnect
  lappend dropped [odb::dbNet_create $block [plain_net eco1_dropped_$old_name]]
  [find_iterm $old_name $old_pin] connect [lindex $dropped end]
}

# logic that drives nothing any more, back from the dropped nets; nets that the patch reads stay
set kept_nets {}
dict for {reference net} $resolved {
  dict set kept_nets $net 1
}
set removed {}
set candidates {}
foreach net $dropped {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates] > 0} {
  set candidates [lassign $candidates inst]
  if {[catch {$inst getName}]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [string match {ICG*} [$master getName]]} {
    continue
  }
  set live 0
  foreach output [output_iterms $inst] {
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 || [dict exists $kept_nets $net]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lappend candidates [$iterm getInst]
      }
    }
  }
}
foreach net $dropped {
  if {![catch {$net getName}] && ![dict exists $kept_nets $net] && [llength [$net getITerms]] <= 1
      && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] released cells removed"

# a register keeps its synthesized name, whose brackets are part of the name and not a bus index; the database
# holds them escaped, as it holds the released registers read from the netlist, so that the views and the
# parasitics name the register as the netlist does and the module prefixes of new and released registers agree
proc escaped_name {name} {
  return [regsub -all {\\?([][])} $name {\\\1}]
}

# new cells
set added {}
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name kind
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "the new cell $name meets a released one"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [escaped_name $name]]
  lappend added $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
}
# the new logic reads a released net through one buffer of its own, so that the released paths see one small
# load where the patch reads them; the joins' released inputs and the replaced synchronizers' cells read directly
set taps {}
proc tap {net} {
  global taps block db added eco_tap_buffer
  if {[dict exists $taps $net]} {
    return [dict get $taps $net]
  }
  set index [dict size $taps]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_tap_buffer] eco1_tap_$index]
  set output [odb::dbNet_create $block eco1_tap_${index}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lappend added $buffer
  dict set taps $net $output
  return $output
}
proc released_reference {reference} {
  global block start_cells
  switch [lindex $reference 0] {
    net - port {
      return 1
    }
    pin {
      return [dict exists $start_cells [lindex $reference 1]]
    }
  }
  return 0
}

set clocked {}
foreach entry $eco_pins {
  lassign $entry name pin reference
  set iterm [find_iterm $name $pin]
  if {[lindex $reference 0] eq "clock"} {
    lappend clocked [list $iterm [lindex $reference 1]]
    continue
  }
  set net [resolve $reference]
  if {[released_reference $reference] && [string first / $name] < 0 && ![string match eco1_join_* $name]} {
    set net [tap $net]
  }
  if {[lindex $reference 0] eq "pin" && [$block findInst [lindex $reference 1]] ne "NULL"
      && [[find_iterm [lindex $reference 1] [lindex $reference 2]] getNet] eq "NULL"} {
    [find_iterm [lindex $reference 1] [lindex $reference 2]] connect $net
  }
  $iterm connect $net
}
foreach sink $eco_sinks {
  lassign $sink name pin reference
  [find_iterm $name $pin] connect [resolve $reference]
}
foreach driver $eco_drivers {
  lassign $driver old_name old_pin new_name new_pin
  set net [resolve [list driven $old_name $old_pin]]
  set iterm [find_iterm $new_name $new_pin]
  if {[$iterm getNet] ne $net} {
    $iterm connect $net
  }
}
puts "eco: [llength $added] cells added, [llength $new_registers] of them registers, [dict size $taps] of them buffers on released nets"

# the new registers' outputs that no pin references yet still need a net for the chain
foreach inst $new_registers {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block [plain_net eco1_[$inst getName]_QN]]
    $iterm connect $net
  }
}

# placement
# each new cell starts at the mean of the released pins it connects to, then of its placed neighbours; the placer
# and the legalizer then move only new cells, the released ones being locked around them
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst 1
}
foreach inst $added {
  dict unset placed $inst
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 64} {
        set others [lsearch -all -inline -not -exact [list [$net getFirstOutput]] NULL]
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![dict exists $placed $other_inst]} {
          continue
        }
        set point [pin_point $other]
        if {$point ne {}} {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setOrient R0
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed $inst 1
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    eco_fail "[$inst getName] has no placed neighbour"
  }
}

# clocks of the new registers: the clock leaf of the nearest released register of the same module, so that the
# new registers see the arrivals of the logic they serve and the mean arrival that the port budgets use stays put
# a leaf counts only when buffers and inverters alone lead back from it to the clock's port, since the leaves of
# gated clocks carry the same names
proc leaf_clock {flop_net} {
  set driver [$flop_net getFirstOutput]
  if {$driver eq "NULL" || ![string match {clkbuf_leaf_*} [[$driver getInst] getName]]} {
    return {}
  }
  set net $flop_net
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return {}
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
proc module_prefix {name} {
  return [string range $name 0 [string last . $name]]
}
set released_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port [leaf_clock $net]
  if {$port eq {}} {
    continue
  }
  set box [$inst getBBox]
  lappend released_flops [list [module_prefix [$inst getName]] [$box xCenter] [$box yCenter] $net $port]
}
# a leaf that new registers take gets a twin: a buffer of the leaf's own cell, fed from the leaf's own input and
# placed among the new cells, that drives the new registers alone; the released leaf keeps its load, its slew and
# its registers' arrival, and the new registers arrive with the leaf's level of the tree
set twins {}
proc leaf_twin {leaf_net} {
  global twins block added
  if {[dict exists $twins $leaf_net]} {
    return [dict get $twins $leaf_net]
  }
  set output [$leaf_net getFirstOutput]
  set leaf [$output getInst]
  set input [single_input $leaf]
  if {$input eq ""} {
    eco_fail "the leaf [$leaf getName] has no single input"
  }
  set net [new_twin $leaf_net]
  dict set twins $leaf_net $net
  return $net
}
# a twin of the leaf that drives leaf_net, with a net of its own and no loads yet
set twin_count 0
proc new_twin {leaf_net} {
  global block added twin_count
  set output [$leaf_net getFirstOutput]
  set leaf [$output getInst]
  set input [single_input $leaf]
  set index $twin_count
  incr twin_count
  set twin [odb::dbInst_create $block [$leaf getMaster] eco1_clkbuf_leaf_$index]
  set net [odb::dbNet_create $block eco1_clk_leaf_$index]
  $net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $net
  set box [$leaf getBBox]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setOrient R0
  $twin setPlacementStatus PLACED
  lappend added $twin
  return $net
}
set leaf_loads {}
foreach pair $clocked {
  lassign $pair iterm clock
  set inst [$iterm getInst]
  set prefix [module_prefix [$inst getName]]
  set box [$inst getBBox]
  set best {}
  set best_distance 1e30
  foreach same {1 0} {
    foreach flop $released_flops {
      lassign $flop flop_prefix x y net port
      if {$port ne $clock || ($same && $flop_prefix ne $prefix)} {
        continue
      }
      set loads [expr {[dict exists $leaf_loads $net] ? [dict get $leaf_loads $net] : 0}]
      if {$loads >= $eco_leaf_loads} {
        continue
      }
      set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    eco_fail "no clock leaf for [$inst getName]"
  }
  $iterm connect [leaf_twin $best]
  dict incr leaf_loads $best
}
puts "eco: [llength $clocked] registers on [dict size $twins] twins of leaves of the clock tree"

# legal sites for the new cells only
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# the placer then spreads the new cells for wire length among the locked released ones
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -density $place_density
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the new registers of one module lie spread along the north band, so that a twin whose registers the placer
# took far apart drives a long net, and its slew passed the 60 ps of sign-off at two clock pins: each twin's
# registers are split into groups within eco_twin_reach of the group's first register, each further group gets
# a twin of its own, and every twin stands at the centre of its registers
set twin_groups 0
dict for {leaf_net twin_net} $twins {
  set loads {}
  foreach iterm [$twin_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  set groups {}
  foreach load [lsort -integer -index 1 $loads] {
    lassign $load iterm x y
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex [lindex $groups $g] 0] first fx fy
      if {abs($x - $fx) + abs($y - $fy) <= $eco_twin_reach} {
        lset groups $g [concat [lindex $groups $g] [list $load]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $load]
    }
  }
  set g 0
  foreach group $groups {
    if {$g == 0} {
      set net $twin_net
    } else {
      set net [new_twin $leaf_net]
      foreach load $group {
        [lindex $load 0] connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set twin [[$net getFirstOutput] getInst]
    set width [[$twin getMaster] getWidth]
    set height [[$twin getMaster] getHeight]
    $twin setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group] - $height / 2}]
    incr g
    incr twin_groups
  }
}
puts "eco: [llength $clocked] registers on $twin_groups twins after splitting by reach"
set movable {}
foreach inst $added {
  dict set movable $inst 1
}
legalize $movable

# scan: the new registers join the core chains in the top's own segment, a share of them to each chain as the
# chain plan gives it, away from the chain's ends
eco_stitch $new_registers

# released cells stay locked through the repairs, whose own legalizing would otherwise nudge them
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# repair of the new logic on global routes
# synthesis leaves the buffering of wide fanouts to layout, and the patch's read multiplexer gathers the map
# ports of all eight partitions; released cells and the released nets whose pins are unchanged are kept out of
# reach, since the estimates of global routes would rework much of the released top
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# new cells and released cells that changed size move; every other released cell stays where it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    dict set changed $inst 1
  } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  }
}
legalize $changed

# routing: every net whose pins changed or whose cells moved or changed size loses its wires
set moved {}
set resized {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend new_cells $name
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$x != [lindex [$inst getLocation] 0] || $y != [lindex [$inst getLocation] 1]} {
    lappend moved $name
  }
}
set shifted {}
foreach name [concat $moved $resized] {
  dict set shifted $name 1
}
set removed_cells {}
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed_cells $name
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $shifted $inst_name]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental
puts "eco: [llength $removed_cells] released cells removed, [llength $new_cells] added, [llength $resized] resized, [llength $moved] moved, [llength $rerouted] nets routed again"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

detailed_route -output_drc $eco_build/eco/drc.rpt -verbose 1
puts "eco: [detailed_route_num_drvs] markers after detailed routing"

# repair on extracted wires, as the released route stage ends
repair_on_extracted_wires $eco_setup_margin $hold_margin $platform_dir/rcx_patterns.rules $eco_build/eco/drc.rpt
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set markers [detailed_route_num_drvs]
puts "eco: $markers markers after repair"
if {$markers != 0} {
  flow_fail "eco: $markers router markers are left"
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
filler_placement $filler_cells
global_connect

set report [open $eco_build/eco/changes.txt w]
foreach {label names} [list removed $removed_cells added $new_cells resized $resized moved $moved rerouted $rerouted] {
  puts $report "$label [llength $names]"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report

file mkdir $eco_build/eco
set ::build_dir $eco_build
save_stage eco
