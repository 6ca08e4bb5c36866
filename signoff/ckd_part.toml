include = "signoff/ckd_part.limits.toml"
design = "designs/ckd_part.json"

[files]
synth = "build/ckd_part/synth/ckd_part.v"
def = "build/ckd_part/final/ckd_part.def"
gds = "build/ckd_part/final/ckd_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/ckd_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckd_part_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
