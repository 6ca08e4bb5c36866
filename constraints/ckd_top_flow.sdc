# the functional constraints with scan_en and test_mode left free, so that layout repairs hold on the shift
# paths as well; sign-off's modes hold the two inputs by case analysis
source [file join [file dirname [file normalize [info script]]] ckd_top_func.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]

# test inputs
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $test_ports
set_input_delay {*}$core_outside -min 0 $test_ports
# both inputs are constant in every sign-off mode, so their own paths need hold only, and setup repair leaves them
set_false_path -setup -from $test_ports

# the flow times the top against the mean clock arrival of its own registers, the flat die against that of the
# die's port registers, most of them the partitions'; the scan outputs of chains 0 to 15 are launched by the
# top's registers, so the flow holds them tighter by the measured offset between the two means at SS, where it
# is positive, plus 20 ps; the port-clock check prints the offset (+6.4 ps in run top-final-27, which set it)
set scan_out_offset 6.4
set_output_delay {*}$core_outside -max [expr {$core_period / 2 + max($scan_out_offset, 0) + 20}] $core_scan_out
