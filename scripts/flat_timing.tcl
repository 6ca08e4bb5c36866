source [file dirname [info script]]/timing_session.tcl
if {$level ne "flat"} {
  stop "flat timing needs the flat session, not $level"
}

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

proc reported {pattern args} {
  with_output_to_variable text {
    {*}$args
  }
  if {![regexp $pattern $text -> value]} {
    stop "[lindex $args 0] gave no figure: [string trim $text]"
  }
  return $value
}
set worst [reported {worst slack \S+ (-?[0-9.]+)} report_worst_slack -$side -digits 3]
set tns [reported {tns \S+ (-?[0-9.]+)} report_tns -$side -digits 3]

# worst paths
set report_file $report_dir/${mode}_$corner.rpt
report_checks -path_delay $side -group_path_count 10 -fields {slew cap} -digits 1 > $report_file

# paths across the partitions' pins
set boundary {}
foreach partition $partitions {
  lappend boundary {*}[get_pins $partition/*]
}
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
if {[llength $crossing] == 0} {
  stop "no $check path crosses the partitions' [llength $boundary] pins"
}
set worst_crossing [lindex $crossing 0]
set crossing_slack [get_property $worst_crossing slack]
puts [format "crossing: worst %s slack %.1f ps from %s to %s" $check $crossing_slack \
  [get_full_name [get_property $worst_crossing startpoint]] [get_full_name [get_property $worst_crossing endpoint]]]
set handle [open $report_file a]
puts $handle "\nPaths across the partitions' pins\n"
close $handle
report_checks -path_delay $side -through $boundary -group_path_count 10 -fields {slew cap} -digits 1 >> $report_file

result [expr {$worst >= 0}] [format "%s %s slack %.1f ps, tns %.1f ps, across partitions %.1f ps" $mode $check $worst $tns $crossing_slack]
finish flat_timing
