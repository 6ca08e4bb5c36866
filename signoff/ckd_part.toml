include = "signoff/ckd_part.limits.toml"
design = "designs/ckd_part.json"

[files]
synth = "build/ckd_part/synth/ckd_part.v"
def = "build/ckd_part/final/ckd_part.def"
gds = "build/ckd_part/final/ckd_part.gds"

# port budgets of the partition, derived from the top's in the specification, section Timing budgets
[[timing.port]]
name = "dfi_*"
input_ns = [0.0, 0.505]

[[timing.port]]
name = "rdi_*"
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name = "rty_*"
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

[[timing.port]]
name = "ret_*"
output_ns = [0.0, 0.775]

# the error report, map port, reset and scan face the top's own registers
[[timing.port]]
name = "*"
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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
