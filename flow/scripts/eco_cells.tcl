# ============================================================================
# eco_cells.tcl
# Functional ECO cells into the routed top
# ============================================================================

# Environment: ECO_START_DB and ECO_START_SDC (the routed top, relative to
# RESULTS_DIR), ECO_NETLIST (the change's cells from synthesis), ECO_MAP (the
# nets of the start database that the netlist's ports take), ECO_DB_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
source [file join [file dirname [info script]] scan_common.tcl]
source $::env(ECO_MAP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }

# Routes of the nets that the edits touch are updated at the end
global_route -start_incremental

# ----------------------------------------------------------------------------
# The change's netlist
# ----------------------------------------------------------------------------

set channel [open $::env(ECO_NETLIST)]
set text    [read $channel]
close $channel

set ports [dict create]
foreach {- direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $text] {
    dict set ports $name $direction
}
set cells {}
foreach {- master name body} [regexp -all -inline {\n\s+(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        lappend pins $pin [string trim $net]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
}
set statements [regexp -all {\n\s+\S+\s+(\\\S+|\S+)\s*\(\s*\n\s*\.} $text]
if {[llength $cells] == 0 || [llength $cells] != $statements || [regexp {\massign\M} $text]} {
    utl::error FLW 960 "ECO netlist $::env(ECO_NETLIST): [llength $cells] cells read of $statements,\
        or assignments that the ECO cannot place"
}
puts "ECO netlist: [llength $cells] cells, ports [dict keys $ports]"

# ----------------------------------------------------------------------------
# Nets of the start database for the ports
# ----------------------------------------------------------------------------

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 961 "ECO: no instance $name in the start database" }
    return $inst
}

proc eco_pin_net {name pin} {
    set net [[[eco_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 962 "ECO: $name/$pin has no net" }
    return $net
}

proc eco_distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Centre of the registers that the change reads and writes, where its cells go
set xs {}
set ys {}
set read_names  [lmap {port entry} $eco_register_outputs { lindex $entry 0 }]
set write_names [lmap {port entry} $eco_register_inputs { lindex $entry 1 }]
foreach name [concat $read_names $write_names] {
    lassign [[eco_inst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set centre_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
puts [format "ECO centre: %.3f %.3f um" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Register outputs as they are
set port_nets [dict create]
foreach {port entry} $eco_register_outputs {
    dict set port_nets $port [eco_pin_net {*}$entry]
}

# Register inputs: the net on the pin feeds the change, whose output net
# takes the pin
set cut_pins [dict create]
foreach {port entry} $eco_register_inputs {
    lassign $entry input_port
    dict set port_nets $input_port [eco_pin_net [lindex $entry 1] [lindex $entry 2]]
    dict set cut_pins $port [lrange $entry 1 2]
}

# Nets of a buffered tree below a register output or an input port, with
# their polarity against the root, and the nearest one with the polarity
# asked for that has taken fewer than eco_tree_loads of the change's pins
set tree_added [dict create]
proc eco_tree_net {root_name root_pin polarity x y} {
    global tree_added eco_tree_loads
    if {$root_pin eq ""} {
        set start [[[ord::get_db_block] findBTerm $root_name] getNet]
    } else {
        set start [eco_pin_net $root_name $root_pin]
    }
    set queue [list [list $start 0]]
    set best ""
    set best_distance 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
                set output [lindex [scan_io_iterms $inst] 1]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [scan_is_inverter $master]}]]
                }
            }
        }
        if {$inverted != $polarity || $driver eq ""} { continue }
        if {[dict exists $tree_added [$net getName]] && [dict get $tree_added [$net getName]] >= $eco_tree_loads} { continue }
        set distance [eco_distance $driver $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 963 "ECO: no net of polarity $polarity below $root_name/$root_pin" }
    dict incr tree_added [$best getName]
    return $best
}

foreach {port entry} $eco_tree_inputs {
    set net [eco_tree_net {*}$entry $centre_x $centre_y]
    dict set port_nets $port $net
    puts "ECO: $port takes [$net getName]"
}

foreach port [dict keys $ports] {
    if {[dict get $ports $port] eq "input" && $port ni $eco_clock_ports && ![dict exists $port_nets $port]} {
        if {![llength [dict filter $port_nets key "$port\\\[*"]]} {
            utl::error FLW 964 "ECO: input $port has no net in the start database"
        }
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The placed trees' nets are held against repair; a new load joins them
# with the hold lifted for the connection alone
proc eco_connect {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

set new_nets   [dict create]
set new_insts  {}
set new_flops  {}
proc eco_net {token} {
    global port_nets new_nets block eco_prefix
    if {[dict exists $port_nets $token]} { return [dict get $port_nets $token] }
    if {![dict exists $new_nets $token]} {
        regsub -all {[^A-Za-z0-9]+} $token _ suffix
        dict set new_nets $token [odb::dbNet_create $block "${eco_prefix}net[string trimright $suffix _]"]
    }
    return [dict get $new_nets $token]
}

# Registers keep the names that synthesis of the changed RTL gives them, as
# sign-off's register-level check pairs them by name, with their brackets
# escaped as the database holds the start's registers; gates and nets take
# new names under the prefix. Flops become their scan twins.
foreach cell $cells {
    lassign $cell master_name name pins
    set twin [scan_twin_name $master_name]
    if {[scan_is_flop $master_name]} {
        set master [$db findMaster $twin]
        set inst_name "$eco_register_scope.[string map {[ \\[ ] \\]} $name]"
    } else {
        set master [$db findMaster $master_name]
        regsub -all {[^A-Za-z0-9]+} $name _ suffix
        set inst_name "${eco_prefix}cell[string trimright $suffix _]"
    }
    if {$master eq "NULL"} { utl::error FLW 965 "ECO: no master for $master_name" }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend new_insts $inst
    if {[scan_is_flop $master_name]} { lappend new_flops $inst }
    foreach {pin token} $pins {
        if {$token in $eco_clock_ports} { continue }
        set iterm [$inst findITerm $pin]
        if {[dict exists $cut_pins $token]} {
            # An output port that takes an existing register pin
            set net [eco_net $token]
            lassign [dict get $cut_pins $token] target_name target_pin
            set target [[eco_inst $target_name] findITerm $target_pin]
            $target disconnect
            eco_connect $target $net
        } else {
            set net [eco_net $token]
        }
        eco_connect $iterm $net
    }
}
puts "ECO: [llength $new_insts] cells, [llength $new_flops] of them scan flops, [dict size $new_nets] new nets"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Filler cells give way in a window around the centre that holds four
# times the change's area, grown in steps of two rows
set needed 0
foreach inst $new_insts {
    set master [$inst getMaster]
    set needed [expr {$needed + [$master getWidth] * [$master getHeight]}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {4 * $row_height}]
set half_height [expr {2 * $row_height}]
while 1 {
    set window [list [expr {$centre_x - $half_width}] [expr {$centre_y - $half_height}] \
                     [expr {$centre_x + $half_width}] [expr {$centre_y + $half_height}]]
    set fillers {}
    set free 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set fill 0
        foreach pattern $eco_filler_patterns {
            if {[string match $pattern $master_name]} { set fill 1 }
        }
        if {!$fill} { continue }
        lassign [$inst getLocation] x y
        if {$x < [lindex $window 0] || $y < [lindex $window 1] || $x >= [lindex $window 2] || $y >= [lindex $window 3]} { continue }
        lappend fillers $inst
        set master [$inst getMaster]
        set free [expr {$free + [$master getWidth] * [$master getHeight]}]
    }
    if {$free >= 4 * $needed} { break }
    set half_width  [expr {$half_width + 2 * $row_height}]
    set half_height [expr {$half_height + $row_height}]
}
foreach inst $fillers { odb::dbInst_destroy $inst }
puts [format "ECO window: %.2f x %.2f um, %d filler cells removed, %.2f um2 free for %.2f um2" \
          [expr {2.0 * $half_width / $dbu}] [expr {2.0 * $half_height / $dbu}] [llength $fillers] \
          [expr {double($free) / $dbu / $dbu}] [expr {double($needed) / $dbu / $dbu}]]

# Each cell starts at the centre of the placed pins it connects to, or at
# the window's centre, and only the new cells are legalized
foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst in $new_insts || [$other_inst getPlacementStatus] eq "NONE"} { continue }
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] > 0} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    } else {
        set x $centre_x
        set y $centre_y
    }
    set x [expr {min(max($x, [lindex $window 0]), [lindex $window 2])}]
    set y [expr {min(max($y, [lindex $window 1]), [lindex $window 3])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalizes with the given cells locked where they stand
proc eco_legalize {insts} {
    set locked {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] ne "PLACED"} { continue }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

eco_legalize [lmap inst [$block getInsts] { if {$inst in $new_insts} continue; set inst }]

# ----------------------------------------------------------------------------
# Clock, scan and supplies
# ----------------------------------------------------------------------------

# Each new flop hangs on the nearest leaf of the clock tree that drives the
# registers the change reads or writes, with at most eco_leaf_loads new
# flops a leaf; the tree's own cells stay as they are. A leaf behind a clock
# gate would stop the count, so only leaves that reach the clock port
# through buffers and inverters are taken.
proc eco_gated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} { return 1 }
        set net [[lindex [scan_io_iterms $driver] 0] getNet]
    }
    return 1
}

set leaves [dict create]
foreach name [concat $read_names $write_names] {
    set net [[[eco_inst $name] findITerm CLK] getNet]
    if {[eco_gated $net]} {
        puts "ECO: leaf [$net getName] is behind a clock gate and is not used"
        continue
    }
    dict set leaves [$net getName] $net
}
set added [dict create]
foreach flop $new_flops {
    set best ""
    foreach net [dict values $leaves] {
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $eco_leaf_loads} { continue }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set distance [eco_distance [$iterm getInst] {*}[$flop getLocation]]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 966 "ECO: no clock leaf left for [$flop getName]" }
    dict incr added [$best getName]
    eco_connect [$flop findITerm CLK] $best
    puts "ECO: [$flop getName] clocked by [$best getName]"
}

# The new flops join one chain between two of its flops near the window.
# The chain passes the flops of one clock leaf in a row, each leaf's by
# place, so that shift hops between leaves are few; scan enable comes from
# the nearest leaves of its tree
set chain_flop [eco_inst $eco_chain_after]
set chain_si   [$chain_flop findITerm SI]
set chain_net  [$chain_si getNet]
set order {}
set remaining $new_flops
set here [$chain_flop getLocation]
set leaf ""
while {[llength $remaining] > 0} {
    set best ""
    foreach flop $remaining {
        set distance [eco_distance $flop {*}$here]
        if {[[[$flop findITerm CLK] getNet] getName] ne $leaf} { incr distance 1000000000 }
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set here [$best getLocation]
    set leaf [[[$best findITerm CLK] getNet] getName]
}
set order [lreverse $order]
set source $chain_net
foreach flop $order {
    eco_connect [$flop findITerm SI] $source
    set enable_net [eco_tree_net {*}$eco_scan_enable {*}[$flop getLocation]]
    eco_connect [$flop findITerm SE] $enable_net
    puts "ECO: [$flop getName] on the chain, clocked by [[[$flop findITerm CLK] getNet] getName], enabled by [$enable_net getName]"
    set source [[$flop findITerm QN] getNet]
}
$chain_si disconnect
eco_connect $chain_si $source
puts "ECO: [llength $order] flops stitched ahead of [$chain_flop getName]"

global_connect

# ----------------------------------------------------------------------------
# Repair of the change's nets
# ----------------------------------------------------------------------------

# Every cell and net of the start database is held, except the nets that
# the change joined, so that a repair touches nothing else
proc eco_hold {} {
    global block new_insts held_nets held_insts
    set eco_insts [dict create]
    foreach inst $new_insts { dict set eco_insts [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[string match $::eco_prefix* [$inst getName]] || [string match $::eco_register_scope.u_acquisition_rule.* [$inst getName]]} {
            dict set eco_insts [$inst getName] 1
        }
    }
    set eco_nets [dict create]
    foreach name [dict keys $eco_insts] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set eco_nets [$net getName] 1 }
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {[dict exists $eco_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} { continue }
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $eco_insts [$inst getName]] || [$inst isDoNotTouch]} { continue }
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    return [dict keys $eco_nets]
}

# Held cells stay where they are while the repair's buffers are legalized
proc eco_release {} {
    global held_nets held_insts
    eco_legalize $held_insts
    foreach net $held_nets { $net setDoNotTouch 0 }
    foreach inst $held_insts { $inst setDoNotTouch 0 }
}

# Slew, capacitance and fanout on placement estimates
set start_cells [llength [$block getInsts]]
set eco_net_names [eco_hold]
estimate_parasitics -placement
repair_design
eco_release

# Every existing net that the change joined loses its wires, so that both
# routers take it anew with its new pins; new nets have none
set rerouted 0
foreach name $eco_net_names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "ECO: $rerouted existing nets routed again, [llength $eco_net_names] nets of the change in all"

# Hold and setup of the change's paths on the global routes, with the
# flow's hold margin; setup is repaired by sizing the change's cells
global_route -start_incremental
estimate_parasitics -global_routing
set eco_net_names [eco_hold]
if {[info exists ::env(REPAIR_FOCUS_TCL)]} {
    set ::setup_repair_buffers 0
    source $::env(REPAIR_FOCUS_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup
eco_release
global_route -end_incremental
puts "ECO repair: [expr {[llength [$block getInsts]] - $start_cells}] cells added"

# The change's cells by name, for the pictures and the run record
set channel [open [file rootname $::env(ECO_DB_OUT)].cells w]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel

write_db $::env(ECO_DB_OUT)
