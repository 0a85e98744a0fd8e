# Bourgeon-EQ top level, 1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[timing]
max_slew_ns = 0.09

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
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

# Port budgets keep the 900 MHz grade's fractions of the period; the
# sequencer link keeps its own clock
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "eq_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power of the 900 MHz grade scaled by the clock, rounded up
[power.macro_mw]
fakeram7_64x256 = 6.7

[[goal]]
figure = "bench_eq_samples_per_cycle"
min = 2.0

# Same outline as the 900 MHz grade: 353.970 x 198.180 um, about 1.8 to 1
[[goal]]
figure = "die_area_um2"
max = 70150
