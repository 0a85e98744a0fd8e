# ============================================================================
# sdc_readback.tcl
# Slack table of one level under one constraints file
# ============================================================================

# Environment: STAGE_DB, SPEF, LIBS (slow corner), SDC, TABLE and
# REPORT_WORK. The level is loaded as the timing rule loads it, at SS with
# the grade. The table holds the worst slacks, the worst paths of each check
# and the worst slack at each port, one value a line, in ps.

set work $::env(REPORT_WORK)
source [file join [file dirname [info script]] ../../scripts/timing_reports.tcl]

read_routed_level

set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set path_count 20
# Written under a temporary name, so that a session that stops leaves no
# table that make would take as current
set out [open $::env(TABLE).part w]
puts $out "# [file tail $::env(STAGE_DB)], [file tail $::env(SPEF)], [file tail $::env(SDC)], slow"

# Worst slack of each check
foreach {side check} {max setup min hold} {
    puts $out [format "worst %s %.3f" $check [sta::worst_slack -$side]]
}

# Worst paths over all groups, one an endpoint. Equal slacks are ordered by
# endpoint so that both sessions list them alike.
foreach {side check} {max setup min hold} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1] {
        lappend rows [list [format %.3f [get_property $path_end slack]] \
                          [get_full_name [get_property $path_end endpoint]]]
    }
    set rows [lsort -real -index 0 [lsort -index 1 $rows]]
    set rank 0
    foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
        incr rank
        puts $out [format "path %s %d %s %s" $check $rank [lindex $row 1] [lindex $row 0]]
    }
}

# Worst slack from each input and to each output, where the port budgets
# take effect
foreach {side check} {max setup min hold} {
    foreach {direction ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
        set named {}
        foreach port $ports { lappend named [list [get_full_name $port] $port] }
        foreach entry [lsort -index 0 $named] {
            lassign $entry name port
            set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            set slack none
            if {[llength $ends] > 0} { set slack [format %.3f [get_property [lindex $ends 0] slack]] }
            puts $out [format "port %s %s %s" $check $name $slack]
        }
    }
}
close $out
file rename -force $::env(TABLE).part $::env(TABLE)
puts "table $::env(TABLE)"
