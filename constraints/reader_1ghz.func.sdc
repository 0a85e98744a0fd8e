# ============================================================================
# reader_1ghz.func.sdc
# Reader partition constraints, functional mode, 1 GHz speed grade
# ============================================================================

# The 900 MHz grade's constraints with the figures below in place of its
# own; every other line is shared. clk_core runs at 1.000 ns;
# every port keeps 55% of the period outside (550 ps).
set speed_grade {core_period 1000 port_budget 550}

set speed_grade_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set speed_grade_dir $::env(CONSTRAINTS_DIR) }
source [file join $speed_grade_dir reader.func.sdc]
unset speed_grade
