# Bourgeon-EQ two-reader derivative, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 1.7

[timing]
max_slew_ns = 0.09

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_seq"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One zone table of 64 zones of 256 bits
[power.macro_mw]
fakeram7_64x256 = 6.0

[[goal]]
figure = "bench_eq_samples_per_cycle"
min = 2.0

# Two partitions of 80.082 x 90.720 um in a row with one channel of at most
# 10 um and the four-reader top's 2.16 um margins (174.3 um), by the
# partition height, the margins and a band of at most 70 um for the table,
# the monitor keep-out and the top's cells (165.0 um)
[[goal]]
figure = "die_area_um2"
max = 28800
