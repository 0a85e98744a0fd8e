# ============================================================================
# bourgeon_eq.func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets (ps, fF)
# ----------------------------------------------------------------------------

set core_period      1111
set link_period      2500
set setup_margin     33
set hold_margin      8
set adc_budget       555
set detector_budget  445
set link_budget      1125
set scan_budget      300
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
# Clocks
# ----------------------------------------------------------------------------

# The two clocks are unrelated. Their crossings are bounded below, never cut
# by clock groups.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_seq  -period $link_period [get_ports clk_seq]
set_clock_uncertainty -setup $setup_margin [get_clocks {clk_core clk_seq}]
set_clock_uncertainty -hold  $hold_margin  [get_clocks {clk_core clk_seq}]

# Functional operation holds scan_en low. The flow sets SCAN_EN_FREE=1 so that
# shift paths get hold repair from this same file.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir grade.tcl]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with TIMING_VIEW=1, without the drivers
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]

# Reader ADC beats, one interface a partition
set adc_ports [get_ports {adc*_data[*] adc*_valid adc*_ta}]
set_input_delay  {*}$outside -max $adc_budget $adc_ports
set_input_delay  {*}$outside -min 0           $adc_ports

# Detector: equalized samples out, decisions back
set eq_ports  [get_ports {eq_data[*] eq_valid eq_ta}]
set dec_ports [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$outside -max $detector_budget $eq_ports
set_output_delay {*}$outside -min 0                $eq_ports
set_input_delay  {*}$outside -max $detector_budget $dec_ports
set_input_delay  {*}$outside -min 0                $dec_ports

# Scan. Chains pass through the partitions, whose pins take 611 ps outside,
# so the top's share is small. The last chain (19, or 11 in the two-reader
# derivative) runs through the clk_seq registers and is timed on clk_seq
# below; it is found by the number of scan ports.
set link_chain    [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < $link_chain} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set scan_inputs  [get_ports [concat scan_en $core_scan_in]]
set scan_outputs [get_ports $core_scan_out]
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# ----------------------------------------------------------------------------
# Ports on clk_seq
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_seq]

# Sequencer link, both directions
set link_inputs  [get_ports {seq_in_data[*] seq_in_first seq_in_valid}]
set link_outputs [get_ports {seq_in_ready seq_out_data[*] seq_out_first seq_out_valid}]
set_input_delay  {*}$outside -max $link_budget $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0            $link_outputs

# Last scan chain
set link_scan_in  [get_ports "scan_in\[$link_chain\]"]
set link_scan_out [get_ports "scan_out\[$link_chain\]"]
set_input_delay  {*}$outside -max $scan_budget $link_scan_in
set_input_delay  {*}$outside -min 0            $link_scan_in
set_output_delay {*}$outside -max $scan_budget $link_scan_out
set_output_delay {*}$outside -min 0            $link_scan_out

# ----------------------------------------------------------------------------
# Reset pins and clock-domain crossings
# ----------------------------------------------------------------------------

source [file join $constraints_dir bourgeon_eq.crossings.sdc]
