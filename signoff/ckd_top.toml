include = "signoff/ckd_top.limits.toml"
design = "designs/ckd_top.json"

[files]
synth = "build/ckd_top/synth/ckd_top.v"
def = "build/ckd_top/final/ckd_top.def"
gds = "build/ckd_top/final/ckd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ckd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckd_top_shift.sdc"]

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
