include = ["signoff/ckd_top.limits.toml", "signoff/ckd_top.sources.toml"]
design = "designs/ckd_top.json"
# the timing audit of the top ran past its 60 minute time-out
patience = 6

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

# inputs that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "the APB slave opens an access on apb_psel in its setup phase and ignores the protection type (interface, Register file)"

# clock-domain crossings of the APB path and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.core_ready"]
reason = "two-flop synchronizers of the crossing's request, its acknowledge and the core domain's ready flag (specification, Clocks, resets, modes and test)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_addr", "u_cdc.held_wdata", "u_cdc.held_strobe", "u_cdc.held_write"]
to = ["u_cdc.access_addr", "u_cdc.access_wdata", "u_cdc.access_strobe", "u_cdc.access_write"]
reason = "the access is held in pclk registers until the synchronized request loads it into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_rdata"]
to = ["u_apb.apb_prdata"]
reason = "read data are held in core registers until the synchronized acknowledge loads apb_prdata"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "asynchronous APB reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
reason = "asynchronous core reset into its two-stage synchronizer"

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
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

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
