# ============================================================================
# timing_reports.tcl
# Library copies and path reports shared by timing sessions
# ============================================================================

# The kit's clock gates carry a "when" on their clock arc that OpenSTA takes
# as a condition, so a gate with SE or ENA held at 1 passes no edge and its
# registers go untimed in shift mode. Run-time copies drop that condition.
proc gate_arc_copy {source} {
    global work
    set copy [file join $work liberty [file tail $source]]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
        file mkdir [file dirname $copy]
        set in [open $source]
        set text [read $in]
        close $in
        regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text
        set out [open $copy.part w]
        puts -nonewline $out $text
        close $out
        file rename -force $copy.part $copy
    }
    return $copy
}

# A routed level: the libraries of LIBS, the kit's sequential ones as their
# run-time copies, then the database of STAGE_DB and the parasitics of SPEF
proc read_routed_level {} {
    foreach library $::env(LIBS) {
        if {[string match *_SEQ_* [file tail $library]]} { set library [gate_arc_copy $library] }
        read_liberty $library
    }
    read_db $::env(STAGE_DB)
    read_spef $::env(SPEF)
}

# Worst endpoints of every path group, then the worst paths in full with
# their clock paths
proc write_group_reports {file title sides {endpoints 10} {paths 3}} {
    set out [open $file w]
    puts $out $title
    foreach side $sides {
        set check [dict get {max setup min hold} $side]
        set command [list report_checks -path_delay $side -group_path_count $endpoints -endpoint_path_count 1 \
                         -format end -digits 1]
        puts $out "\n[string repeat = 78]\nWorst $check endpoints of each path group\n[string repeat = 78]"
        with_output_to_variable text $command
        puts $out $text
        set command [list report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
                         -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
        puts $out "\n[string repeat = 78]\nWorst $check paths of each path group, with clock paths\n[string repeat = 78]"
        with_output_to_variable text $command
        puts $out $text
    }
    close $out
}
