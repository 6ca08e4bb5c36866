# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bands and straps over the die
# the top straps on M9 are the supply pins of the block, under its bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}$band_m5
add_pdn_stripe -grid top -layer M6 {*}$band_m6
add_pdn_stripe -grid top -layer M7 {*}$strap_m7
add_pdn_stripe -grid top -layer M8 {*}$strap_m8
add_pdn_stripe -grid top -layer M9 {*}$strap_m9
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_v8

# partitions, fed from M7 at their M6 pins
define_pdn_grid -name partitions -macro -default -voltage_domains CORE -halo [list $channel 0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_v6

pdngen
