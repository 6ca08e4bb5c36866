set stage_start [clock milliseconds]

proc flow_fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# both corners, for the repairs from the clock tree on; the memories have one view for both, a
# hardened partition one for each
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  set fast_macro_libs $::macro_libs
  if {[info exists ::fast_macro_libs]} {
    set fast_macro_libs $::fast_macro_libs
  }
  foreach lib [concat $::fast_libs $fast_macro_libs] {
    read_liberty -corner fast $lib
  }
}

# warnings while reading the constraints mean that one of them names nothing
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::sdc_file
  }
  puts -nonewline $messages
  # the first timing with both corners drops the fast libraries' extra XOR and XNOR arcs (STA-1122), which the
  # slow ones lack; these warnings come while the constraints are read once the tree stands
  set messages [join [lsearch -all -inline -not [split $messages \n] {*STA-1122*}] \n]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    flow_fail "reading $::sdc_file gave warnings: a constraint matches nothing or does not apply"
  }
  source $::platform_dir/setRC.tcl
}

proc open_stage {stage {corners slow}} {
  if {$corners eq "slow"} {
    read_libraries
  } else {
    read_corner_libraries
  }
  read_db $::build_dir/$stage/$::design.odb
  read_constraints
  set_dont_use $::dont_use
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::design.odb
  set peak 0
  set status [open /proc/self/status]
  foreach line [split [read $status] \n] {
    regexp {^VmHWM:\s+([0-9]+)} $line -> peak
  }
  close $status
  puts [format "%s: wall %.0f s, peak %.0f MB" $stage [expr {([clock milliseconds] - $::stage_start) / 1000.0}] [expr {$peak / 1024.0}]]
}
