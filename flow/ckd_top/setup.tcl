set design ckd_top
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set build_dir $::env(TOP_BUILD)
set part_views $::env(PART_VIEWS)

# steps that need the router's own commands
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $part_views/ckd_part.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [list $part_views/ckd_part_slow.lib]

# the fast corner by release, since two of the kit's names lead to one SIMPLE RVT file
set fast_libs {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${release}.lib.gz
  }
  lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set fast_macro_libs [list $part_views/ckd_part_fast.lib]

# repair sizes and buffers with LVT and RVT cells, so that SLVT stays on the clock tree, whose own buffers are
# freed for it alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# floorplan
set partition_count 8
set site asap7sc7p5t
# partition origins on a 0.432 um grid, which holds the sites and the M3 and M5 tracks, so that the
# partitions' pins lie on the top's tracks
set part_step 0.432
set channel 4.0
set south_rows 15
set north_rows 100
set margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# ports of the top's own logic at the middle of the north edge
set centre_layers {M3 M5}
set centre_pin_share 0.7

# fences
# the centre's fence spreads over three and a half partitions' width, so that each partition keeps rows
# for its port buffers between its own fence and the centre's
set centre_fence_width 180.0
# registers of each channel by name, with the divisor that turns the index into the channel; the rank
# counters and their selects are indexed 8 * channel + 4 * subchannel + rank, and the marks' index and
# device bits 8 * channel + bit and 4 * channel + bit
set channel_registers {
  {^g_map\[([0-9]+)\]\.} 1
  {^g_report\[([0-9]+)\]\.} 1
  {^u_rank_counters\.g_counter\[([0-9]+)\]\.} 8
  {^u_rank_counters\.mark_valid\[([0-9]+)\]} 1
  {^u_rank_counters\.mark_index\[([0-9]+)\]} 8
  {^u_rank_counters\.mark_device\[([0-9]+)\]} 4
  {^count_select\[([0-9]+)\]} 8
}

# registers at the centre, the rank counters' shared ones among them
set centre_registers {
  {^u_apb\.} {^u_cdc\.} {^u_registers\.} {^u_report\.} {^u_apb_reset_sync[./]} {^u_core_reset_sync[./]}
  {^u_rank_counters\.} {^kind_select\[}
}

# power grid
# rails and the bands' M5 and M6 straps feed the top's rows, with a pair of M6 straps in the south band;
# M7 lands on the partitions' M6 pins, and M8 and M9 spread the bumps' current, so that a 16 um pad
# covers three M9 straps of its own net
set rail_width 0.018
set band_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set band_m6 {-width 0.288 -spacing 1.0 -pitch 4.05 -offset 1.0}
set strap_m7 {-width 0.544 -spacing 0.5 -pitch 10.8 -offset 1.0}
set strap_m8 {-width 1.6 -spacing 1.0 -pitch 10.0 -offset 2.0}
set strap_m9 {-width 1.6 -spacing 1.0 -pitch 5.2 -offset 0.5}

# via arrays keep the deck's cut spacing, 0.045 um on V6 and V7 and 0.057 um on V8
set cut_pitch_v6 0.078
set cut_pitch_v7 0.078
set cut_pitch_v8 0.114

# bumps
set bump_file [file dirname [info script]]/bumps.csv

# grid-only analysis
# the platform gives M8 and M9 no resistance; sign-off takes 0.01 kilohm per micron at least width and
# the extraction rules 0.0084 and 0.0089, so the larger value stands for both
set upper_layer_resistance 0.01
set supply_volts 0.70
set peak_factor 1.25
set drop_limit_pct 2.5

# peak power estimate
# at 900 MHz each partition draws 22.5 mW with its two tables at 1.125 mW and its map at 2.25 mW; the south
# band holds 5,136 DFI port buffers at about 1.1 uW each with random data, and the north band 5,300 port
# buffers and the top's logic, whose counters take every burst's correction
set partition_watts 0.0225
set south_band_watts 0.0056
set north_band_watts 0.0124
set load_pitch 2.16

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_flop_map {DFFHQNx1 SDFHx1}
set sync_first_stage {*stage1*}
set scan_chains 16

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.65

# clock tree, in ps
# the top's registers come level with the partitions' clock pins plus the insertion delay that their timing
# views state; the tree of the top's own registers is built in SLVT buffers (1.6 times slower at SS than at
# FF), and the chain of delay buffers ahead of its root that waits for the spine in LVT (1.75), so that the
# whole comes near the partitions' clocks, which are 1.72 times slower at SS with their spine
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 60

# the partitions' clock pins hang on a spine of their own, then are trimmed with buffers of one size until
# the middle of each partition's insertion delay comes within half a buffer of the top's mean at either corner
set clock_spine_root BUFx16f_ASAP7_75t_L
set clock_spine_branch BUFx16f_ASAP7_75t_L
set clock_spine_leaf BUFx8_ASAP7_75t_L
set clock_trim_buffer BUFx4_ASAP7_75t_L
set clock_trim_tolerance {slow 13 fast 8}
# a partition early at FF gains hold on its DFI inputs and loses as much on its return outputs; 10 ps early,
# as release 1.0 kept it, put two hold buffers (90 ps) on return outputs whose whole path has 386 ps at 900 MHz,
# so the trims now aim level at both corners
set clock_trim_early {slow 0 fast 0}
set clock_trim_limit 10
# the top's own tree comes out some 270 ps ahead of the spine and the partitions' insertion delay
set clock_delay_limit 24

# repair, in ps
set setup_margin 30
set hold_margin 10

# rounds of taking up and routing again the nets at the router's markers
set reroute_rounds 3

# fill
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
