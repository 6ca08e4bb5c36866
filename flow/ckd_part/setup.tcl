set design ckd_part
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(PART_NETLIST)
set sdc_file $::env(PART_SDC)
set build_dir $::env(PART_BUILD)

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_64x28.lef $platform_dir/lef/fakeram7_256x32.lef]

# flops and clock gates stay RVT, as synthesis left them, so that the equivalence check knows every cell
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# the fast corner by release, since two of the kit's names lead to one SIMPLE RVT file
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib.gz
  }
}
lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# the kit has typical views only for its memories
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x28.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]

# repair sizes and buffers with LVT and RVT cells alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# floorplan
set site asap7sc7p5t
set utilization 0.52

# taps, placement repair, the clock tree, hold buffers and port buffers add about 15% to the
# netlist with its scan flops, so the routed layout comes to 52%
set growth 1.15

# the outline was frozen with the RTL of release 1.0 at 45.792 x 183.870 um, which its first synthesis gave at
# 52%; it stays for every later netlist, since the top's pitch and pin map are built on it
set outline_sites 848
set outline_rows 679

set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers {M3 M5}
set pin_corner_clearance 1.0

# memories; the in-flight table of subchannel A is the one whose instance name matches
set table_master fakeram7_64x28
set map_master fakeram7_256x32
set table_a_pattern {*g_table\[0\]*}

# room for hold buffers beside the memory pins, at half the density of the logic
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 5
set pin_band_density 50

# port buffers, added with the clock tree
set port_buffer_cell BUFx2_ASAP7_75t_R

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.60
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1}
set sync_first_stage {*stage1*}

# clock tree, in ps
# one threshold for every tree buffer, so that the skew between branches stays the same at both corners
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_max_slew 60
set memory_clock_pin clk

# repair, in ps
# flat timing at the top reads hold 4 to 6 ps worse than the partition alone
set setup_margin 30
set hold_margin 10

# fill
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
