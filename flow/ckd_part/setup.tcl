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

# the kit has typical views only for its memories
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_64x28.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib]

set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# floorplan
set site asap7sc7p5t
set utilization 0.52

# repair and taps add about 6% to the netlist with its scan flops (4% and 2% at the first placement)
set growth 1.06
set aspect 4.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layers {M3 M5}

# memories; the in-flight table of subchannel A is the one whose instance name matches
set table_master fakeram7_64x28
set map_master fakeram7_256x32
set table_a_pattern {*g_table\[0\]*}

# room for hold buffers beside the memory pins, at half the density of the logic
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers_per_pin 5
set pin_band_density 50

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.60
set scan_chains 16
set scan_flop_map {DFFHQNx1 SDFHx1}
set sync_first_stage {*stage1*}
