set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_OUT)
source $::env(LAYOUT_HOOKS)

# one corner in each session, since a second one loaded gives every view the slow clock-to-output
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
# by release, since two of the kit's names lead to one fast SIMPLE RVT file
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# the partitions by their own timing view of the same corner
read_liberty $::env(PART_VIEWS)/ckd_part_$corner.lib

set ::clock_tree_built 1
read_db $::env(HANDOFF_DB)
read_sdc $::env(HANDOFF_SDC)
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

write_timing_model -library_name ckd_top_$corner -cell_name ckd_top $out_dir/ckd_top_$corner.lib
if {$corner eq "slow"} {
  write_block_abstract $out_dir/ckd_top.lef
}
