# ============================================================================
# reader_1ghz.shift.sdc
# Reader partition constraints, scan shift mode, 1 GHz speed grade
# ============================================================================

# The 900 MHz grade's constraints with the figures below in place of its
# own; every other line is shared. Shift stays at 10 ns; the
# ports keep the functional budgets of this grade (550 ps).
set speed_grade {port_budget 550}

set speed_grade_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set speed_grade_dir $::env(CONSTRAINTS_DIR) }
source [file join $speed_grade_dir reader.shift.sdc]
unset speed_grade
