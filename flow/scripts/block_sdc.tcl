# ============================================================================
# block_sdc.tcl
# Constraints of one mode for chip integration
# ============================================================================

# Environment: STAGE_DB, SPEF, LIBS (slow corner), SDC (the mode's file),
# SDC_OUT. The port budgets are written against the reference register that
# the routed clock tree gives, so the file needs neither the sign-off
# command's port-reference procedures nor the project's folder. The derates
# are left to the grade script beside it, which takes them from the corner
# of the session.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

write_sdc -digits 3 $::env(SDC_OUT)

set out [open $::env(SDC_OUT) a]
puts $out "\n# Long-life grade: derates of the session's corner and transition limits"
puts $out {source [file join [file dirname [info script]] grade.tcl]}
close $out
puts "constraints $::env(SDC_OUT)"
