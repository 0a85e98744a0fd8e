# Bourgeon-EQ reader partition, 1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000

[limits]
ir_drop_pct = 0.8

[timing]
max_slew_ns = 0.09

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power of the 900 MHz grade scaled by the clock, rounded up
[power.macro_mw]
fakeregfile_32x46 = 2.3
fakeregfile_64x64 = 3.4

# Same outline as the 900 MHz grade (release 1.1): 80.082 x 90.720 um
[[goal]]
figure = "die_area_um2"
max = 7266
