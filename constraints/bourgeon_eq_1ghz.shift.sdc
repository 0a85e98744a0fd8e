# ============================================================================
# bourgeon_eq_1ghz.shift.sdc
# Top-level constraints, scan shift mode, 1 GHz speed grade
# ============================================================================

# The 900 MHz grade's constraints with the figures below in place of its
# own; every other line is shared. Shift stays at 10 ns on both
# clocks; the ports keep the functional budgets of this grade, and the
# crossings its bound of one core period.
set speed_grade {adc_budget 500 detector_budget 400 crossing_bound 1000}

set speed_grade_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set speed_grade_dir $::env(CONSTRAINTS_DIR) }
source [file join $speed_grade_dir bourgeon_eq.shift.sdc]
unset speed_grade
