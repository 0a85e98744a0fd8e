# ============================================================================
# reader.shift.sdc
# Reader partition constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

# Shift runs at 10 ns. The ports keep the functional budgets, which the top
# meets with room to spare at this period.
set core_period      10000
set setup_margin     33
set hold_margin      8
set port_budget      611
set port_driver      BUFx2_ASAP7_75t_R
set port_load        2

# A speed grade's constraints name their own figures in speed_grade (pairs
# of a name above and its value) and then source this file, so that both
# grades share every other line (constraints/*_1ghz.*.sdc). Only the named
# figures are set in the scope that reads this file.
if {[info exists speed_grade]} {
    apply {{figures} {foreach {name value} $figures {uplevel 1 [list set $name $value]}}} $speed_grade
}

# Sourced files lie beside this one, or where CONSTRAINTS_DIR names them for a
# copy of this file that the flow keeps elsewhere
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set constraints_dir $::env(CONSTRAINTS_DIR) }

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk_core]

# Shift holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir grade.tcl]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with TIMING_VIEW=1, without the drivers, because
# the view would otherwise count the driver's delay into every arc
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Ports are gathered by interface and budgeted together below. The flow
# sources this file inside a procedure, so nothing here relies on globals.
set budget_in  {}
set budget_out {}

# Reset
lappend budget_in  rst_n

# ADC beat
lappend budget_in  {adc_data[*]} adc_valid adc_ta

# Branch and lane to the summer and the reference select
lappend budget_out {branch_data[*]} branch_valid branch_ta
lappend budget_out {lane_data[*]} lane_valid

# Reference lane and error broadcast
lappend budget_in  {reference_data[*]} reference_valid
lappend budget_in  {error_data[*]} error_valid

# Loop control
lappend budget_in  {loop_state[*]} recentre {recentre_shift[*]}

# Zone record
lappend budget_in  zone_load {zone_state_in[*]}
lappend budget_out {zone_state_out[*]}

# Register bus and status
lappend budget_in  reg_write {reg_address[*]} {reg_write_data[*]}
lappend budget_out {reg_read_data[*]} {status[*]}

# Scan chains
lappend budget_in  {scan_in[*]}
lappend budget_out {scan_out[*]}

set_input_delay  {*}$outside -max $port_budget [get_ports $budget_in]
set_input_delay  {*}$outside -min 0            [get_ports $budget_in]
set_output_delay {*}$outside -max $port_budget [get_ports $budget_out]
set_output_delay {*}$outside -min 0            [get_ports $budget_out]
