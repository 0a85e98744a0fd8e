# ============================================================================
# compare_slacks.tcl
# Slack tables of two constraints files compared
# ============================================================================

# Usage: tclsh scripts/compare_slacks.tcl LEVEL PROJECT_TABLE DELIVERED_TABLE
# The tables come from flow/scripts/sdc_readback.tcl. A slack may differ by
# at most 0.1 ps; a section missing from either table fails its item.

lassign $argv level project_file delivered_file
set tolerance 0.1
set failed 0

proc report {passed item detail} {
    global failed level
    if {!$passed} { set failed 1 }
    puts [format "%s  %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] "$level $item" $detail]
}

# Table lines by kind: worst CHECK SLACK, path CHECK RANK END SLACK and
# port CHECK NAME SLACK
proc read_table {file} {
    set table [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            worst { dict set table worst [lindex $words 1] [lindex $words 2] }
            path  { dict lappend table path.[lindex $words 1] [lrange $words 3 4] }
            port  { dict set table port.[lindex $words 1] [lindex $words 2] [lindex $words 3] }
        }
    }
    close $in
    return $table
}

proc slack_text {slack} {
    if {$slack eq "none"} { return none }
    return [format "%+.1f ps" $slack]
}

proc differ {a b} {
    global tolerance
    if {$a eq "none" || $b eq "none"} { return [expr {$a ne $b}] }
    return [expr {abs($a - $b) > $tolerance}]
}

foreach file [list $project_file $delivered_file] {
    if {![file readable $file]} {
        report 0 "slack tables" "cannot read $file"
        puts "SDC read-back check failed"
        exit 1
    }
}

set project   [read_table $project_file]
set delivered [read_table $delivered_file]

# Section present in both tables, else a failing item
proc both_have {key item} {
    global project delivered project_file delivered_file
    foreach table [list $project $delivered] file [list $project_file $delivered_file] {
        if {![dict exists $table {*}$key]} {
            report 0 $item "no such section in [file tail $file]"
            return 0
        }
    }
    return 1
}

# Worst slacks
foreach check {setup hold} {
    set item "worst $check slack at SS"
    if {![both_have [list worst $check] $item]} { continue }
    set a [dict get $project worst $check]
    set b [dict get $delivered worst $check]
    report [expr {![differ $a $b]}] $item "project [slack_text $a], delivered [slack_text $b]"
}

# Worst paths, rank by rank
foreach check {setup hold} {
    set item "worst $check paths"
    if {![both_have [list path.$check] $item]} { continue }
    set paths_a [dict get $project path.$check]
    set paths_b [dict get $delivered path.$check]
    set mismatch {}
    set largest 0.0
    set rank 0
    foreach path_a $paths_a path_b $paths_b {
        incr rank
        lassign $path_a end_a slack_a
        lassign $path_b end_b slack_b
        if {$end_a ne $end_b || [differ $slack_a $slack_b]} {
            if {$mismatch eq ""} {
                set mismatch "rank $rank: project $end_a [slack_text $slack_a],\
                    delivered $end_b [slack_text $slack_b]"
            }
            continue
        }
        set largest [expr {max($largest, abs($slack_a - $slack_b))}]
    }
    if {[llength $paths_a] != [llength $paths_b]} {
        set mismatch "project [llength $paths_a] paths, delivered [llength $paths_b]"
    }
    if {$mismatch ne ""} {
        report 0 $item $mismatch
    } else {
        report 1 $item [format "%d endpoints equal, worst %s, largest difference %.3f ps" \
                            [llength $paths_a] [slack_text [lindex $paths_a 0 1]] $largest]
    }
}

# Worst slack at every port
foreach check {setup hold} {
    set item "$check slack at every port"
    if {![both_have [list port.$check] $item]} { continue }
    set ports_a [dict get $project port.$check]
    set ports_b [dict get $delivered port.$check]
    set differing {}
    set largest 0.0
    dict for {port slack_a} $ports_a {
        if {![dict exists $ports_b $port]} {
            lappend differing "$port missing"
            continue
        }
        set slack_b [dict get $ports_b $port]
        if {[differ $slack_a $slack_b]} {
            lappend differing "$port [slack_text $slack_a] against [slack_text $slack_b]"
        } elseif {$slack_a ne "none"} {
            set largest [expr {max($largest, abs($slack_a - $slack_b))}]
        }
    }
    foreach port [dict keys $ports_b] {
        if {![dict exists $ports_a $port]} { lappend differing "$port not in the project's table" }
    }
    if {[llength $differing] > 0} {
        report 0 $item "[llength $differing] of [dict size $ports_a] ports differ, first [lindex $differing 0]"
    } else {
        report 1 $item [format "%d ports, largest difference %.3f ps" [dict size $ports_a] $largest]
    }
}

if {$failed} {
    puts "SDC read-back check failed"
    exit 1
}
puts "SDC read-back check passed"
