# ============================================================================
# cell_table.tcl
# Cell classes of one level, stage by stage
# ============================================================================

# Arguments: the count files of cell_classes.tcl, one a stage, in stage
# order. Prints one row a class and one column a stage.

set stages {}
set counts {}
foreach path $argv {
    set channel [open $path]
    foreach line [split [read -nonewline $channel] \n] {
        if {[llength [split $line \t]] != 3} { error "$path: unreadable line '$line'" }
        lassign [split $line \t] stage class count
        if {$stage ni $stages} { lappend stages $stage }
        dict set counts $class $stage $count
    }
    close $channel
}
if {[llength $stages] == 0} { error "no count files" }

# Classes in the order of the flow, placed cells last
set order {synthesized tie spare port_buffer scan planned_tree timing_buffer slew_cap_repair
           clock_tree setup_restructure hold_shift hold_functional hold_mixed
           placed macro physical}
foreach class [dict keys $counts] {
    if {$class ni $order} { error "unknown class $class" }
}

puts -nonewline [format "%-18s" class]
foreach stage $stages { puts -nonewline [format " %12s" $stage] }
puts ""
foreach class $order {
    if {![dict exists $counts $class]} { continue }
    puts -nonewline [format "%-18s" $class]
    foreach stage $stages {
        set count [expr {[dict exists $counts $class $stage] ? [dict get $counts $class $stage] : 0}]
        puts -nonewline [format " %12d" $count]
    }
    puts ""
}
