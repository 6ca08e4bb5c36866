sim/fakeram7_64x28.sv
sim/fakeram7_256x32.sv
sim/ICGx1_ASAP7_75t_R.sv
sim/INVx1_ASAP7_75t_R.sv
sim/AO22x1_ASAP7_75t_R.sv
