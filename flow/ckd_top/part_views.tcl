set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out_dir $::env(PART_VIEWS)

# one corner in each session, since a second one loaded gives every view the slow clock-to-output
set lib_dir $platform_dir/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# the kit has typical views only for its memories
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $::env(PART_DB)
read_sdc $out_dir/ckd_part.views.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ckd_part_$corner -cell_name ckd_part $out_dir/ckd_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $out_dir/ckd_part.lef
}
