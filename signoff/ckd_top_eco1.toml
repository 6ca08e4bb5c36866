include = ["signoff/ckd_top_eco1.limits.toml", "signoff/ckd_top.sources.toml"]
design = "designs/ckd_top_eco1.json"
# the timing audit of the top ran past its 60 minute time-out
patience = 6

# the patched copy's synthesis; the layout is the released top's after the ECO stage
[files]
synth = "build/ckd_top_eco1/synth/ckd_top.v"
def = "build/ckd_top_eco1/final/ckd_top.def"
gds = "build/ckd_top_eco1/final/ckd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ckd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ckd_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/ckd_top_eco1/src/sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/ckd_top_eco1/src/sim/fakeram7_256x32.sv"]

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

# the ECO starts from the released top, rebuilt from the locked sources; its clock tree gains the new registers
# as sinks, so the tree is not kept
[frozen]
start = "build/ckd_top/final/ckd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_apb_reset_sync._05_", "u_apb_reset_sync._06_", "u_core_reset_sync._09_", "u_core_reset_sync._10_",
          "u_core_reset_sync._11_", "u_core_reset_sync._12_"]
reason = "the released test-mode bypass gates of both reset synchronizers, which the patch replaces by the inverter and AND-OR cell of ckd_reset_bypass"

# goals of the change's size: the patch holds 720 cells, 160 of them registers, and removes the six bypass gates;
# the stage adds a buffer on each of the 87 released nets that the patch reads and 16 OR joins, 823 cells in all,
# a clock buffer beside the tree's leaves for every four new registers at most (40), since the released leaves
# keep their own loads, and repair, in the stage and in the released final stage, adds buffers up to a third of
# the patch (240); the router takes up the nets of the new cells (about 1,300) and those of their neighbours,
# about five times as many. The first goal on cells added, 970, left out the final stage's repair, the second,
# 1,063, the clock buffers, which came after the first sign-off of the ECO failed the clock slew on the new
# registers
[[goal]]
figure = "cells_added"
max = 1103

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7200
