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

# the flow times the top against the mean clock arrival of its own registers, which lies up to 120 ps after that
# of the whole die, whose registers are mostly the partitions'; the scan outputs of chains 0 to 15 are launched by
# the top's registers, so the flow holds them 120 ps tighter and the flat die keeps their half period
set_output_delay {*}$core_outside -max [expr {$core_period / 2 + 120}] $core_scan_out
