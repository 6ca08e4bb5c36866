# new registers that the twin of a clock leaf may drive
set eco_leaf_loads 6
# greatest distance, in database units, from a twin's first register to the others that it drives
set eco_twin_reach 20000

# links at each end of the top's own segment of a chain that take no new register; the last ones lead to
# scan_out, which holds the flat worst path
set eco_chain_keep_head 1
set eco_chain_keep_tail 4

# setup margin of the ECO's repair, in ps; the released flow's own margin would rework released paths that
# already pass sign-off
set eco_setup_margin 20

# buffer through which the new logic reads a released net
set eco_tap_buffer BUFx2_ASAP7_75t_R
