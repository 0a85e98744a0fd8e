# ============================================================================
# bourgeon_eq_1ghz.func.sdc
# Top-level constraints, functional mode, 1 GHz speed grade
# ============================================================================

# The 900 MHz grade's constraints with the figures below in place of its
# own; every other line is shared. clk_core runs at 1.000 ns;
# the ADC inputs keep 50% of the period outside (500 ps), the equalized
# samples and the decisions 40% (400 ps); the sequencer link keeps its
# 1,125 ps, and the crossings are bounded by one core period.
set speed_grade {core_period 1000 adc_budget 500 detector_budget 400 crossing_bound 1000}

set speed_grade_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} { set speed_grade_dir $::env(CONSTRAINTS_DIR) }
source [file join $speed_grade_dir bourgeon_eq.func.sdc]
unset speed_grade
