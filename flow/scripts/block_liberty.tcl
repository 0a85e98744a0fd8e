# ============================================================================
# block_liberty.tcl
# Graded timing view of one level at one corner
# ============================================================================

# Environment: STAGE_DB, SPEF, LIBS (one corner's cells and macros), LEVEL,
# CORNER_NAME (slow, typical or fast), SDC (functional), CONSTRAINTS_DIR,
# VIEW_DIR and VIEW_WORK. One corner a session: with several loaded, the
# fast view would take the slow clock-to-output.

set level  $::env(LEVEL)
set corner $::env(CORNER_NAME)
set name   ${level}_${corner}_graded
set view   [file join $::env(VIEW_DIR) $name.lib]
set work   [file join $::env(VIEW_WORK) $name]
file mkdir $work

# ----------------------------------------------------------------------------
# Grade of this corner
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out of its arcs. The grade's
# factors are therefore read from the grade script itself, in an interpreter
# of their own, and put into copies of the libraries: the late copies serve
# max timing and the early copies min timing.
interp create grade
grade eval [list set ::env(SIGNOFF_ROLE) $corner]
foreach command {set_timing_derate set_max_transition get_lib_cells current_design all_clocks} {
    grade eval [list proc $command args {}]
}
grade eval [list source [file join $::env(CONSTRAINTS_DIR) grade.tcl]]
set grade_corner [grade eval {set grade_corner}]
set grade [dict create]
foreach key {cell_late data_early clock_early net_late net_early} value [grade eval {dict get $grade_derates $grade_corner}] {
    dict set grade $key $value
}
foreach key {macro_late macro_early} value [grade eval {dict get $grade_macro_derates $grade_corner}] {
    dict set grade $key $value
}
set typical_macros [grade eval {set grade_typical_macros}]
interp delete grade
if {$grade_corner ne $corner} { error "grade script gives corner $grade_corner for $corner" }

# One early factor serves clock and data cells alike. Where the grade has two
# (FF: 0.95 clock, 0.91 data), the data factor is taken for both, which
# shortens the early clock arcs and is pessimistic for hold.
dict set grade cell_early [expr {min([dict get $grade data_early], [dict get $grade clock_early])}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach library $::env(LIBS) {
    set base [file rootname [file tail [regsub {\.gz$} $library {}]]]
    set late  [dict get $grade cell_late]
    set early [dict get $grade cell_early]
    if {$base in $typical_macros} {
        set late  [dict get $grade macro_late]
        set early [dict get $grade macro_early]
    }
    exec python3 $::env(SCALE_LIBERTY) $late  $library $work/$base.late.lib
    exec python3 $::env(SCALE_LIBERTY) $early $library $work/$base.early.lib
    read_liberty -max $work/$base.late.lib
    read_liberty -min $work/$base.early.lib
}

read_db $::env(STAGE_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Without port drivers, which the model would count into every arc, and
# without derates, which the libraries now carry
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The insertion delay stays in the arcs, and no source latency is counted
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# View and its note
# ----------------------------------------------------------------------------

write_timing_model -library_name $name $view

set kit_corners {}
foreach library $::env(LIBS) {
    if {[regexp {_(SS|TT|FF)_} [file tail $library] -> kit_corner]} { lappend kit_corners $kit_corner }
}
set kit_corners [lsort -unique $kit_corners]

set note [open [file join $::env(VIEW_DIR) $name.txt] w]
dict with grade {
    puts $note "view              $name.lib"
    puts $note "level             $level"
    puts $note "corner            $corner, cells at [join $kit_corners {, }]"
    puts $note "database          [file tail $::env(STAGE_DB)], parasitics [file tail $::env(SPEF)]"
    puts $note "constraints       [file tail $::env(SDC)] without port drivers, clock source latency 0"
    puts $note "cell delay late   $cell_late"
    puts $note "cell delay early  $cell_early (grade: data $data_early, clock $clock_early)"
    puts $note "macro delay       $macro_late late, $macro_early early ($typical_macros)"
    puts $note "net delay         not derated (grade: $net_late late, $net_early early)"
    puts $note "checks            not derated, as in the grade"
}
close $note
puts "view $view"
