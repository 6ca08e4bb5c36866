# Top ckd_top: eight ckd_part partitions and the shared logic, bump-fed.
# Release 2.0 is the DDR5-7200 speed grade: clk_core at 900 MHz at SS.
kind = "block"
kit = "asap7"

# Planned 13,000 logic cells of its own, corrected to 18,000 after the first synthesis; synthesis settings alone
# move the count by half.
cells = 36000

# 3% per rail at 1.25 times peak is 2.4% at peak, shared 0.5% partition and 1.9% top at 900 MHz.
[limits]
ir_drop_pct = 1.9

# M8 and M9 carry power only.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# DFI read data from the adjacent PHY.
[[timing.port]]
name = "dfi_*"
modes = ["func"]
input_ns = [0.0, 0.44]

# Read-issue sideband and retry request, to the scheduler.
[[timing.port]]
name = "rdi_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "rty_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Return and correction port to the fabric.
[[timing.port]]
name = "ret_*"
modes = ["func"]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_codewords_per_kcycle"
min = 8000

# Outline frozen with the RTL: eight partition strips with 4.32 um channels, the south DFI band and the north band.
[[goal]]
figure = "die_area_um2"
max = 87000
