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

# warnings while reading the constraints mean that one of them names nothing
proc read_constraints {} {
  with_output_to_variable messages {
    read_sdc $::sdc_file
  }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    flow_fail "reading $::sdc_file gave warnings: a constraint matches nothing or does not apply"
  }
  source $::platform_dir/setRC.tcl
}

proc open_stage {stage} {
  read_libraries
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
