set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out_dir $::env(PART_VIEWS)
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

# the kit has typical views only for its memories
read_liberty $lib_dir/fakeram7_64x28.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# a database with a clock tree gives the views its insertion delay, and a routed one its extracted wires
set stage [file tail [file dirname $::env(PART_DB)]]
if {$stage in {cts route final}} {
  set ::clock_tree_built 1
}
read_db $::env(PART_DB)
read_sdc $out_dir/ckd_part.views.sdc
source $platform_dir/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ckd_part_$corner -cell_name ckd_part $out_dir/ckd_part_$corner.lib
if {$corner eq "slow"} {
  # exact shapes near the edge, so that the top's wires meet the pins beside the partition's own wires and
  # not a grown obstruction that covers the pins; and exact shapes everywhere, from which the pins on M5 take
  # the metal that runs straight on from them (scripts/abstract_pins.py makes the abstract from the two)
  write_block_abstract $out_dir/ckd_part.detail.lef
  write_block_abstract_exact $out_dir/ckd_part.exact.lef
}
