# ============================================================================
# bourgeon_eq.crossings.sdc
# Reset pins and clk_core to clk_seq crossings
# ============================================================================

# Sourced by both modes after the clocks. The patterns name leaf cells and
# pins of the flat netlist by the synchronizer and FIFO instances and their
# own register names, never a module's pins.
set crossing_bound 1111

# A speed grade's constraints name their own figures in speed_grade (pairs
# of a name above and its value) and then source this file, so that both
# grades share every other line (constraints/*_1ghz.*.sdc). Only the named
# figures are set in the scope that reads this file.
if {[info exists speed_grade]} {
    apply {{figures} {foreach {name value} $figures {uplevel 1 [list set $name $value]}}} $speed_grade
}

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

set core_reset_pin   [get_ports rst_core_n]
set link_reset_pin   [get_ports rst_seq_n]
set core_reset_first [get_pins {*u_core_reset.first_stage*/D}]
set link_reset_first [get_pins {*u_seq_reset.first_stage*/D}]

# rst_core_n is asynchronous to every register and lands only on its
# synchronizer, so its wire delay is bounded instead of timed to a clock
set_max_delay $crossing_bound -ignore_clock_latency -from $core_reset_pin -to $core_reset_first
# Hold has no meaning on an asynchronous pin into a synchronizer
set_false_path -hold -from $core_reset_pin -to $core_reset_first

# rst_seq_n likewise, into its clk_seq synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $link_reset_pin -to $link_reset_first
# Hold has no meaning on an asynchronous pin into a synchronizer
set_false_path -hold -from $link_reset_pin -to $link_reset_first

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# Both FIFOs' Gray pointers and each reset carried into the other domain
# enter a two-flop synchronizer, whose first stage may go metastable by
# design. Every synchronizer names that register first_stage, and only the
# other clock launches into it. The bound keeps each Gray bit within one core
# period of its neighbours, so the far side never sees two bits move at once.
set crossing_first [get_pins {*.first_stage*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_seq]  -to $crossing_first
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $crossing_first
# The other clock's edge bears no relation to this one, so hold is not timed
set_false_path -hold -from [get_clocks clk_seq]  -to $crossing_first
set_false_path -hold -from [get_clocks clk_core] -to $crossing_first

# ----------------------------------------------------------------------------
# FIFO entries
# ----------------------------------------------------------------------------

# An entry is read in the other domain only after its write pointer has
# passed the synchronizer, two or more read clocks after it was written. The
# path from the entry registers to the reader is bounded so that it settles
# well inside that time. Commands are written on clk_seq and responses on
# clk_core, so each bound names only the reading clock.
set command_entries  [get_cells {*u_command_fifo.storage*}]
set response_entries [get_cells {*u_response_fifo.storage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $command_entries  -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from $response_entries -to [get_clocks clk_seq]
# Each entry is stable long before it is read, so hold is not timed across
set_false_path -hold -from $command_entries  -to [get_clocks clk_core]
set_false_path -hold -from $response_entries -to [get_clocks clk_seq]
