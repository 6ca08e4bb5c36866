# mean clock arrival at a pin, between its early and late edges
proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 1 $pin
  }
  if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    flow_fail "no clk_core arrival at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# middle of the partition's insertion delay at a corner, from the rising tables of its timing view at a
# clock slew of 20 ps, which the trimmed pins see within 15 ps
proc view_insertion {corner} {
  set view [open $::part_views/ckd_part_$corner.lib]
  set text [read $view]
  close $view
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set table [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
    if {![regexp $table $text -> template values]} {
      flow_fail "the $corner view of the partition states no $kind"
    }
    set index [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
    if {![regexp $index $text -> slews]} {
      flow_fail "the $corner view of the partition has no template $template"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < 20} {incr i} {}
    set share [expr {(20.0 - [lindex $slews $i-1]) / ([lindex $slews $i] - [lindex $slews $i-1])}]
    set total [expr {$total + [lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
  }
  return [expr {$total / 2}]
}

# clock arrival at the partitions' clock pins against the mean of the top's own registers, at each corner
proc report_partition_latency {stage} {
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == ckd_part"] -filter "name == clk_core"] {
      lappend arrivals [format %.1f [pin_arrival $pin $corner]]
    }
    puts [format "%s: %s corner, top registers at a mean of %.1f ps, partition clock pins at %s ps, insertion %.1f ps" \
      $stage $corner [mean_clock_arrival clk_core $corner] [join $arrivals {, }] [view_insertion $corner]]
  }
}

# the flow times both corners in one session, where the register that the port budgets refer to can run tens
# of ps ahead of the fast corner's mean (37 ps in one tree, which cost 3,648 hold buffers on the DFI inputs);
# sign-off takes each corner alone, against that corner's own mean, so the inputs' earliest change is moved to
# the fast corner's mean for hold repair
proc hold_inputs_at_fast_mean {} {
  if {[llength $::core_outside] < 4} {
    return
  }
  set reference [lindex $::core_outside 3]
  set offset [expr {[mean_clock_arrival clk_core fast] - [pin_arrival $reference fast]}]
  if {$offset > 0} {
    foreach ports [list $::dfi_ports $::scheduler_in] {
      set_input_delay {*}$::core_outside -min $offset $ports
    }
  }
  puts [format "latency: the fast corner's mean lies %.1f ps after the ports' reference register" $offset]
}
