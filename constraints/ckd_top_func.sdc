set core_period 1111
set apb_period 10000

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# apb clock
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode is off in the functional mode, so the resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# each port faces a neighbouring block's pin and the wire to it
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# dfi read data, from the adjacent PHY
set dfi_ports [get_ports dfi_*]
set_input_delay {*}$core_outside -max 440 $dfi_ports
set_input_delay {*}$core_outside -min 0 $dfi_ports

# read issue and retry request, to the scheduler
set scheduler_in [get_ports {rdi_ch*_valid rdi_ch*_sub rdi_ch*_tag* rdi_ch*_rank* rdi_ch*_bank* rdi_ch*_row* rdi_ch*_retry rty_ch*_ready}]
set scheduler_out [get_ports {rdi_ch*_ready rty_ch*_valid rty_ch*_sub rty_ch*_tag* rty_ch*_rank* rty_ch*_bank* rty_ch*_row*}]
set_input_delay {*}$core_outside -max 560 $scheduler_in
set_input_delay {*}$core_outside -min 0 $scheduler_in
set_output_delay {*}$core_outside -max 560 $scheduler_out
set_output_delay {*}$core_outside -min 0 $scheduler_out

# return and correction, to the fabric
set return_ports [get_ports ret_*]
set_output_delay {*}$core_outside -max 690 $return_ports
set_output_delay {*}$core_outside -min 0 $return_ports

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan chains
# chains 0 to 15 are clocked by clk_core and chain 16 by pclk, and the tester takes half of each period
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in [get_ports {scan_in[16]}]
set apb_scan_out [get_ports {scan_out[16]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max [expr {$apb_period / 2}] $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# asynchronous resets
# each reset is launched at its own clock's edge so that the bounds below have a start point
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_core_n is asynchronous and reaches only its synchronizer, so it is bounded to one core period with no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# no hold check on the asynchronous core reset, whose release its synchronizer takes
set_false_path -hold -from [get_ports rst_core_n]
# presetn is asynchronous and reaches only its synchronizer, so it is bounded to one pclk period with no hold check
set_max_delay -ignore_clock_latency -from [get_ports presetn] $apb_period
# no hold check on the asynchronous apb reset, whose release its synchronizer takes
set_false_path -hold -from [get_ports presetn]

# apb crossing
# the request reaches clk_core through a two-flop synchronizer while the address and data wait in pclk
# registers, so one core period keeps the held words well ahead of the synchronized request
set crossing_bound $core_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $crossing_bound
# pclk and clk_core are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# the acknowledge reaches pclk through a synchronizer and the read data wait in core registers, bounded alike
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $crossing_bound
# pclk and clk_core are asynchronous, so a hold check between them means nothing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
