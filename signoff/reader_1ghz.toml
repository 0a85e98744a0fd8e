# ============================================================================
# reader_1ghz.toml
# Sign-off configuration of the reader partition, 1 GHz speed grade
# ============================================================================
include = "signoff/reader_1ghz.limits.toml"
design  = "$source/designs/reader.json"

# Release 1.4's sources as the grade's rules copy them (scripts/
# grade_source.py), with the grade's clock; a run on another copy gives
# -D source=FOLDER
[vars]
source = "build/grade_1ghz/src"

[files]
synth = "build/grade_1ghz/syn/reader/synth.v"
def   = "build/grade_1ghz/handoff/reader/reader.def"
gds   = "build/grade_1ghz/handoff/reader/reader.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/reader_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reader_1ghz.shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_32x46"
model = ["$source/rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["$source/rtl/macros/fakeregfile_64x64.v"]

# The zone table stands in the top, which is the partition's bench
[[macro]]
name  = "fakeram7_64x256"
model = ["$source/rtl/macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_write_data[15]"]
reason = "no writable register of the partition has a field in bit 15; the bus is the top's 16-bit register bus"

[[allow]]
what   = "unread_input"
names  = ["zone_state_in[118]", "zone_state_in[119]", "zone_state_in[120]", "zone_state_in[121]", "zone_state_in[122]", "zone_state_in[123]", "zone_state_in[124]", "zone_state_in[125]", "zone_state_in[126]", "zone_state_in[127]"]
reason = "bits 127 to 118 of the zone record lie above the last of the six taps, so a load ignores them (specification, section 4.9)"

[[allow]]
what   = "constant_output"
names  = ["zone_state_out[118]", "zone_state_out[119]", "zone_state_out[120]", "zone_state_out[121]", "zone_state_out[122]", "zone_state_out[123]", "zone_state_out[124]", "zone_state_out[125]", "zone_state_out[126]", "zone_state_out[127]"]
reason = "bits 127 to 118 of the zone record lie above the last of the six taps and are saved as zero (specification, section 4.9)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets: every port is register to pin, 55% of the period outside
# (550 ps at 1.000 ns)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2
