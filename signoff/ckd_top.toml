include = ["signoff/ckd_top.limits.toml", "signoff/ckd_top.sources.toml"]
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

# the hardened partition, placed eight times; its views come from its own layout
[[macro]]
name = "ckd_part"
lef = "build/ckd_part/views/ckd_part.lef"
gds = "build/ckd_part/final/ckd_part.gds"
lib = { slow = "build/ckd_part/views/ckd_part_slow.lib", typical = "build/ckd_part/views/ckd_part_typical.lib", fast = "build/ckd_part/views/ckd_part_fast.lib" }

# scan ports: the inner half period in the functional mode, half the shift period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# the functional budgets hold in shift too, since the ports keep their delays there
[[timing.port]]
name = "dfi_*"
modes = ["shift"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = "rdi_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rty_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
