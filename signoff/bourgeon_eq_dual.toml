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

