
# the clock reaches one DFI input register 100 ps late, as if it hung from a slow branch of its own
set late_clock_pin [get_pins {u_capture.g_sub[0].input_word[0]$_DFF_P_/CLK}]
set late_leaf [get_nets -of_objects $late_clock_pin]
set_assigned_delay -net -from [get_pins -of_objects $late_leaf -filter "direction == output"] -to $late_clock_pin 100
