# ============================================================================
# clock_layers.tcl
# Routing layers of clock trunks and leaves
# ============================================================================

# Run in openroad: CLOCK_LEVEL (reader or bourgeon_eq), CLOCK_DEF (a routed
# DEF), CLOCK_REPORT (text report to write), FLOW_HOME and, for the top,
# CLOCK_PARTITION_LEF. Each item prints PASS or FAIL; any FAIL, or an item
# that cannot be judged, ends the run with exit code 1.

# ----------------------------------------------------------------------------
# Layer rules
# ----------------------------------------------------------------------------

# Landing allowances in um: how far a segment below the trunk may reach past
# the outline of a cell on its net, and past a partition's pin, where the
# kit's via and spacing rules make a landing jog unavoidable. The partition
# holds no partition.
#                trunk low  trunk high  top routing layer  cell   partition pin
set layer_rules {
    reader       {  5          6           6                 0.047  0.000 }
    bourgeon_eq  {  6          7           7                 0.059  0.179 }
}
set clock_ports {clk_core clk_seq}

set failures 0
proc report {result item detail} {
    global failures
    if {$result ne "PASS"} { incr failures; set result FAIL }
    puts [format "%-4s  %-38s %s" $result $item $detail]
}
proc verdict {ok item detail} {
    report [expr {$ok ? "PASS" : "FAIL"}] $item $detail
}
proc finish {} {
    global failures
    puts [expr {$failures == 0 ? "Clock layer check passed" : "Clock layer check failed: $failures items"}]
    exit [expr {$failures == 0 ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {CLOCK_LEVEL CLOCK_DEF CLOCK_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        report FAIL inputs "$name is not set"
        finish
    }
}
set level $::env(CLOCK_LEVEL)
if {![dict exists [dict create {*}$layer_rules] $level]} {
    report FAIL inputs "no layer rule for level $level"
    finish
}
lassign [dict get [dict create {*}$layer_rules] $level] trunk_low trunk_high top_layer cell_allowance pin_allowance
if {![file readable $::env(CLOCK_DEF)]} {
    report FAIL inputs "$::env(CLOCK_DEF) cannot be read"
    finish
}

set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    if {$level eq "bourgeon_eq"} {
        if {![info exists ::env(CLOCK_PARTITION_LEF)] || ![file readable $::env(CLOCK_PARTITION_LEF)]} {
            error "the partition LEF cannot be read"
        }
        read_lef $::env(CLOCK_PARTITION_LEF)
    }
    read_def $::env(CLOCK_DEF)
} message]} {
    report FAIL inputs $message
    finish
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }
proc layer_number {layer} {
    if {[regexp {^M([0-9]+)$} $layer -> number]} { return $number }
    return -1
}
puts "Clock layers of $level: trunk M$trunk_low-M$trunk_high, leaves up to M$top_layer"
puts [format "Landing allowance %.3f um past a cell outline or port pin, %.3f um past a partition pin" \
          $cell_allowance $pin_allowance]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        return [expr {[regexp {^fake} $name] ? "macro" : "partition"}]
    }
    if {[regexp {^ICG} $name]}                         { return gate }
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]}          { return repeater }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]}     { return register }
    return logic
}
proc output_net {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}
proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Nets from each clock port forward through repeaters and clock gates
set found_ports {}
set frontier {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend found_ports $port
        lappend frontier [list [$bterm getNet] $port]
    }
}
verdict [expr {[llength $found_ports] > 0}] "clock ports" [expr {[llength $found_ports] ? $found_ports : "none of $clock_ports"}]

set clock_nets {}
set stray_loads 0
while {[llength $frontier] > 0} {
    set further {}
    foreach entry $frontier {
        lassign $entry net clock
        set name [$net getName]
        if {[dict exists $clock_nets $name]} { continue }
        set trunk_loads 0
        set leaf_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            switch [cell_kind $inst] {
                repeater {
                    incr trunk_loads
                    set next [repeater_output $inst]
                    if {$next ne "NULL"} { lappend further [list $next $clock] }
                }
                gate {
                    if {$pin eq "CLK"} {
                        incr leaf_loads
                        set next [output_net $inst GCLK]
                        if {$next ne "NULL"} { lappend further [list $next $clock] }
                    } else { incr stray_loads }
                }
                partition { incr trunk_loads }
                macro     { incr leaf_loads }
                register  { if {$pin eq "CLK"} { incr leaf_loads } else { incr stray_loads } }
                default   { incr stray_loads }
            }
        }

        # The port's net and every net that feeds more of the tree is trunk
        set from_port 0
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set from_port 1 } }
        set kind [expr {$from_port || $trunk_loads > 0 ? "trunk" : "leaf"}]
        dict set clock_nets $name [list $net $clock $kind $trunk_loads $leaf_loads]
    }
    set frontier $further
}
verdict [expr {$stray_loads == 0}] "clock reaches only clock pins" "$stray_loads data or logic pins"

# Nets the DEF marks as clock but no port reaches
set unreached {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} { lappend unreached [$net getName] }
}
verdict [expr {[llength $unreached] == 0}] "every clock net reached from a port" \
    "[llength $unreached] unreached [lrange $unreached 0 3]"

# ----------------------------------------------------------------------------
# Wire segments
# ----------------------------------------------------------------------------

# A short patch that lands a via stack on a pin stays on the lower layers
# wherever the pin is: segments within the outline of a cell on the net, or
# within a pin shape of a partition or port, each widened by its landing
# allowance, are counted as pin access and listed apart.
proc grown_box {box margin} {
    return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc access_boxes {net} {
    global dbu cell_allowance pin_allowance
    set cell_margin [expr {int(round($cell_allowance * $dbu))}]
    set pin_margin  [expr {int(round($pin_allowance * $dbu))}]
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [grown_box [$iterm getBBox] $pin_margin]
        } else {
            lappend boxes [grown_box [$inst getBBox] $cell_margin]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [grown_box $box $cell_margin]
            }
        }
    }
    return $boxes
}
# Segments of a routed net as {layer x0 y0 x1 y1}, vias left out
proc wire_segments {wire} {
    set segments {}
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} { continue }
            lappend segments [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $segments
}
# A segment is pin access where the boxes together cover it: a hop between
# two abutting cells on the net lies in neither outline alone
proc inside_any {x0 y0 x1 y1 boxes} {
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set spans {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$along_x && $y0 >= $by0 && $y1 <= $by1 && $bx1 > $x0 && $bx0 < $x1} {
            lappend spans [list $bx0 $bx1]
        } elseif {!$along_x && $x0 >= $bx0 && $x1 <= $bx1 && $by1 > $y0 && $by0 < $y1} {
            lappend spans [list $by0 $by1]
        }
    }
    set reach [expr {$along_x ? $x0 : $y0}]
    set end   [expr {$along_x ? $x1 : $y1}]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$low > $reach} { return 0 }
        set reach [expr {max($reach, $high)}]
        if {$reach >= $end} { return 1 }
    }
    return [expr {$reach >= $end}]
}

set report_out [open $::env(CLOCK_REPORT) w]
puts $report_out "Clock layers of $level from [file tail $::env(CLOCK_DEF)]"
puts $report_out "Trunk on M$trunk_low-M$trunk_high, leaves up to M$top_layer; lengths in um"
puts $report_out [format "Pin access: segments inside a connected cell or port pin widened by %.3f um, or a partition pin widened by %.3f um\n" \
    $cell_allowance $pin_allowance]
puts $report_out [format "%-6s %-44s %-9s %6s %6s %9s %9s %9s  %s" class net clock trunk leaf length low access layers]

set counts [dict create trunk 0 leaf 0]
set unrouted {}
set low_trunks {}
set high_nets {}
set low_length_total 0.0
set access_total 0.0
foreach name [lsort -dictionary [dict keys $clock_nets]] {
    lassign [dict get $clock_nets $name] net clock kind trunk_loads leaf_loads
    dict incr counts $kind
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        puts $report_out [format "%-6s %-44s %-9s %6d %6d %9s" $kind $name $clock $trunk_loads $leaf_loads unrouted]
        continue
    }
    set boxes [access_boxes $net]
    set by_layer [dict create]
    set low 0.0
    set access 0.0
    set high 0.0
    foreach segment [wire_segments $wire] {
        lassign $segment layer x0 y0 x1 y1
        set number [layer_number $layer]
        set long  [expr {max($x1 - $x0, $y1 - $y0)}]
        set short [expr {min($x1 - $x0, $y1 - $y0)}]

        # Centre-line length: the segment's rectangle extends half a width
        # past each end
        set length [um [expr {$long - $short}]]
        dict set by_layer $layer [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] + $length : $length}]
        if {$number > $top_layer || ($kind eq "trunk" && $number > $trunk_high)} {
            set high [expr {$high + $length}]
        }
        if {$kind eq "trunk" && $number < $trunk_low} {
            if {[inside_any $x0 $y0 $x1 $y1 $boxes]} {
                set access [expr {$access + $length}]
            } else {
                set low [expr {$low + $length}]
            }
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $by_layer]]
    set layers [join [lmap layer [lsort -dictionary [dict keys $by_layer]] {
        format "%s %.2f" $layer [dict get $by_layer $layer] }] ", "]
    puts $report_out [format "%-6s %-44s %-9s %6d %6d %9.2f %9.2f %9.2f  %s" \
        $kind $name $clock $trunk_loads $leaf_loads $total $low $access $layers]
    if {$low > 0} { lappend low_trunks [list $name $low] }
    if {$high > 0} { lappend high_nets [list $name $high] }
    set low_length_total [expr {$low_length_total + $low}]
    set access_total [expr {$access_total + $access}]
}
close $report_out

verdict [expr {[dict size $clock_nets] > 0}] "clock nets found" \
    "[dict get $counts trunk] trunk, [dict get $counts leaf] leaf"
verdict [expr {[llength $unrouted] == 0}] "every clock net routed" \
    "[llength $unrouted] unrouted [lrange $unrouted 0 3]"
set worst [lrange [lsort -real -decreasing -index 1 $low_trunks] 0 2]
verdict [expr {[llength $low_trunks] == 0}] "trunk on M$trunk_low-M$trunk_high" \
    [format "%d nets with %.2f um below M%d, worst %s; %.2f um pin access" \
        [llength $low_trunks] $low_length_total $trunk_low \
        [join [lmap entry $worst { format "%s %.2f" {*}$entry }] ", "] $access_total]
verdict [expr {[llength $high_nets] == 0}] "no clock wire above its layers" \
    "[llength $high_nets] nets [lrange $high_nets 0 2]"
puts "Report written to $::env(CLOCK_REPORT)"
finish
