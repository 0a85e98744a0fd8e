# ============================================================================
# flat_timing.tcl
# Flat setup and hold across the hierarchy
# ============================================================================

# Run in sta, one corner and one mode a session:
#   FLAT_CORNER             slow or fast
#   FLAT_MODE               func or shift
#   FLAT_DESIGN             top module (bourgeon_eq, or reader for a level alone)
#   FLAT_TOP_NETLIST        the level's final netlist
#   FLAT_TOP_SPEF           its parasitics
#   FLAT_PARTITION_NETLIST  the partition's final netlist
#   FLAT_PARTITION_SPEF     its parasitics, read once for each instance
#   FLAT_INSTANCES          partition instances ("none" for a level alone)
#   FLAT_SDC                the mode's constraints
#   FLAT_WORK               folder for the library copies and the path reports
#   FLOW_HOME               platform libraries
# Each item prints PASS or FAIL. A missing input, an error in the session or
# an item that cannot be judged is a failure, and any failure exits with 1.

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

set failures 0
proc report {result item detail} {
    global failures
    if {$result ne "PASS"} { incr failures; set result FAIL }
    puts [format "%-4s  %-40s %s" $result $item $detail]
}
proc verdict {ok item detail} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $detail
}
proc finish {} {
    global failures
    puts [expr {$failures == 0 ? "Flat timing passed" : "Flat timing failed: $failures items"}]
    exit [expr {$failures == 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {FLAT_CORNER FLAT_MODE FLAT_DESIGN FLAT_TOP_NETLIST FLAT_SDC FLAT_WORK FLOW_HOME FLAT_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL inputs "$name is not set"
        finish
    }
}
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set design    $::env(FLAT_DESIGN)
set instances [expr {$::env(FLAT_INSTANCES) eq "none" ? {} : $::env(FLAT_INSTANCES)}]
set work      $::env(FLAT_WORK)
if {$corner ni {slow fast}} {
    report FAIL inputs "FLAT_CORNER is $corner, not slow or fast"
    finish
}
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL "input $name" "not set"
        return ""
    }
    if {![file readable $::env($name)]} {
        report FAIL "input $name" "$::env($name) cannot be read"
        return ""
    }
    return $::env($name)
}
set top_netlist [input_file FLAT_TOP_NETLIST]
set sdc         [input_file FLAT_SDC]
set top_spef    [input_file FLAT_TOP_SPEF]
set partition_netlist ""
set partition_spef    ""
if {[llength $instances] > 0} {
    set partition_netlist [input_file FLAT_PARTITION_NETLIST]
    set partition_spef    [input_file FLAT_PARTITION_SPEF]
    if {$partition_netlist eq ""} { finish }
}
if {$top_netlist eq "" || $sdc eq ""} { finish }
file mkdir $work

# The sign-off grade picks its derates from the corner's role
set ::env(SIGNOFF_ROLE)   $corner
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set ::env(SIGNOFF_MODE)   $mode
puts "Flat timing of $design, mode $mode, corner $corner ($::env(SIGNOFF_CORNER))"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Copies of the clock-gate libraries for shift mode, and the path reports
source [file join [file dirname [info script]] timing_reports.tcl]

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach pattern [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                          OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz] {
        lappend libraries $nldm/asap7sc7p5t_$pattern
    }
    lappend libraries [gate_arc_copy $nldm/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
}

# Memories have a typical view only, which the grade derates
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
    lappend libraries $nldm/$macro.lib
}

if {[catch {
    foreach library $libraries { read_liberty $library }
} message]} {
    report FAIL libraries $message
    finish
}
report PASS libraries "[llength $libraries] files at $kit_corner"

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

if {[catch {
    if {$partition_netlist ne ""} { read_verilog $partition_netlist }
    read_verilog $top_netlist
    link_design $design
} message]} {
    report FAIL link $message
    finish
}

# Every instance must be the partition's netlist, not an empty box
foreach instance $instances {
    set inside [llength [get_cells -quiet $instance/*]]
    verdict [expr {$inside > 0}] "$instance linked" "$inside cells one level down"
}

proc read_parasitics {file path} {
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$options $file} message]} {
        report FAIL "parasitics [expr {$path eq {} ? {top} : $path}]" $message
        return
    }
    report PASS "parasitics [expr {$path eq {} ? {top} : $path}]" [file tail $file]
}
if {$top_spef ne ""} { read_parasitics $top_spef "" }
if {$partition_spef ne ""} {
    foreach instance $instances { read_parasitics $partition_spef $instance }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree is built, so the port budgets count from the mean arrival
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    report FAIL constraints "$sdc: $message"
    finish
}
foreach clock [all_clocks] { set_propagated_clock $clock }
report PASS constraints "[file tail $sdc], [llength [all_clocks]] clocks"

# Drivers that no SPEF covers. A driver without loads, such as an unused
# adder carry or memory output, has no wire and needs none.
proc has_loads {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $ports] > 0}]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {[regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> listed]} {
    set missing {}
    set in_list 0
    foreach line [split $annotation \n] {
        if {[regexp {unannotated drivers} $line]} { set in_list [regexp {^Found\s+\d+\s+unannotated} $line]; continue }
        if {$in_list && [regexp {^\s+(\S+)\s*$} $line -> pin_name] && [has_loads $pin_name]} {
            lappend missing $pin_name
        }
    }
    verdict [expr {[llength $missing] == 0}] "every loaded driver annotated" \
        "[llength $missing] unannotated of $listed listed [lrange $missing 0 2]"
} else {
    report FAIL "every loaded driver annotated" "annotation report not understood"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} { return "none" }
    return [format "%.1f ps" $value]
}

if {[catch {
    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns  [sta::worst_slack -min]
    set hold_tns  [sta::total_negative_slack -min]
} message]} {
    report FAIL slack $message
    finish
}
verdict [expr {$setup_wns >= 0}] "setup WNS" "[slack_text $setup_wns], TNS [slack_text $setup_tns]"
verdict [expr {$hold_wns >= 0}]  "hold WNS"  "[slack_text $hold_wns], TNS [slack_text $hold_tns]"

# Worst paths of each group, for the hand-off
set group_file [file join $work $mode.$corner.groups.rpt]
if {[catch {write_group_reports $group_file "Flat timing of $design, mode $mode, corner $corner" {max min}} message]} {
    report FAIL "path groups report" $message
} else {
    report PASS "path groups report" [file tail $group_file]
}

# ----------------------------------------------------------------------------
# Clock transition at SS
# ----------------------------------------------------------------------------

# The grade bars clock transitions over its clock limit at SS on every clock
# pin, buffer inputs inside the tree included. The sign-off command's
# electrical check holds clock pins to the data limit alone, so this item
# stands in for it.
if {$corner eq "slow"} {
    if {![info exists grade_clock_transition]} {
        report FAIL "clock transition" "the constraints set no grade_clock_transition"
    } else {
        set clock_pins 0
        set over {}
        set worst 0.0
        set worst_pin none
        foreach pin [get_pins -hierarchical *] {
            if {![sta::is_clock $pin]} { continue }
            incr clock_pins
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $grade_clock_transition} { lappend over [get_full_name $pin] }
        }
        verdict [expr {$clock_pins > 0 && [llength $over] == 0}] "clock transition" \
            [format "%d of %d clock pins over %.0f ps, worst %.1f ps at %s %s" [llength $over] $clock_pins \
                 $grade_clock_transition $worst $worst_pin [lrange $over 0 4]]
    }
}

# ----------------------------------------------------------------------------
# Paths across a partition boundary
# ----------------------------------------------------------------------------

# A path that passes a pin of a partition instance crosses its boundary; one
# inside a partition never reaches those pins
set report_file [file join $work $mode.$corner.paths.rpt]
set paths_out [open $report_file w]
puts $paths_out "Paths across partition boundaries, mode $mode, corner $corner"

# The verdict on the worst path through some pins on one side, and the worst
# paths under a heading in the paths report; no pin or no path fails
proc judge_through {item heading pins side count} {
    global paths_out
    if {[llength $pins] == 0} {
        report FAIL $item "no pins"
        return
    }
    if {[catch {set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $count \
                              -endpoint_path_count 1 -sort_by_slack]} message]} {
        report FAIL $item $message
        return
    }
    if {[llength $ends] == 0} {
        report FAIL $item "no constrained path found"
        return
    }
    set worst [get_property [lindex $ends 0] slack]
    set start [get_full_name [get_property [lindex $ends 0] startpoint]]
    set end   [get_full_name [get_property [lindex $ends 0] endpoint]]
    verdict [expr {$worst >= 0}] $item "[slack_text $worst] $start -> $end"
    puts $paths_out "\n$heading, worst [llength $ends]"
    foreach path_end $ends {
        puts $paths_out [format "  %10s  %s -> %s" [slack_text [get_property $path_end slack]] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

foreach instance $instances {
    foreach side {max min} check {setup hold} {
        judge_through "$instance $check across boundary" "$instance, $check" \
            [get_pins -quiet $instance/*] $side 5
    }
}

# The top's two interfaces with each partition: the error broadcast into it
# (error_data, error_valid) and its branch sums out to the summer
# (branch_data, branch_valid), each judged by its own worst paths
set interfaces [list "error broadcast" {error_data* error_valid} "branch sums" {branch_data* branch_valid}]
foreach instance $instances {
    foreach {label ports} $interfaces {
        set pins {}
        foreach port $ports { lappend pins {*}[get_pins -quiet $instance/$port] }
        foreach side {max min} check {setup hold} {
            judge_through "$instance $label $check" "$instance, $label, $check" $pins $side 3
        }
    }
}

# Full report of the worst crossing path each way at each instance
foreach instance $instances {
    foreach side {max min} {
        # The report runs inside a procedure, so its words are filled in here
        set command [list report_checks -through [get_pins $instance/*] -path_delay $side \
                         -format full_clock_expanded -fields {slew cap input_pins} -digits 1]
        set message [with_output_to_variable text $command]
        if {[string trim $text] eq ""} { set text "report_checks through $instance, $side: $message" }
        puts $paths_out "\n$instance, $side\n$text"
    }
}
close $paths_out
puts "Paths written to $report_file"

finish
