# ============================================================================
# grade.tcl
# Long-life grade: derates and transition limits by corner
# ============================================================================

# ----------------------------------------------------------------------------
# Corner of this session
# ----------------------------------------------------------------------------

# Sign-off times one corner a session and names its role. A flow session that
# loads slow and fast together gets the envelope of both, because OpenSTA keys
# a library-cell derate on the first library read and set_timing_derate takes
# no corner, so one session can't hold two sets of derates. The envelope is
# pessimistic on hold at both corners and changes nothing on setup at SS.
# Synthesis, which sees only the slow library, also takes the envelope.
proc grade_role {name} {
    if {[regexp -nocase {(^|[^a-z])(ss|slow|wc)([^a-z]|$)} $name]} { return slow }
    if {[regexp -nocase {(^|[^a-z])(ff|fast|bc)([^a-z]|$)} $name]} { return fast }
    if {[regexp -nocase {(^|[^a-z])(tt|typ|typical|tc)([^a-z]|$)} $name]} { return typical }
    return envelope
}

if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    set grade_corner [grade_role $::env(SIGNOFF_ROLE)]
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set grade_corner envelope
} elseif {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] == 1} {
    set grade_corner [grade_role $::env(CORNERS)]
} elseif {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
    set grade_corner [grade_role $::env(CORNER)]
} else {
    set grade_corner envelope
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Late at SS is 5% OCV times 7% aging. Early at FF on data cells is 5% OCV plus
# the 4% grade, the more pessimistic of sum and product.
#         cell late  data early  clock early  net late  net early
set grade_derates {
    slow     {1.1235     0.95        0.95         1.05      0.95}
    typical  {1.05       0.95        0.95         1.05      0.95}
    fast     {1.05       0.91        0.95         1.05      0.95}
    envelope {1.1235     0.91        0.95         1.05      0.95}
}

# Macros with a typical view only take 10% each way. An instance derate
# replaces the global one, so the SS late value carries the aging too.
#         macro late  macro early
set grade_macro_derates {
    slow     {1.177       0.90}
    typical  {1.10        0.90}
    fast     {1.10        0.86}
    envelope {1.177       0.86}
}
set grade_typical_macros {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256}

# A partition's timing view is written without derates, because the top
# applies the grade to the view as to any other cell
set grade_derated [expr {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)}]

lassign [dict get $grade_derates $grade_corner] cell_late data_early clock_early net_late net_early
if {$grade_derated} {
set_timing_derate -late  -cell_delay        $cell_late
set_timing_derate -early -cell_delay -data  $data_early
set_timing_derate -early -cell_delay -clock $clock_early
set_timing_derate -late  -net_delay         $net_late
set_timing_derate -early -net_delay         $net_early


# An empty list would derate the whole design, so skip macros this level lacks
lassign [dict get $grade_macro_derates $grade_corner] macro_late macro_early
foreach macro $grade_typical_macros {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells] == 0} { continue }
    set_timing_derate -late  -cell_delay $macro_late  $macro_cells
    set_timing_derate -early -cell_delay $macro_early $macro_cells
}
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

# Needs the clocks, so the SDC sources this file after create_clock
set grade_data_transition  90
set grade_clock_transition 50
set_max_transition $grade_data_transition [current_design]
set_max_transition -clock_path $grade_clock_transition [all_clocks]