# ============================================================================
# bourgeon_eq_dual.toml
# Sign-off configuration of the two-reader derivative
# ============================================================================
include = "signoff/bourgeon_eq_dual.limits.toml"
design  = "$source/design.json"

# Release 1.4's sources with the derivative's patches (scripts/
# dual_source.py); a run on another copy gives -D source=FOLDER
[vars]
source = "build/dual/src"

[files]
synth = "build/dual/syn/bourgeon_eq_dual/synth.v"
def   = "build/handoff/bourgeon_eq_dual/bourgeon_eq_dual.def"
gds   = "build/handoff/bourgeon_eq_dual/bourgeon_eq_dual.gds"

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
# The partition is release 1.4's 900 MHz hard block, as the four-reader
# top takes it
[[macro]]
name  = "fakeregfile_32x46"
model = ["$source/rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["$source/rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["$source/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "reader"
lef   = "build/handoff/reader/reader.lef"
gds   = "build/handoff/reader/reader.gds"
lib   = { slow = "build/handoff/reader/reader_slow.lib", typical = "build/handoff/reader/reader_typical.lib", fast = "build/handoff/reader/reader_fast.lib" }
model = ["$source/rtl/eq_pkg.sv", "$source/rtl/common/clock_gate.sv", "$source/rtl/common/sram_32x46.sv", "$source/rtl/common/sram_64x64.sv", "$source/rtl/reader/*.sv"]
# The partition's own run in this build, which the levels check reads
report = "build/so/reader/report.json"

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

# In the shift mode every register shifts through its scan input, so the
# qualifying select, which follows from a synchronizer, is not a functional
# path there; the derivative's netlist takes the command FIFO's entries to
# the table's staging clock gate through the decoder's gates, which the
# four-reader top's netlist does not show in that mode
[[crossing]]
scheme = "other"
from   = ["u_command_fifo.storage"]
to     = ["u_table.u_staging_gate.u_cell"]
modes  = ["shift"]
reason = "in scan shift both clocks come from the tester's 10 ns clock and no transfer between the domains takes place; the functional mode holds the FIFO entries to the qualified scheme"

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
# The four-reader top's bump grid on the derivative's die: each rail has a
# bump every 40 um both ways on every fourth M9 strap of its net, VSS 20 um
# off VDD in y, a bump under its 16 um pad taken as five points 4 um apart
# along the strap, those beyond the strap's ends dropped. Written by
# scripts/bump_points.py from the routed DEF's M9 straps.
[power]
sources.VDD = [
    ["M9", 26.76, 18.76], ["M9", 26.76, 22.76], ["M9", 26.76, 26.76], ["M9", 26.76, 30.76],
    ["M9", 26.76, 34.76], ["M9", 26.76, 58.76], ["M9", 26.76, 62.76], ["M9", 26.76, 66.76],
    ["M9", 26.76, 70.76], ["M9", 26.76, 74.76], ["M9", 26.76, 98.76], ["M9", 26.76, 102.76],
    ["M9", 26.76, 106.76], ["M9", 26.76, 110.76], ["M9", 26.76, 114.76], ["M9", 26.76, 138.76],
    ["M9", 26.76, 142.76], ["M9", 26.76, 146.76], ["M9", 26.76, 150.76], ["M9", 26.76, 154.76],
    ["M9", 66.76, 18.76], ["M9", 66.76, 22.76], ["M9", 66.76, 26.76], ["M9", 66.76, 30.76],
    ["M9", 66.76, 34.76], ["M9", 66.76, 58.76], ["M9", 66.76, 62.76], ["M9", 66.76, 66.76],
    ["M9", 66.76, 70.76], ["M9", 66.76, 74.76], ["M9", 66.76, 98.76], ["M9", 66.76, 102.76],
    ["M9", 66.76, 106.76], ["M9", 66.76, 110.76], ["M9", 66.76, 114.76], ["M9", 66.76, 138.76],
    ["M9", 66.76, 142.76], ["M9", 66.76, 146.76], ["M9", 66.76, 150.76], ["M9", 66.76, 154.76],
    ["M9", 106.76, 18.76], ["M9", 106.76, 22.76], ["M9", 106.76, 26.76], ["M9", 106.76, 30.76],
    ["M9", 106.76, 34.76], ["M9", 106.76, 58.76], ["M9", 106.76, 62.76], ["M9", 106.76, 66.76],
    ["M9", 106.76, 70.76], ["M9", 106.76, 74.76], ["M9", 106.76, 98.76], ["M9", 106.76, 102.76],
    ["M9", 106.76, 106.76], ["M9", 106.76, 110.76], ["M9", 106.76, 114.76], ["M9", 106.76, 138.76],
    ["M9", 106.76, 142.76], ["M9", 106.76, 146.76], ["M9", 106.76, 150.76], ["M9", 106.76, 154.76],
    ["M9", 146.76, 18.76], ["M9", 146.76, 22.76], ["M9", 146.76, 26.76], ["M9", 146.76, 30.76],
    ["M9", 146.76, 34.76], ["M9", 146.76, 58.76], ["M9", 146.76, 62.76], ["M9", 146.76, 66.76],
    ["M9", 146.76, 70.76], ["M9", 146.76, 74.76], ["M9", 146.76, 98.76], ["M9", 146.76, 102.76],
    ["M9", 146.76, 106.76], ["M9", 146.76, 110.76], ["M9", 146.76, 114.76], ["M9", 146.76, 138.76],
    ["M9", 146.76, 142.76], ["M9", 146.76, 146.76], ["M9", 146.76, 150.76], ["M9", 146.76, 154.76],
]
sources.VSS = [
    ["M9", 44.16, 36.16], ["M9", 44.16, 40.16], ["M9", 44.16, 44.16], ["M9", 44.16, 48.16],
    ["M9", 44.16, 52.16], ["M9", 44.16, 76.16], ["M9", 44.16, 80.16], ["M9", 44.16, 84.16],
    ["M9", 44.16, 88.16], ["M9", 44.16, 92.16], ["M9", 44.16, 116.16], ["M9", 44.16, 120.16],
    ["M9", 44.16, 124.16], ["M9", 44.16, 128.16], ["M9", 44.16, 132.16], ["M9", 44.16, 156.16],
    ["M9", 84.16, 36.16], ["M9", 84.16, 40.16], ["M9", 84.16, 44.16], ["M9", 84.16, 48.16],
    ["M9", 84.16, 52.16], ["M9", 84.16, 76.16], ["M9", 84.16, 80.16], ["M9", 84.16, 84.16],
    ["M9", 84.16, 88.16], ["M9", 84.16, 92.16], ["M9", 84.16, 116.16], ["M9", 84.16, 120.16],
    ["M9", 84.16, 124.16], ["M9", 84.16, 128.16], ["M9", 84.16, 132.16], ["M9", 84.16, 156.16],
    ["M9", 124.16, 36.16], ["M9", 124.16, 40.16], ["M9", 124.16, 44.16], ["M9", 124.16, 48.16],
    ["M9", 124.16, 52.16], ["M9", 124.16, 76.16], ["M9", 124.16, 80.16], ["M9", 124.16, 84.16],
    ["M9", 124.16, 88.16], ["M9", 124.16, 92.16], ["M9", 124.16, 116.16], ["M9", 124.16, 120.16],
    ["M9", 124.16, 124.16], ["M9", 124.16, 128.16], ["M9", 124.16, 132.16], ["M9", 124.16, 156.16],
    ["M9", 164.16, 36.16], ["M9", 164.16, 40.16], ["M9", 164.16, 44.16], ["M9", 164.16, 48.16],
    ["M9", 164.16, 52.16], ["M9", 164.16, 76.16], ["M9", 164.16, 80.16], ["M9", 164.16, 84.16],
    ["M9", 164.16, 88.16], ["M9", 164.16, 92.16], ["M9", 164.16, 116.16], ["M9", 164.16, 120.16],
    ["M9", 164.16, 124.16], ["M9", 164.16, 128.16], ["M9", 164.16, 132.16], ["M9", 164.16, 156.16],
]


# ----------------------------------------------------------------------------
# Faults planted in the project's own checks
# ----------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/xcheck_fill_reset.patch"
command = "make dual-xcheck"
says    = "XCHECK FAIL"
