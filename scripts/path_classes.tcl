source [file dirname [info script]]/timing_session.tcl
if {$level ne "flat"} {
  stop "the top's path classes need the flat session, not $level"
}

# the worst path into and out of the registers of each of the top's own units, setup at the slow corner and
# hold at the fast one, on the routed and extracted die
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# classes by the registers' names in the top's netlist, each with the count of registers that it must hold
# (architecture, top level units: eight mark arbiters, the rank counters, the report unit, the register file
# with the APB block and the crossing)
set classes {
  {mark_arbiters {^g_map\[[0-7]\]\.u_mark_arbiter\.}}
  {rank_counters {^u_rank_counters\.}}
  {report_unit {^u_report\.}}
  {register_file {^(u_registers|u_apb|u_cdc)\.}}
}

# the top's own registers: every sequential cell outside the partitions but the memories and clock gates
set registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0 || [get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  lappend registers $name
}
if {[llength $registers] == 0} {
  stop "the top holds no registers of its own"
}

set report_file $report_dir/classes_${mode}_$corner.rpt
set handle [open $report_file w]
puts $handle "Worst $check paths of the top's units, $mode mode, $corner corner"
close $handle

foreach class $classes {
  lassign $class class_name pattern
  set members [lsearch -all -inline -regexp $registers $pattern]
  if {[llength $members] == 0} {
    stop "no register of the top matches the class $class_name ($pattern)"
  }
  set cells [get_cells $members]
  set worst {}
  foreach {direction option} {into -to out_of -from} {
    set paths [find_timing_paths -path_delay $side $option $cells -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      stop "no $check path runs $direction the class $class_name"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      stop "the worst $check path $direction the class $class_name has no slack"
    }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "class: %s %d registers, worst %s path %s: slack %.1f ps from %s to %s" \
      $class_name [llength $members] $check $direction $slack $from $to]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set handle [open $report_file a]
    puts $handle "\n$class_name, paths $direction its [llength $members] registers\n"
    close $handle
    report_checks -path_delay $side $option $cells -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report_file
  }
  result [expr {$worst >= 0}] [format "%s %s %s slack %.1f ps" $class_name $mode $check $worst]
}
finish path_classes
