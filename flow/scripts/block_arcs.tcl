# ============================================================================
# block_arcs.tcl
# Port arcs of the routed level, with the grade
# ============================================================================

# Environment: STAGE_DB, SPEF, LIBS, LEVEL, CORNER_NAME, SDC, ARC_INPUT,
# ARC_OUTPUT and ARCS_OUT. The figures are compared with the graded view of
# the same corner, which is written in a session of its own.

set level  $::env(LEVEL)
set corner $::env(CORNER_NAME)

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)

# The view's constraints, with the grade as sign-off applies it at this corner
set ::env(TIMING_VIEW)  1
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::env(TIMING_VIEW) 0
source [file join $::env(CONSTRAINTS_DIR) grade.tcl]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

# Each path is timed from the clock edge at the port, without uncertainty,
# at slews that are points of the view's tables, so that each slack turns
# into the value of the arc
set clock_slew 20
set data_slew  20
set load       2
set period     [get_property [get_clocks clk_core] period]
set input      [get_ports $::env(ARC_INPUT)]
set output     [get_ports $::env(ARC_OUTPUT)]

set_clock_uncertainty 0 [all_clocks]
set_input_transition $clock_slew [get_ports clk_core]
set_input_transition $data_slew $input
set_input_delay  0 -clock clk_core $input
set_output_delay 0 -clock clk_core $output
set_load $load $output

proc path_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} { error "no path for $args" }
    return [get_property [lindex $ends 0] slack]
}

set arcs [open $::env(ARCS_OUT) w]
puts $arcs "# level corner arc pin edge clock_slew data_slew_or_load value_ps"
foreach edge {rise fall} {
    set setup [expr {$period - [path_slack -${edge}_from $input -path_delay max]}]
    set hold  [expr {-[path_slack -${edge}_from $input -path_delay min]}]
    set late  [expr {$period - [path_slack -${edge}_to $output -path_delay max]}]
    set early [path_slack -${edge}_to $output -path_delay min]
    foreach {arc pin value index} [list setup $input $setup $data_slew hold $input $hold $data_slew \
                                        late $output $late $load early $output $early $load] {
        puts $arcs [format "%s %s %s %s %s %g %g %.2f" $level $corner $arc [get_name $pin] $edge $clock_slew $index $value]
    }
}
close $arcs
puts "arcs $::env(ARCS_OUT)"
