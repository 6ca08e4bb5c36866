set session_start [clock milliseconds]

proc stop {message} {
  puts "CHECK FAILED: cannot run: $message"
  exit 2
}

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

proc finish {name} {
  set peak 0
  set status [open /proc/self/status]
  regexp -line {^VmHWM:\s+([0-9]+)} [read $status] -> peak
  close $status
  puts [format "%s: wall %.0f s, peak %.0f MB" $name [expr {([clock milliseconds] - $::session_start) / 1000.0}] [expr {$peak / 1024.0}]]
  if {$::misses > 0} {
    puts "CHECK FAILED: $::misses misses, $::session"
    exit 1
  }
  puts "CHECK PASSED: $::session"
}

# inputs
foreach name {PLATFORM_DIR TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_SDC PART_FINAL REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set sdc_file $::env(TIMING_SDC)
set session "$level $mode $corner"
if {$level ni {part flat} || $mode ni {func shift} || $corner ni {slow fast}} {
  stop "no such session: $session"
}
set part_final $::env(PART_FINAL)
set inputs [list $sdc_file $part_final/ckd_part.v $part_final/ckd_part.spef]
if {$level eq "flat"} {
  if {![info exists ::env(TOP_FINAL)]} {
    stop "TOP_FINAL is not set"
  }
  set top_final $::env(TOP_FINAL)
  lappend inputs $top_final/ckd_top.v $top_final/ckd_top.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "session: $session, constraints $sdc_file"

# one corner in each session, since latencies mix when a second one is loaded
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libs {}
# by release, since two of the kit's names lead to one fast SIMPLE RVT file
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
# the kit has typical views only for its memories
lappend libs $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram7_256x32.lib
foreach lib $libs {
  if {![file readable $lib] || [catch {read_liberty $lib} message]} {
    stop "$lib does not read"
  }
}

# netlists, linked without LEF for timing alone
set partitions {}
if {[catch {
  read_verilog $part_final/ckd_part.v
  if {$level eq "part"} {
    set linked [link_design -no_black_boxes ckd_part]
  } else {
    read_verilog $top_final/ckd_top.v
    set linked [link_design -hier -no_black_boxes ckd_top]
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ckd_part" *] {get_full_name $cell}]]
  }
} message]} {
  stop "the netlists do not link: $message"
}
if {!$linked} {
  stop "the netlists hold cells that no library defines"
}
set partition_count 8
if {$level eq "flat" && [llength $partitions] != $partition_count} {
  stop "ckd_top holds [llength $partitions] partitions, not $partition_count"
}

# parasitics, the top's and the partition's once for each copy
proc read_parasitics {file args} {
  if {[catch {with_output_to_variable messages {read_spef {*}$args $file}} message]} {
    stop "$file does not read: $message"
  }
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
    stop "$file does not fit the netlist: $found"
  }
}
if {$level eq "part"} {
  read_parasitics $part_final/ckd_part.spef
} else {
  read_parasitics $top_final/ckd_top.spef
  foreach partition $partitions {
    read_parasitics $part_final/ckd_part.spef -path $partition
  }
}

# drivers without parasitics
# an output that drives nothing, such as an adder's spare carry or a spare tie cell, has no wire to extract
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  stop "the parasitic annotation report does not parse"
}
set bare {}
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    stop "the annotation report names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1 && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $bare] != $unannotated} {
  stop "the annotation report lists [expr {$dangling + [llength $bare]}] of $unannotated unannotated drivers"
}
if {[llength $bare] > 0 || $partial > 0} {
  stop "[llength $bare] loaded drivers without parasitics and $partial with some missing, such as [lrange $bare 0 4]"
}
puts "parasitics: every loaded driver annotated, $dangling drivers of nothing without a wire"

# constraints on the built tree
# the arrival helper of the constraints takes the registers' mean clock arrival only once the tree stands
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {read_sdc $sdc_file}} message]} {
  stop "$sdc_file does not read: $message"
}
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
  stop "$sdc_file names something that is not there: $found"
}
set_propagated_clock [all_clocks]

# the memories have a typical view only, so they take 10% either way, as in the partition's own constraints
if {$level eq "flat"} {
  set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]
  # an empty list would derate every cell
  if {[llength $sram_cells] != 2} {
    stop "the memories' Liberty cells are not both read"
  }
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# clocks, each from its own port
set clocks [dict get {part {clk_core} flat {clk_core pclk}} $level]
set defined [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$defined ne [lsort $clocks]} {
  stop "the constraints define the clocks {$defined}, not {$clocks}"
}
foreach clock $clocks {
  set sources [lmap source [get_property [get_clocks $clock] sources] {get_full_name $source}]
  if {$sources ne $clock} {
    stop "$clock comes from {$sources}, not from its port"
  }
}

# gaps in the constraints
# the top leaves apb_penable and apb_pprot unread, so these inputs end in nothing; any other gap, or one of
# these gone, stops the session until this list is mended
set expected_gaps [dict create \
  part {} \
  flat {{unconstrained endpoints} {apb_penable apb_pprot[0] apb_pprot[1] apb_pprot[2]}}]
with_output_to_variable report {
  check_setup -verbose
}
set gaps {}
foreach line [split $report \n] {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+?)\.$} $line -> count what]} {
    dict set gaps $what {}
  } elseif {[regexp {^  (\S.*)$} $line -> name] && [info exists what]} {
    dict lappend gaps $what $name
  } elseif {[string trim $line] ne ""} {
    stop "check_setup gave a line that does not parse: $line"
  }
}
set expected [dict get $expected_gaps $level]
dict for {what names} $gaps {
  if {![dict exists $expected $what] || [lsort [dict get $expected $what]] ne [lsort $names]} {
    stop "check_setup finds [llength $names] $what, {[lrange $names 0 5]}, where {[expr {[dict exists $expected $what] ? [dict get $expected $what] : ""}]} is expected"
  }
}
dict for {what names} $expected {
  if {![dict exists $gaps $what]} {
    stop "check_setup no longer finds the $what {$names} that are expected"
  }
}
puts "constraints: clocks [join $clocks {, }] propagated, [dict size $gaps] expected kinds of gap"
