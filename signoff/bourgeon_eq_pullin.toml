# ============================================================================
# bourgeon_eq_pullin.toml
# Sign-off configuration of the pull-in length ECO of the top
# ============================================================================
include = "signoff/bourgeon_eq.limits.toml"
design  = "$source/design.json"

# The twice-patched sources; a run on another copy of them gives
# -D source=FOLDER
[vars]
source = "build/pullin/src"

# The ECO's netlist is compared with the twice-patched RTL as synthesis
# gives it; its layout is release 1.3's ECO'd top with the change's cells
[files]
synth = "build/pullin/syn/bourgeon_eq/synth.v"
def   = "build/handoff/bourgeon_eq_pullin/bourgeon_eq.def"
gds   = "build/handoff/bourgeon_eq_pullin/bourgeon_eq.gds"

# ----------------------------------------------------------------------------
# Start database and what stays of it
# ----------------------------------------------------------------------------
# Left out of keep: logic and netlist, since the change replaces release
# 1.3's rule gates and takes the acquisition length's data inputs through
# its own; base_layers, since new cells stand on the first layers.
#
# Excepted, by group:
# - release 1.3's 76 rule gates (the gap count's next state, its compare
#   with 2,499, load_unacquired's next state and the rule) and the buffer
#   behind them: the gap compare is not a cone of its own, since the
#   count's hold clears bits 2 to 5, 9 and 10, which are 0 in 2,499 but
#   not all in 499, so the changed rule is synthesized anew and its gates
#   take their place; release 1.3's 13 registers stay;
# - 15 of those gates are the ORs on bits 0 to 10 and 12 to 15 of the
#   sector's acquisition length, which forced 65,535: bits 0 to 10 take
#   the change's gates and bits 12 to 15 their data nets again (the OR of
#   bit 11 stays, with pull_in on its B pin);
# - the new flop row_saved, an added sink of an existing leaf;
# - release 1.3's flops that the change's script moves by their clock pins
#   alone, from a leaf over its limit to one with room, with the tree's
#   cells and places unchanged. Which flops and which buffer behind the
#   gates these are follows release 1.3's routed top: in release 1.8's
#   layout, load_unacquired (from a leaf at 48.2 ps) and load_slew43644.
[frozen]
start  = "build/handoff/bourgeon_eq_eco/bourgeon_eq.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    "eco_acquisition_cell_075", "eco_acquisition_cell_076", "eco_acquisition_cell_077",
    "eco_acquisition_cell_078", "eco_acquisition_cell_079", "eco_acquisition_cell_080",
    "eco_acquisition_cell_081", "eco_acquisition_cell_082", "eco_acquisition_cell_083",
    "eco_acquisition_cell_084", "eco_acquisition_cell_085", "eco_acquisition_cell_086",
    "eco_acquisition_cell_087", "eco_acquisition_cell_088", "eco_acquisition_cell_089",
    "eco_acquisition_cell_090", "eco_acquisition_cell_091", "eco_acquisition_cell_092",
    "eco_acquisition_cell_093", "eco_acquisition_cell_094", "eco_acquisition_cell_095",
    "eco_acquisition_cell_096", "eco_acquisition_cell_097", "eco_acquisition_cell_098",
    "eco_acquisition_cell_099", "eco_acquisition_cell_100", "eco_acquisition_cell_101",
    "eco_acquisition_cell_102", "eco_acquisition_cell_103", "eco_acquisition_cell_104",
    "eco_acquisition_cell_105", "eco_acquisition_cell_106", "eco_acquisition_cell_107",
    "eco_acquisition_cell_108", "eco_acquisition_cell_109", "eco_acquisition_cell_110",
    "eco_acquisition_cell_111", "eco_acquisition_cell_112", "eco_acquisition_cell_113",
    "eco_acquisition_cell_114", "eco_acquisition_cell_115", "eco_acquisition_cell_116",
    "eco_acquisition_cell_118", "eco_acquisition_cell_119", "eco_acquisition_cell_120",
    "eco_acquisition_cell_121", "eco_acquisition_cell_122", "eco_acquisition_cell_123",
    "eco_acquisition_cell_124", "eco_acquisition_cell_125", "eco_acquisition_cell_126",
    "eco_acquisition_cell_127", "eco_acquisition_cell_128", "eco_acquisition_cell_129",
    "eco_acquisition_cell_130", "eco_acquisition_cell_131", "eco_acquisition_cell_132",
    "eco_acquisition_cell_133", "eco_acquisition_cell_134", "eco_acquisition_cell_135",
    "eco_acquisition_cell_136", "eco_acquisition_cell_137", "eco_acquisition_cell_138",
    "eco_acquisition_cell_139", "eco_acquisition_cell_140", "eco_acquisition_cell_141",
    "eco_acquisition_cell_142", "eco_acquisition_cell_143", "eco_acquisition_cell_144",
    "eco_acquisition_cell_145", "eco_acquisition_cell_146", "eco_acquisition_cell_147",
    "eco_acquisition_cell_148", "eco_acquisition_cell_149", "eco_acquisition_cell_150",
    "eco_acquisition_cell_151", "load_slew43644",
    "u_sequencer.u_acquisition_rule.row_saved*",
    "u_sequencer.u_acquisition_rule.load_unacquired*",
]
reason = "release 1.3's rule gates, among them the ORs that forced 65,535, and the buffer behind them are removed, the gates synthesized from the changed rule and the pull-in length taking their place; the new flop is an added sink, and one of release 1.3's flops moves to another existing leaf by its clock pin alone"

# Derived in the plan: 88 cells of the change and 10 repair cells; 77
# cells of release 1.3 removed; 240 nets with 30% for neighbours
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 77

[[goal]]
figure = "cells_added"
max = 98

[[goal]]
figure = "nets_rerouted"
max = 312

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bourgeon_eq.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bourgeon_eq.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories and the hardened partition
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "reader"
lef   = "build/handoff/reader/reader.lef"
gds   = "build/handoff/reader/reader.gds"
lib   = { slow = "build/handoff/reader/reader_slow.lib", typical = "build/handoff/reader/reader_typical.lib", fast = "build/handoff/reader/reader_fast.lib" }
model = ["rtl/eq_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sram_32x46.sv", "rtl/common/sram_64x64.sv", "rtl/reader/*.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_command_fifo.read_gray", "u_command_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
reason = "FIFO pointers cross in Gray code, one bit changing a step, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_resets.u_core_reset.first_stage"]
modes  = ["func"]
reason = "asynchronous core reset pin, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_seq_n"]
to     = ["u_resets.u_seq_reset.first_stage"]
modes  = ["func"]
reason = "asynchronous sequencer-link reset pin, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_command_fifo.read_held", "u_command_fifo.write_held", "u_resets.link_core_reset_n", "u_resets.u_seq_reset.second_stage", "u_response_fifo.read_held", "u_response_fifo.write_held"]
modes  = ["func"]
reason = "each domain's reset state is carried into the other domain through a two-flop synchronizer, so that neither side of a FIFO runs while the other is in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_command_fifo.storage", "u_response_fifo.storage"]
reason = "FIFO entries are read only after their write pointer has passed the reading domain's synchronizer, two or more reading clocks after the write"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones: scan, and the shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name     = "adc*"
modes    = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name     = "dec_*"
modes    = ["shift"]
input_ns = [0.0, 0.445]

[[timing.port]]
name      = "eq_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "seq_*"
modes     = ["shift"]
input_ns  = [0.0, 1.125]
output_ns = [0.0, 1.125]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 2

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------
# Each rail has a bump every 40 um both ways on the M9 mesh, VSS offset from
# VDD by 20 um in x and y. A bump lands on the one M9 strap of its rail
# under its 16 um pad, taken as five points 4 um apart along that strap,
# clipped to the strap's ends.
[power]
sources.VDD = [
    ["M9", 26.76, 18.76], ["M9", 26.76, 22.76], ["M9", 26.76, 26.76], ["M9", 26.76, 30.76],
    ["M9", 26.76, 34.76], ["M9", 26.76, 58.76], ["M9", 26.76, 62.76], ["M9", 26.76, 66.76],
    ["M9", 26.76, 70.76], ["M9", 26.76, 74.76], ["M9", 26.76, 98.76], ["M9", 26.76, 102.76],
    ["M9", 26.76, 106.76], ["M9", 26.76, 110.76], ["M9", 26.76, 114.76], ["M9", 26.76, 138.76],
    ["M9", 26.76, 142.76], ["M9", 26.76, 146.76], ["M9", 26.76, 150.76], ["M9", 26.76, 154.76],
    ["M9", 26.76, 178.76], ["M9", 26.76, 182.76], ["M9", 26.76, 186.76], ["M9", 66.76, 18.76],
    ["M9", 66.76, 22.76], ["M9", 66.76, 26.76], ["M9", 66.76, 30.76], ["M9", 66.76, 34.76],
    ["M9", 66.76, 58.76], ["M9", 66.76, 62.76], ["M9", 66.76, 66.76], ["M9", 66.76, 70.76],
    ["M9", 66.76, 74.76], ["M9", 66.76, 98.76], ["M9", 66.76, 102.76], ["M9", 66.76, 106.76],
    ["M9", 66.76, 110.76], ["M9", 66.76, 114.76], ["M9", 66.76, 138.76], ["M9", 66.76, 142.76],
    ["M9", 66.76, 146.76], ["M9", 66.76, 150.76], ["M9", 66.76, 154.76], ["M9", 66.76, 178.76],
    ["M9", 66.76, 182.76], ["M9", 66.76, 186.76], ["M9", 106.76, 18.76], ["M9", 106.76, 22.76],
    ["M9", 106.76, 26.76], ["M9", 106.76, 30.76], ["M9", 106.76, 34.76], ["M9", 106.76, 58.76],
    ["M9", 106.76, 62.76], ["M9", 106.76, 66.76], ["M9", 106.76, 70.76], ["M9", 106.76, 74.76],
    ["M9", 106.76, 98.76], ["M9", 106.76, 102.76], ["M9", 106.76, 106.76], ["M9", 106.76, 110.76],
    ["M9", 106.76, 114.76], ["M9", 106.76, 138.76], ["M9", 106.76, 142.76], ["M9", 106.76, 146.76],
    ["M9", 106.76, 150.76], ["M9", 106.76, 154.76], ["M9", 106.76, 178.76], ["M9", 106.76, 182.76],
    ["M9", 106.76, 186.76], ["M9", 146.76, 18.76], ["M9", 146.76, 22.76], ["M9", 146.76, 26.76],
    ["M9", 146.76, 30.76], ["M9", 146.76, 34.76], ["M9", 146.76, 58.76], ["M9", 146.76, 62.76],
    ["M9", 146.76, 66.76], ["M9", 146.76, 70.76], ["M9", 146.76, 74.76], ["M9", 146.76, 98.76],
    ["M9", 146.76, 102.76], ["M9", 146.76, 106.76], ["M9", 146.76, 110.76], ["M9", 146.76, 114.76],
    ["M9", 146.76, 138.76], ["M9", 146.76, 142.76], ["M9", 146.76, 146.76], ["M9", 146.76, 150.76],
    ["M9", 146.76, 154.76], ["M9", 146.76, 178.76], ["M9", 146.76, 182.76], ["M9", 146.76, 186.76],
    ["M9", 186.76, 18.76], ["M9", 186.76, 22.76], ["M9", 186.76, 26.76], ["M9", 186.76, 30.76],
    ["M9", 186.76, 34.76], ["M9", 186.76, 58.76], ["M9", 186.76, 62.76], ["M9", 186.76, 66.76],
    ["M9", 186.76, 70.76], ["M9", 186.76, 74.76], ["M9", 186.76, 98.76], ["M9", 186.76, 102.76],
    ["M9", 186.76, 106.76], ["M9", 186.76, 110.76], ["M9", 186.76, 114.76], ["M9", 186.76, 138.76],
    ["M9", 186.76, 142.76], ["M9", 186.76, 146.76], ["M9", 186.76, 150.76], ["M9", 186.76, 154.76],
    ["M9", 186.76, 178.76], ["M9", 186.76, 182.76], ["M9", 186.76, 186.76], ["M9", 226.76, 18.76],
    ["M9", 226.76, 22.76], ["M9", 226.76, 26.76], ["M9", 226.76, 30.76], ["M9", 226.76, 34.76],
    ["M9", 226.76, 58.76], ["M9", 226.76, 62.76], ["M9", 226.76, 66.76], ["M9", 226.76, 70.76],
    ["M9", 226.76, 74.76], ["M9", 226.76, 98.76], ["M9", 226.76, 102.76], ["M9", 226.76, 106.76],
    ["M9", 226.76, 110.76], ["M9", 226.76, 114.76], ["M9", 226.76, 138.76], ["M9", 226.76, 142.76],
    ["M9", 226.76, 146.76], ["M9", 226.76, 150.76], ["M9", 226.76, 154.76], ["M9", 226.76, 178.76],
    ["M9", 226.76, 182.76], ["M9", 226.76, 186.76], ["M9", 266.76, 18.76], ["M9", 266.76, 22.76],
    ["M9", 266.76, 26.76], ["M9", 266.76, 30.76], ["M9", 266.76, 34.76], ["M9", 266.76, 58.76],
    ["M9", 266.76, 62.76], ["M9", 266.76, 66.76], ["M9", 266.76, 70.76], ["M9", 266.76, 74.76],
    ["M9", 266.76, 98.76], ["M9", 266.76, 102.76], ["M9", 266.76, 106.76], ["M9", 266.76, 110.76],
    ["M9", 266.76, 114.76], ["M9", 266.76, 138.76], ["M9", 266.76, 142.76], ["M9", 266.76, 146.76],
    ["M9", 266.76, 150.76], ["M9", 266.76, 154.76], ["M9", 266.76, 178.76], ["M9", 266.76, 182.76],
    ["M9", 266.76, 186.76], ["M9", 306.76, 18.76], ["M9", 306.76, 22.76], ["M9", 306.76, 26.76],
    ["M9", 306.76, 30.76], ["M9", 306.76, 34.76], ["M9", 306.76, 58.76], ["M9", 306.76, 62.76],
    ["M9", 306.76, 66.76], ["M9", 306.76, 70.76], ["M9", 306.76, 74.76], ["M9", 306.76, 98.76],
    ["M9", 306.76, 102.76], ["M9", 306.76, 106.76], ["M9", 306.76, 110.76], ["M9", 306.76, 114.76],
    ["M9", 306.76, 138.76], ["M9", 306.76, 142.76], ["M9", 306.76, 146.76], ["M9", 306.76, 150.76],
    ["M9", 306.76, 154.76], ["M9", 306.76, 178.76], ["M9", 306.76, 182.76], ["M9", 306.76, 186.76],
    ["M9", 346.76, 18.76], ["M9", 346.76, 22.76], ["M9", 346.76, 26.76], ["M9", 346.76, 30.76],
    ["M9", 346.76, 34.76], ["M9", 346.76, 58.76], ["M9", 346.76, 62.76], ["M9", 346.76, 66.76],
    ["M9", 346.76, 70.76], ["M9", 346.76, 74.76], ["M9", 346.76, 98.76], ["M9", 346.76, 102.76],
    ["M9", 346.76, 106.76], ["M9", 346.76, 110.76], ["M9", 346.76, 114.76], ["M9", 346.76, 138.76],
    ["M9", 346.76, 142.76], ["M9", 346.76, 146.76], ["M9", 346.76, 150.76], ["M9", 346.76, 154.76],
    ["M9", 346.76, 178.76], ["M9", 346.76, 182.76], ["M9", 346.76, 186.76],
]
sources.VSS = [
    ["M9", 44.16, 36.16], ["M9", 44.16, 40.16], ["M9", 44.16, 44.16], ["M9", 44.16, 48.16],
    ["M9", 44.16, 52.16], ["M9", 44.16, 76.16], ["M9", 44.16, 80.16], ["M9", 44.16, 84.16],
    ["M9", 44.16, 88.16], ["M9", 44.16, 92.16], ["M9", 44.16, 116.16], ["M9", 44.16, 120.16],
    ["M9", 44.16, 124.16], ["M9", 44.16, 128.16], ["M9", 44.16, 132.16], ["M9", 44.16, 156.16],
    ["M9", 44.16, 160.16], ["M9", 44.16, 164.16], ["M9", 44.16, 168.16], ["M9", 44.16, 172.16],
    ["M9", 84.16, 36.16], ["M9", 84.16, 40.16], ["M9", 84.16, 44.16], ["M9", 84.16, 48.16],
    ["M9", 84.16, 52.16], ["M9", 84.16, 76.16], ["M9", 84.16, 80.16], ["M9", 84.16, 84.16],
    ["M9", 84.16, 88.16], ["M9", 84.16, 92.16], ["M9", 84.16, 116.16], ["M9", 84.16, 120.16],
    ["M9", 84.16, 124.16], ["M9", 84.16, 128.16], ["M9", 84.16, 132.16], ["M9", 84.16, 156.16],
    ["M9", 84.16, 160.16], ["M9", 84.16, 164.16], ["M9", 84.16, 168.16], ["M9", 84.16, 172.16],
    ["M9", 124.16, 36.16], ["M9", 124.16, 40.16], ["M9", 124.16, 44.16], ["M9", 124.16, 48.16],
    ["M9", 124.16, 52.16], ["M9", 124.16, 76.16], ["M9", 124.16, 80.16], ["M9", 124.16, 84.16],
    ["M9", 124.16, 88.16], ["M9", 124.16, 92.16], ["M9", 124.16, 116.16], ["M9", 124.16, 120.16],
    ["M9", 124.16, 124.16], ["M9", 124.16, 128.16], ["M9", 124.16, 132.16], ["M9", 124.16, 156.16],
    ["M9", 124.16, 160.16], ["M9", 124.16, 164.16], ["M9", 124.16, 168.16], ["M9", 124.16, 172.16],
    ["M9", 164.16, 36.16], ["M9", 164.16, 40.16], ["M9", 164.16, 44.16], ["M9", 164.16, 48.16],
    ["M9", 164.16, 52.16], ["M9", 164.16, 76.16], ["M9", 164.16, 80.16], ["M9", 164.16, 84.16],
    ["M9", 164.16, 88.16], ["M9", 164.16, 92.16], ["M9", 164.16, 116.16], ["M9", 164.16, 120.16],
    ["M9", 164.16, 124.16], ["M9", 164.16, 128.16], ["M9", 164.16, 132.16], ["M9", 164.16, 156.16],
    ["M9", 164.16, 160.16], ["M9", 164.16, 164.16], ["M9", 164.16, 168.16], ["M9", 164.16, 172.16],
    ["M9", 204.16, 36.16], ["M9", 204.16, 40.16], ["M9", 204.16, 44.16], ["M9", 204.16, 48.16],
    ["M9", 204.16, 52.16], ["M9", 204.16, 76.16], ["M9", 204.16, 80.16], ["M9", 204.16, 84.16],
    ["M9", 204.16, 88.16], ["M9", 204.16, 92.16], ["M9", 204.16, 116.16], ["M9", 204.16, 120.16],
    ["M9", 204.16, 124.16], ["M9", 204.16, 128.16], ["M9", 204.16, 132.16], ["M9", 204.16, 156.16],
    ["M9", 204.16, 160.16], ["M9", 204.16, 164.16], ["M9", 204.16, 168.16], ["M9", 204.16, 172.16],
    ["M9", 244.16, 36.16], ["M9", 244.16, 40.16], ["M9", 244.16, 44.16], ["M9", 244.16, 48.16],
    ["M9", 244.16, 52.16], ["M9", 244.16, 76.16], ["M9", 244.16, 80.16], ["M9", 244.16, 84.16],
    ["M9", 244.16, 88.16], ["M9", 244.16, 92.16], ["M9", 244.16, 116.16], ["M9", 244.16, 120.16],
    ["M9", 244.16, 124.16], ["M9", 244.16, 128.16], ["M9", 244.16, 132.16], ["M9", 244.16, 156.16],
    ["M9", 244.16, 160.16], ["M9", 244.16, 164.16], ["M9", 244.16, 168.16], ["M9", 244.16, 172.16],
    ["M9", 284.16, 36.16], ["M9", 284.16, 40.16], ["M9", 284.16, 44.16], ["M9", 284.16, 48.16],
    ["M9", 284.16, 52.16], ["M9", 284.16, 76.16], ["M9", 284.16, 80.16], ["M9", 284.16, 84.16],
    ["M9", 284.16, 88.16], ["M9", 284.16, 92.16], ["M9", 284.16, 116.16], ["M9", 284.16, 120.16],
    ["M9", 284.16, 124.16], ["M9", 284.16, 128.16], ["M9", 284.16, 132.16], ["M9", 284.16, 156.16],
    ["M9", 284.16, 160.16], ["M9", 284.16, 164.16], ["M9", 284.16, 168.16], ["M9", 284.16, 172.16],
    ["M9", 324.16, 36.16], ["M9", 324.16, 40.16], ["M9", 324.16, 44.16], ["M9", 324.16, 48.16],
    ["M9", 324.16, 52.16], ["M9", 324.16, 76.16], ["M9", 324.16, 80.16], ["M9", 324.16, 84.16],
    ["M9", 324.16, 88.16], ["M9", 324.16, 92.16], ["M9", 324.16, 116.16], ["M9", 324.16, 120.16],
    ["M9", 324.16, 124.16], ["M9", 324.16, 128.16], ["M9", 324.16, 132.16], ["M9", 324.16, 156.16],
    ["M9", 324.16, 160.16], ["M9", 324.16, 164.16], ["M9", 324.16, 168.16], ["M9", 324.16, 172.16],
]


