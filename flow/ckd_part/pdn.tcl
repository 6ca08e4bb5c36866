add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# the rails are thin (about 46 ohm/um on M2), so M5 straps every 5.4 um keep the drop along them within the
# partition's 0.4%; at 10.8 um the rails beside the memories and along the east edge dropped 0.6%
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories, whose supply pins are M4 bars
# the core straps stop half a micron from a memory; with the full 2 um halo the rails beside it lose their vias
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} -halo 0.5
# the drop analysis feeds a memory's current in at its middle, and a table has one M6 strap of each rail across
# it, so the stripes stand every 1.35 um with a pair through the middle; at 2.7 um beside it a table at 1.0 mW
# dropped 0.85%
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.675
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
