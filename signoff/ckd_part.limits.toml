# Partition ckd_part: one DDR5 channel, hardened once and placed eight times.
# Release 2.0 is the DDR5-7200 speed grade: clk_core at 900 MHz at SS.
kind = "block"
kit = "asap7"

# Planned 16,000 cells after the first synthesis (23,000 before it); synthesis settings alone move the count by half.
cells = 32000

# 3% per rail at 1.25 times peak is 2.4% at peak, shared 0.5% partition and 1.9% top at 900 MHz.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# One codeword per lane per cycle, eight lanes: DDR5-7200 on both subchannels with no bubble.
[[goal]]
figure = "bench_codewords_per_kcycle"
min = 8000

# Outline at 52% utilization, frozen with the RTL: a 45.792 x 183.870 um strip.
[[goal]]
figure = "die_area_um2"
max = 8420
