lassign $argv design out_dir threads
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $threads

# libraries
# slow corner cells of three thresholds, the RVT sequential library, whose clock gate the RTL instantiates, and
# the SRAMs last, because the first file sets the units
set liberty {}
foreach vt {LVT RVT SLVT} {
  lappend liberty {*}[lsort [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]]
}
lappend liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend liberty $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram7_256x32.lib
read_liberty $liberty

# cells kept out
# the fractional-drive cells crowd the router, as in the platform's own list. DFFHQNx1 is the only flop, because
# layout swaps it for its scan twin SDFHx1, and scan flops, latches and clock gates come from the RTL alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# sources
proc file_list {path} {
  set channel [open $path]
  set words [regexp -all -inline {\S+} [read $channel]]
  close $channel
  set files {}
  while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "-f"} {
      set words [lassign $words nested]
      lappend files {*}[file_list $nested]
    } else {
      lappend files $word
    }
  }
  return $files
}

set sources [file_list rtl/$design.f]
if {$design eq "ckd_top"} {
  read_rtl -top $design -blackbox ckd_part $sources
  # each reset synchronizer stays a module of its own, its test-mode bypass with it, so that the crossing check
  # finds two flops and the bypass behind them rather than a bypass merged into the reset logic
  set_keep_hierarchy ckd_reset_sync
} else {
  read_rtl -top $design $sources
}

# registers
# every register of the RTL stays under its own name and value, so that the netlist can be proved against it
# register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff constraints/${design}_func.sdc
# synthesis aims at a late derate 5% above the layout's, for the time that placement and the tree take back
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

# reports time with the constraints' own derate
set_timing_derate -late -cell_delay 1.05

# netlist and reports
write_netlist $out_dir/$design.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set channel [open $out_dir/liberty.txt w]
puts $channel [join $liberty \n]
close $channel

# cell counts
# logic leaves out buffers and ties, as the size limit does, and the macros
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 macros 0 slvt 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  switch -glob $master {
    DFF* { dict incr counts flops }
    BUF* - HB* { dict incr counts buffers }
    TIE* { dict incr counts ties }
    ICG* { dict incr counts clock_gates }
    fakeram* - ckd_part { dict incr counts macros }
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}]
dict set counts slvt_percent [format %.1f [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
set slack [sta::worst_slack -max]
dict set counts worst_slack_ps [expr {$slack < 1e20 ? [format %.1f $slack] : "none"}]
set channel [open $out_dir/counts.rpt w]
dict for {name value} $counts {
  puts $channel "$name $value"
}
close $channel
