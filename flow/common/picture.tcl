foreach name {PART_NETLIST PART_SDC PART_BUILD} {
  if {![info exists ::env($name)]} {
    set ::env($name) unused
  }
}
source $::env(PICTURE_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, memories and pins; the supply straps would hide the placement
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.15}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
