# ============================================================================
# repair_report.tcl
# Repair and hold buffers of one layout database
# ============================================================================

# Environment: REPORT_DB (database), REPORT_OUT (file for the tables). The
# tables are figures, not verdicts. A cell of no known class stops the
# script with an error, as in cell_classes.tcl.

if {![info exists ::env(REPORT_DB)] || ![file isfile $::env(REPORT_DB)]} {
    utl::error FLW 940 "no layout database at '[expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : {}}]'"
}
if {![info exists ::env(REPORT_OUT)]} { utl::error FLW 941 "REPORT_OUT is not set" }
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { utl::error FLW 942 "$::env(REPORT_DB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] cell_names.tcl]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Added by the flow: the cells that a walk from a root net passes through
set added_classes {timing_buffer slew_cap_repair hold planned_tree}

set unknown {}
set partitions {}
foreach inst [$block getInsts] {
    set class [name_class $inst]
    if {$class eq ""} {
        lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    set class_of($inst) $class
    set added($inst) [expr {$class in $added_classes}]
    set master [[$inst getMaster] getName]
    set gate_buffer($inst) [expr {$added($inst) || ($class eq "synthesized" && [regexp {^(INV|BUF|HB)} $master])}]
    if {$master eq "reader"} { lappend partitions $inst }
}
if {[llength $unknown] > 0} {
    foreach entry [lrange $unknown 0 9] { puts "Unknown class: $entry" }
    utl::error FLW 943 "[llength $unknown] cells of no known class in $::env(REPORT_DB)"
}

# ----------------------------------------------------------------------------
# Net walks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc pin_net {inst output} {
    foreach iterm [$inst getITerms] {
        set wanted [expr {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {$wanted && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# The net above a chain of cells that the array (added or gate_buffer)
# passes: back from a net to the first driver that it does not pass
proc net_root {net through} {
    upvar #0 $through pass
    for {set depth 0} {$depth < 256} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![set pass([$driver getInst])]} { return $net }
        set inst [$driver getInst]
        set net [pin_net $inst 0]
        if {$net eq ""} { utl::error FLW 944 "[$inst getName] has no input net" }
    }
    utl::error FLW 945 "chain of over 256 cells above [$net getName]"
}

# Cells passed by class and the end loads, forward from a root net
proc net_tree {root through} {
    upvar #0 $through pass
    set cells {}
    set loads {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[set pass($inst)]} {
                dict lappend cells [set ::class_of($inst)] $inst
                set out [pin_net $inst 1]
                if {$out ne ""} { lappend pending $out }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
    }
    return [list $cells $loads]
}

proc cell_count {cells class} {
    return [expr {[dict exists $cells $class] ? [llength [dict get $cells $class]] : 0}]
}

proc driver_name {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "port [[lindex [$net getBTerms] 0] getName]" port] }
    set inst [$driver getInst]
    return [list [$inst getName] [[$inst getMaster] getName]]
}

# Point of a load or driver terminal, in database units
proc terminal_xy {terminal} {
    if {[string match *dbBTerm $terminal]} {
        lassign [$terminal getFirstPinLocation] found x y
    } else {
        lassign [$terminal getAvgXY] found x y
        if {!$found} { lassign [[$terminal getInst] getLocation] x y }
    }
    return [list $x $y]
}

# Half perimeter of the box around the driver and the loads, in um
proc net_span {root loads} {
    set driver [driver_of $root]
    set terminals $loads
    lappend terminals [expr {$driver eq "" ? [lindex [$root getBTerms] 0] : $driver}]
    set xs {}
    set ys {}
    foreach terminal $terminals {
        lassign [terminal_xy $terminal] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# Every tree of added cells, from each root net that has one
set trees {}
foreach inst [array names added] {
    if {!$added($inst)} { continue }
    set root [net_root [pin_net $inst 0] added]
    if {![dict exists $trees $root]} { dict set trees $root [net_tree $root added] }
}

# Report lines, written at the end so that an error leaves no table
set lines {}
proc line {args} { lappend ::lines [format {*}$args] }
proc title {text} {
    lappend ::lines "" [string repeat = 78] $text [string repeat = 78]
}

line "Repair report of %s" $::env(REPORT_DB)

# ----------------------------------------------------------------------------
# Timing buffers by root net
# ----------------------------------------------------------------------------

title "Timing buffers by root net"

set timing_rows {}
dict for {root tree} $trees {
    lassign $tree cells loads
    set buffers [cell_count $cells timing_buffer]
    if {$buffers == 0} { continue }
    lappend timing_rows [list $buffers [llength $loads] $root {*}[driver_name $root]]
}
set timing_total [tcl::mathop::+ 0 {*}[lmap row $timing_rows { lindex $row 0 }]]
line "Root nets with timing buffers: %d, timing buffers: %d" [llength $timing_rows] $timing_total

set bins {{1 1 1} {2 4 2-4} {5 9 5-9} {10 1000000 10+}}
line ""
line "%-12s %8s %8s" "buffers/net" nets buffers
foreach bin $bins {
    lassign $bin low high label
    set nets 0
    set buffers 0
    foreach row $timing_rows {
        set count [lindex $row 0]
        if {$count >= $low && $count <= $high} {
            incr nets
            incr buffers $count
        }
    }
    line "%-12s %8d %8d" $label $nets $buffers
}

set timing_rows [lsort -integer -decreasing -index 0 $timing_rows]
line ""
line "Largest trees"
line "%8s %8s  %-24s %-24s %s" buffers loads "root net" master driver
foreach row [lrange $timing_rows 0 14] {
    lassign $row buffers loads root driver master
    line "%8d %8d  %-24s %-24s %s" $buffers $loads [$root getName] $master $driver
}

line ""
line "Root nets over 50 loads"
line "%8s %8s  %-24s %s" buffers loads "root net" driver
foreach row [lsort -integer -decreasing -index 1 $timing_rows] {
    lassign $row buffers loads root driver master
    if {$loads <= 50} { continue }
    line "%8d %8d  %-24s %s" $buffers $loads [$root getName] $driver
}

# ----------------------------------------------------------------------------
# Slew, capacitance and length repair by root net
# ----------------------------------------------------------------------------

title "Slew, capacitance and length repair by root net"

# Side of a terminal: logic, a partition, a macro by module, or a port
proc side_of {terminal} {
    if {$terminal eq "" || [string match *dbBTerm $terminal]} { return port }
    set inst [$terminal getInst]
    if {[[$inst getMaster] getName] eq "reader"} { return [$inst getName] }
    if {[[$inst getMaster] isBlock]} { return "macro [lindex [split [$inst getName] .] 0]" }
    return logic
}

set counts_words {"" one two three four}
set categories {}
set repair_total 0
dict for {root tree} $trees {
    lassign $tree cells loads
    set cells_repaired [cell_count $cells slew_cap_repair]
    if {$cells_repaired == 0} { continue }
    incr repair_total $cells_repaired

    set driver_side [side_of [driver_of $root]]
    set reached {}
    foreach load $loads { dict set reached [side_of $load] 1 }
    set partitions_reached [llength [lsearch -all -regexp [dict keys $reached] {^u_reader}]]
    set load_side {}
    if {$partitions_reached == [llength $::partitions] && $partitions_reached > 1} {
        lappend load_side "all [lindex $counts_words $partitions_reached] partitions"
    } elseif {$partitions_reached > 0} {
        lappend load_side "[lindex $counts_words $partitions_reached] partition[expr {$partitions_reached > 1 ? {s} : {}}]"
    }
    if {[llength [lsearch -all [dict keys $reached] {macro *}]] > 0} { lappend load_side macros }
    if {[dict exists $reached port]} { lappend load_side ports }
    if {[llength $load_side] == 0} { set load_side [list "logic only"] }

    set key [list $driver_side [join $load_side " + "]]
    if {![dict exists $categories $key]} { dict set categories $key {0 0 0.0} }
    lassign [dict get $categories $key] nets cells_total span
    dict set categories $key [list [incr nets] [expr {$cells_total + $cells_repaired}] \
        [expr {$span + [net_span $root $loads]}]]
}

set category_rows {}
dict for {key figures} $categories { lappend category_rows [list {*}$key {*}$figures] }
line "Repair cells: %d on %d root nets" $repair_total \
    [tcl::mathop::+ 0 {*}[lmap row $category_rows { lindex $row 2 }]]
line ""
line "%-20s %-34s %6s %7s %9s" "driver side" "load side" nets cells "span um"
foreach row [lsort -integer -decreasing -index 3 $category_rows] {
    lassign $row driver_side load_side nets cells_total span
    line "%-20s %-34s %6d %7d %9.1f" $driver_side $load_side $nets $cells_total [expr {$span / $nets}]
}

# Cells in the 20 um strip above each partition's north edge
set strip [expr {20 * $dbu}]
set near_north {}
foreach inst [array names class_of] {
    if {$class_of($inst) ne "slew_cap_repair"} { continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach partition $partitions {
        set edge [$partition getBBox]
        if {$x >= [$edge xMin] && $x <= [$edge xMax] && $y >= [$edge yMax] && $y <= [$edge yMax] + $strip} {
            dict incr near_north [$partition getName]
        }
    }
}
line ""
line "Repair cells within 20 um north of a partition: %d" [tcl::mathop::+ 0 {*}[dict values $near_north]]
foreach partition [lsort [lmap inst $partitions { $inst getName }]] {
    line "%-20s %6d" $partition [expr {[dict exists $near_north $partition] ? [dict get $near_north $partition] : 0}]
}

# ----------------------------------------------------------------------------
# Hold buffers on functional paths by end register
# ----------------------------------------------------------------------------

title "Hold buffers on functional paths by end register"

# Register name without bit indices and the suffix of synthesis
# (u_sequencer.captured_record[2][17]$_SDFF_PP0_ is u_sequencer.captured_record),
# a block pin as instance/pin, a port by its name
proc end_group {terminal} {
    if {[string match *dbBTerm $terminal]} {
        set name "port [$terminal getName]"
    } else {
        set inst [$terminal getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} { append name /[[$terminal getMTerm] getName] }
    }
    regsub {\$_.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {} name
    return $name
}

# Start of the D-side cone: a partition output, directly or through one
# logic gate (such as the reset AND2), a port or other logic
proc is_partition_output {net} {
    set driver [driver_of $net]
    return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "reader"}]
}

proc cone_start {inst} {
    set root [net_root [pin_net $inst 0] added]
    set driver [driver_of $root]
    if {$driver eq ""} { return port }
    if {[is_partition_output $root]} { return partition }
    set gate [$driver getInst]
    if {[[$gate getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$gate getMaster] getName]]} {
        return logic
    }
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
            && [is_partition_output [net_root [$iterm getNet] added]]} {
            return "partition gate"
        }
    }
    return logic
}

# A hold buffer may end on a timing buffer or a port buffer, so the ends are
# followed on through added cells and port buffers to registers and ports
proc final_ends {terminal} {
    if {[string match *dbBTerm $terminal]} { return [list $terminal] }
    set inst [$terminal getInst]
    set class [set ::class_of($inst)]
    if {$class in {timing_buffer slew_cap_repair}} {
        return [lindex [net_tree [pin_net $inst 1] added] 1]
    }
    if {$class eq "port_buffer"} {
        set out [pin_net $inst 1]
        if {$out ne ""} { return [lindex [net_tree $out added] 1] }
    }
    return [list $terminal]
}

set groups {}
set hold_starts {}
foreach inst [array names class_of] {
    if {$class_of($inst) ne "hold"} { continue }
    set functional {}
    foreach end [hold_buffer_ends $inst] {
        lassign $end kind terminal
        if {$kind eq "functional"} { lappend functional {*}[final_ends $terminal] }
    }
    if {[llength $functional] == 0} { continue }
    set start [cone_start $inst]
    dict incr hold_starts $start
    foreach group [lsort -unique [lmap terminal $functional { end_group $terminal }]] {
        dict lappend groups $group $start
    }
}

set group_rows {}
dict for {group starts} $groups {
    set from_partition [llength [lsearch -all -glob $starts partition*]]
    set through_gate   [llength [lsearch -all $starts "partition gate"]]
    lappend group_rows [list [llength $starts] $from_partition $through_gate $group]
}
set group_rows [lsort -integer -decreasing -index 0 $group_rows]

proc start_count {start} {
    return [expr {[dict exists $::hold_starts $start] ? [dict get $::hold_starts $start] : 0}]
}
set hold_total [tcl::mathop::+ 0 {*}[dict values $hold_starts]]
set hold_partition [expr {[start_count partition] + [start_count "partition gate"]}]
line "Hold buffers on functional paths: %d in %d end groups" $hold_total [llength $group_rows]
line "  fed from a partition output:  %6d (%d through one gate)" $hold_partition [start_count "partition gate"]
line "  fed from logic or a port:     %6d (%d from a port)" [expr {$hold_total - $hold_partition}] [start_count port]
line ""
line "Buffers by end group, those fed from a partition, and those of them"
line "through one gate. A buffer that reaches two groups is counted in both."
line "%8s %10s %8s  %s" buffers partition gate "end group"
foreach row [lrange $group_rows 0 19] {
    lassign $row buffers from_partition through_gate group
    line "%8d %10d %8d  %s" $buffers $from_partition $through_gate $group
}

# ----------------------------------------------------------------------------
# Buffers and inverters on high-fanout synthesized nets
# ----------------------------------------------------------------------------

title "Buffers and inverters on high-fanout synthesized nets"

# Loads of a net through synthesized inverters and buffers and added cells
proc fanout_loads {net} {
    if {[info exists ::fanout($net)]} { return $::fanout($net) }
    set ::fanout($net) 0
    set count [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set out [expr {$::gate_buffer($inst) ? [pin_net $inst 1] : ""}]
        incr count [expr {$out eq "" ? 1 : [fanout_loads $out]}]
    }
    set ::fanout($net) $count
    return $count
}

set fanout_roots {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set driver [driver_of $net]
    if {$driver eq "" || $class_of([$driver getInst]) ne "synthesized"} { continue }
    if {[fanout_loads $net] <= 50} { continue }
    dict incr fanout_roots [net_root $net gate_buffer]
}

# Trees summed by root driver
set fanout_rows {}
dict for {root nets} $fanout_roots {
    lassign [net_tree $root gate_buffer] cells loads
    lassign [driver_name $root] driver master
    set figures [list $nets [cell_count $cells synthesized] [cell_count $cells planned_tree] \
        [cell_count $cells timing_buffer] [cell_count $cells slew_cap_repair] [cell_count $cells hold] [llength $loads]]
    if {[dict exists $fanout_rows $driver]} {
        set figures [lmap old [lrange [dict get $fanout_rows $driver] 1 end] new $figures { expr {$old + $new} }]
    }
    dict set fanout_rows $driver [list $master {*}$figures]
}
line "Root drivers: %d" [dict size $fanout_rows]
line ""
line "By root driver: its nets over 50 loads, the synthesized inverters and"
line "buffers, the planned tree's cells and the added cells by class in its"
line "tree, and the tree's loads."
line "%5s %7s %7s %7s %7s %7s %7s  %-24s %s" nets "inv/buf" planned timing repair hold loads master "root driver"
set rows {}
dict for {driver figures} $fanout_rows { lappend rows [list $driver {*}$figures] }
foreach row [lsort -integer -decreasing -index end $rows] {
    lassign $row driver master nets synthesized planned timing repair hold loads
    line "%5d %7d %7d %7d %7d %7d %7d  %-24s %s" $nets $synthesized $planned $timing $repair $hold $loads $master $driver
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

set channel [open $::env(REPORT_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "Repair report written to $::env(REPORT_OUT)"
