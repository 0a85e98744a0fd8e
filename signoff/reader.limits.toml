# Bourgeon-EQ reader partition: limits from the specification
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
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_32x46 = 2.0
fakeregfile_64x64 = 3.0

# Outline of release 1.1, sized for 52% utilization: 80.082 x 90.720 um
[[goal]]
figure = "die_area_um2"
max = 7266
