set core_period 10000

# core clock, at the tester's shift rate
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan shift mode shifts every chain
set_case_analysis 1 [get_ports scan_en]
# shift is done in test mode, which holds the SRAMs disabled
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take 10% either way
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# drivers and loads
# every pin faces a port buffer or a register of the top over up to 20 um of wire
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]
# the top's buffers behind the outputs take at most the kit's 320 ps, and the partition's own wire to a pin
# can run the length of the strip, so the pins keep 60 ps for the top's wire
set_max_transition 260 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# dfi read data
# the top's 440 ps, 40 ps for its port buffer and wire in the 4 um band below the partition, and 25 ps for the
# placement's clock arriving earlier or later than the die's mean
set dfi_in 505
set dfi_ports [get_ports {dfi_rddata_a* dfi_rddata_b* dfi_rddata_valid_a dfi_rddata_valid_b}]
set_input_delay {*}$outside -max $dfi_in $dfi_ports
set_input_delay {*}$outside -min 0 $dfi_ports

# read issue and retry request
# the top's 560 ps, 60 ps for its port buffers and wire across the 20 um band above the partition, and the
# placement's 25 ps
set scheduler_delay 645
set scheduler_in [get_ports {rdi_valid rdi_sub rdi_tag* rdi_rank* rdi_bank* rdi_row* rdi_retry rty_ready}]
set scheduler_out [get_ports {rdi_ready rdi_retry_ready rty_valid rty_sub rty_tag* rty_rank* rty_bank* rty_row*}]
set_input_delay {*}$outside -max $scheduler_delay $scheduler_in
set_input_delay {*}$outside -min 0 $scheduler_in
set_output_delay {*}$outside -max $scheduler_delay $scheduler_out
set_output_delay {*}$outside -min 0 $scheduler_out

# return and correction
# the top's 690 ps, 60 ps for its port buffers and wire across the 20 um band above the partition, and the
# placement's 25 ps
set return_out 775
set return_ports [get_ports ret_*]
set_output_delay {*}$outside -max $return_out $return_ports
set_output_delay {*}$outside -min 0 $return_ports

# error report, erasure map access, core reset and scan chains
# these pins face the top's own registers, which take half the period
set inner_delay [expr {$core_period / 2}]
set inner_in [get_ports {mrk_valid mrk_write mrk_index* mrk_wdata* rst_core_n scan_in*}]
set inner_out [get_ports {err_* mrk_ready mrk_rvalid mrk_rdata* scan_out*}]
set_input_delay {*}$outside -max $inner_delay $inner_in
set_input_delay {*}$outside -min 0 $inner_in
set_output_delay {*}$outside -max $inner_delay $inner_out
set_output_delay {*}$outside -min 0 $inner_out
