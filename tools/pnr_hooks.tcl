# steps that only the router's own commands carry, called by the layout scripts outside this folder

# no repair against crosstalk, which no limit asks for
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# repair of setup, hold and limits on extracted wires, routed and extracted again after each round
proc repair_on_extracted_wires {setup_margin hold_margin rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# a block's abstract with its exact shapes within 2 um of the edge and the inside closed
proc write_block_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $file
}

# a block's abstract with its exact shapes everywhere
proc write_block_abstract_exact {file} {
  write_abstract_lef -bloat_factor 0 $file
}
