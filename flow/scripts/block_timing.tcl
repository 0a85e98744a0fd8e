# ============================================================================
# block_timing.tcl
# Path reports of one level, mode and corner
# ============================================================================

# Environment: STAGE_DB, SPEF, LIBS (the corner's cells and macros), LEVEL,
# MODE, CORNER_NAME, SDC (the mode's), SIDES (max, min or both), REPORT and
# REPORT_WORK. The level is timed as sign-off times it: its own routed
# database and parasitics, the mode's constraints with port drivers, and the
# grade of the corner.

set work $::env(REPORT_WORK)
source [file join [file dirname [info script]] ../../scripts/timing_reports.tcl]

read_routed_level

set ::env(SIGNOFF_ROLE) $::env(CORNER_NAME)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set title "$::env(LEVEL), mode $::env(MODE), corner $::env(CORNER_NAME): [file tail $::env(STAGE_DB)],\
 [file tail $::env(SPEF)], [file tail $::env(SDC)], grade $grade_corner"
write_group_reports $::env(REPORT) $title $::env(SIDES)

# Insertion delay and skew of each clock, for the integration notes
set out [open $::env(REPORT) a]
foreach command {{report_clock_latency -digits 1} {report_clock_skew -setup -digits 1} {report_clock_skew -hold -digits 1}} {
    with_output_to_variable text $command
    puts $out "\n[string repeat = 78]\n$command\n[string repeat = 78]\n$text"
}
close $out
puts "report $::env(REPORT)"
