# ============================================================================
# pullin_cells.tcl
# Pull-in length ECO cells into the ECO'd routed top
# ============================================================================

# Environment: PULLIN_START_DB and PULLIN_START_SDC (release 1.3's ECO'd top,
# relative to RESULTS_DIR), PULLIN_START_SPEF (its extraction),
# PULLIN_NETLIST (the change's cells from synthesis), PULLIN_ECO_CELLS
# (release 1.3's added cells, one a line), PULLIN_MAP, PULLIN_DB_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PULLIN_START_DB) $::env(PULLIN_START_SDC)
source [file join [file dirname [info script]] scan_common.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]
source $::env(PULLIN_MAP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set start_names [dict create]
foreach inst [$block getInsts] { dict set start_names [$inst getName] 1 }

# Pins of every net, to find the nets whose wires no longer fit
proc pullin_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}
set start_pins [dict create]
foreach net [$block getNets] { dict set start_pins [$net getName] [pullin_pins $net] }

set channel [open $::env(PULLIN_ECO_CELLS)]
set eco_cells [split [string trim [read $channel]] \n]
close $channel

# ----------------------------------------------------------------------------
# Clock pins of the start database
# ----------------------------------------------------------------------------

# Worst clock pin at SS of each leaf, from the start's extraction, before
# any edit
source [file join [file dirname [info script]] top_layer_rc.tcl]
read_spef -corner slow $::env(PULLIN_START_SPEF)

proc pullin_leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [clock_sta_pin $iterm]
        if {$pin eq ""} { continue }
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

set leaf_slew [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} { continue }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [scan_is_flop [[[$iterm getInst] getMaster] getName]]} { incr sinks }
    }
    if {$sinks == 0} { continue }
    dict set leaf_slew [$net getName] [pullin_leaf_slew $net]
}
lassign [worst_clock_slew] start_worst start_where
puts [format "PULLIN start: worst clock pin %.1f ps at %s" $start_worst $start_where]

# Global routes of the nets that the edits touch are updated at the end
global_route -start_incremental

# ----------------------------------------------------------------------------
# The change's netlist
# ----------------------------------------------------------------------------

set channel [open $::env(PULLIN_NETLIST)]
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
    utl::error FLW 980 "ECO netlist $::env(PULLIN_NETLIST): [llength $cells] cells read of $statements,\
        or assignments that the ECO cannot place"
}
puts "PULLIN netlist: [llength $cells] cells, ports [dict keys $ports]"

# ----------------------------------------------------------------------------
# Nets of the start database for the ports
# ----------------------------------------------------------------------------

proc pullin_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 981 "ECO: no instance $name in the start database" }
    return $inst
}

proc pullin_pin_net {name pin} {
    set net [[[pullin_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 982 "ECO: $name/$pin has no net" }
    return $net
}

proc pullin_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc pullin_distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

set port_nets [dict create]
set cut_pins  [dict create]
foreach {port entry} $pullin_register_outputs {
    dict set port_nets $port [pullin_pin_net {*}$entry]
}

# Release 1.3's ORs on the acquisition length, found from the flops' data
# pins; each must be one of release 1.3's cells
set length_ors {}
set bypass {}
set read_names [lmap {port entry} $pullin_register_outputs { lindex $entry 0 }]
for {set bit 0} {$bit < $pullin_length_bits} {incr bit} {
    set flop_name [format $pullin_length_flop $bit]
    lappend read_names $flop_name
    set or_cell [pullin_driver [pullin_pin_net $flop_name D]]
    if {$or_cell eq "" || [$or_cell getName] ni $eco_cells} {
        utl::error FLW 983 "ECO: $flop_name/D is not driven by a cell of release 1.3"
    }
    lappend length_ors $or_cell
    dict set port_nets "acq_length_d\[$bit\]" [[$or_cell findITerm A] getNet]
    if {$bit < $pullin_length_kept_bit} {
        dict set cut_pins "acq_length_d_pulled\[$bit\]" [list $flop_name D]
    } elseif {$bit == $pullin_length_kept_bit} {
        dict set cut_pins pull_in [list [$or_cell getName] B]
    } else {
        lappend bypass [list $flop_name [[$or_cell findITerm A] getNet]]
    }
}

# The rule's own registers of release 1.3
foreach inst [$block getInsts] {
    if {[string match $pullin_register_scope.* [$inst getName]]} { lappend read_names [$inst getName] }
}

# Centre of the registers that the change reads and writes, where its cells go
set xs {}
set ys {}
foreach name $read_names {
    lassign [[pullin_inst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set centre_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set centre_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
puts [format "PULLIN centre: %.3f %.3f um" [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Nets of a buffered tree below a register output or an input port, with
# their polarity against the root, and the nearest one with the polarity
# asked for that has taken fewer than pullin_tree_loads of the change's pins
set tree_added [dict create]
proc pullin_tree_net {root_name root_pin polarity x y} {
    global tree_added pullin_tree_loads
    if {$root_pin eq ""} {
        set start [[[ord::get_db_block] findBTerm $root_name] getNet]
    } else {
        set start [pullin_pin_net $root_name $root_pin]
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
        if {[dict exists $tree_added [$net getName]] && [dict get $tree_added [$net getName]] >= $pullin_tree_loads} { continue }
        set distance [pullin_distance $driver $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { utl::error FLW 986 "ECO: no net of polarity $polarity below $root_name/$root_pin" }
    dict incr tree_added [$best getName]
    return $best
}

foreach {port entry} $pullin_tree_inputs {
    set net [pullin_tree_net {*}$entry $centre_x $centre_y]
    dict set port_nets $port $net
    puts "PULLIN: $port takes [$net getName]"
}

foreach port [dict keys $ports] {
    if {[dict get $ports $port] eq "input" && $port ni $pullin_clock_ports && ![dict exists $port_nets $port]} {
        if {![llength [dict filter $port_nets key "$port\\\[*"]]} {
            utl::error FLW 987 "ECO: input $port has no net in the start database"
        }
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The placed trees' nets are held against repair; a new load joins them
# with the hold lifted for the connection alone
proc pullin_connect {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

set new_nets  [dict create]
set new_insts {}
set new_flops {}
proc pullin_net {token} {
    global port_nets new_nets block pullin_prefix
    if {[dict exists $port_nets $token]} { return [dict get $port_nets $token] }
    if {![dict exists $new_nets $token]} {
        regsub -all {[^A-Za-z0-9]+} $token _ suffix
        dict set new_nets $token [odb::dbNet_create $block "${pullin_prefix}net_[string trim $suffix _]"]
    }
    return [dict get $new_nets $token]
}

# Registers keep the names that synthesis of the twice-patched RTL gives
# them, with their brackets escaped as the database holds the start's
# registers; gates and nets take new names under the prefix. A register of
# release 1.3 stays where it is: its output net is the start's, and its data
# pin takes the change's net. New flops become their scan twins.
proc pullin_register_name {name} {
    return "$::pullin_register_parent.[string map {[ \\[ ] \\]} $name]"
}
set kept_flops {}
foreach cell $cells {
    lassign $cell master_name name pins
    if {![scan_is_flop $master_name] || [$block findInst [pullin_register_name $name]] eq "NULL"} { continue }
    set inst [$block findInst [pullin_register_name $name]]
    foreach {pin token} $pins {
        if {$token in $pullin_clock_ports} { continue }
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} {
            dict set port_nets $token [$iterm getNet]
        } else {
            lappend kept_flops $iterm $token
        }
    }
}
puts "PULLIN: [expr {[llength $kept_flops] / 2}] registers of release 1.3 kept"

foreach cell $cells {
    lassign $cell master_name name pins
    if {[scan_is_flop $master_name]} {
        if {[$block findInst [pullin_register_name $name]] ne "NULL"} { continue }
        set master [$db findMaster [scan_twin_name $master_name]]
        set inst_name [pullin_register_name $name]
    } else {
        set master [$db findMaster $master_name]
        regsub -all {[^A-Za-z0-9]+} $name _ suffix
        set inst_name "${pullin_prefix}cell_[string trim $suffix _]"
    }
    if {$master eq "NULL"} { utl::error FLW 988 "ECO: no master for $master_name" }
    set inst [odb::dbInst_create $block $master $inst_name]
    lappend new_insts $inst
    if {[scan_is_flop $master_name]} { lappend new_flops $inst }
    foreach {pin token} $pins {
        if {$token in $pullin_clock_ports} { continue }
        set net [pullin_net $token]
        if {[dict exists $cut_pins $token]} {
            # An output port that takes an existing pin
            lassign [dict get $cut_pins $token] target_name target_pin
            set target [[pullin_inst $target_name] findITerm $target_pin]
            $target disconnect
            pullin_connect $target $net
        }
        pullin_connect [$inst findITerm $pin] $net
    }
}

# Data pins of the kept registers
foreach {iterm token} $kept_flops {
    $iterm disconnect
    pullin_connect $iterm [pullin_net $token]
}

# Length bits above the kept bit: the flop takes its data net again
foreach entry $bypass {
    lassign $entry flop_name net
    set target [[pullin_inst $flop_name] findITerm D]
    $target disconnect
    pullin_connect $target $net
}
puts "PULLIN: [llength $new_insts] cells, [llength $new_flops] of them scan flops, [dict size $new_nets] new nets"

# ----------------------------------------------------------------------------
# Release 1.3's cells that the change leaves without a load
# ----------------------------------------------------------------------------

# Swept in rounds, so that a buffer or inverter whose only loads were the
# removed ORs goes too, as do release 1.3's rule gates, whose registers now
# take the change's data nets; only release 1.3's cells are taken. Their input nets lose a pin, so they are
# routed again.
set removed {}
while 1 {
    set round {}
    foreach name $eco_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { continue }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} { lappend round $inst }
    }
    if {[llength $round] == 0} { break }
    foreach inst $round {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        puts "PULLIN removed: [$inst getName] ([[$inst getMaster] getName]), no load left"
        lappend removed [$inst getName]
        # A removed cell's input on a held tree net leaves it with the hold
        # lifted for that pin alone
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isDoNotTouch]} { continue }
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
    }
}
puts "PULLIN: [llength $removed] cells of release 1.3 removed"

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
        foreach pattern $pullin_filler_patterns {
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
puts [format "PULLIN window: %.2f x %.2f um, %d filler cells removed, %.2f um2 free for %.2f um2" \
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
proc pullin_legalize {insts} {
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

pullin_legalize [lmap inst [$block getInsts] { if {$inst in $new_insts} continue; set inst }]

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# A leaf behind a clock gate would stop the rule's count, so only leaves
# that reach the clock port through buffers and inverters are taken
proc pullin_gated {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 0 }
        set driver [pullin_driver $net]
        if {$driver eq ""} { return 1 }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} { return 1 }
        set net [[lindex [scan_io_iterms $driver] 0] getNet]
    }
    return 1
}

# Rule flops on a leaf over the limit leave it; those and the new flops
# hang on the leaf with room whose nearest sink is nearest, at most
# pullin_leaf_loads a leaf. Candidates are the leaves of the registers that
# the change reads and writes. Only the flops' clock pins are rewired: the
# tree's cells and places stay.
set rehung {}
foreach inst [$block getInsts] {
    if {![string match $pullin_register_scope.* [$inst getName]] || $inst in $new_flops} { continue }
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict get $leaf_slew [$leaf getName]] > $pullin_clock_pin_limit} { lappend rehung $inst }
}

set leaves [dict create]
foreach name $read_names {
    set net [[[pullin_inst $name] findITerm CLK] getNet]
    if {[pullin_gated $net]} {
        puts "PULLIN: leaf [$net getName] is behind a clock gate and is not used"
        continue
    }
    if {[dict get $leaf_slew [$net getName]] > $pullin_clock_pin_limit - $pullin_leaf_room} { continue }
    dict set leaves [$net getName] $net
}
puts "PULLIN: leaves with room: [lmap name [dict keys $leaves] { format {%s %.1f ps} $name [dict get $leaf_slew $name] }]"

set added [dict create]
set leaf_moves {}
foreach flop [concat $rehung $new_flops] {
    set best ""
    lassign [$flop getLocation] x y
    foreach net [dict values $leaves] {
        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $pullin_leaf_loads} { continue }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] in $rehung || [$iterm getInst] in $new_flops} { continue }
            set distance [pullin_distance [$iterm getInst] $x $y]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { utl::error FLW 989 "ECO: no clock leaf with room left for [$flop getName]" }
    dict incr added [$best getName]
    set clock_pin [$flop findITerm CLK]
    set old [$clock_pin getNet]
    if {$old ne "NULL"} {
        $clock_pin disconnect
        lappend leaf_moves [$flop getName] [$old getName] [$best getName]
        puts [format "PULLIN: %s moves from %s (%.1f ps) to %s (%.1f ps)" [$flop getName] [$old getName] \
                  [dict get $leaf_slew [$old getName]] [$best getName] [dict get $leaf_slew [$best getName]]]
    } else {
        puts [format "PULLIN: %s clocked by %s (%.1f ps)" [$flop getName] [$best getName] [dict get $leaf_slew [$best getName]]]
    }
    pullin_connect $clock_pin $best
}

# ----------------------------------------------------------------------------
# Scan and supplies
# ----------------------------------------------------------------------------

# The new flops join the chain just ahead of one of its flops, each taking
# its scan enable from the nearest leaf of that tree
set chain_flop [pullin_inst $pullin_chain_after]
set chain_si   [$chain_flop findITerm SI]
set source     [$chain_si getNet]
foreach flop $new_flops {
    pullin_connect [$flop findITerm SI] $source
    set enable_net [pullin_tree_net {*}$pullin_scan_enable {*}[$flop getLocation]]
    pullin_connect [$flop findITerm SE] $enable_net
    puts "PULLIN: [$flop getName] on the chain after [$source getName], enabled by [$enable_net getName]"
    set source [[$flop findITerm QN] getNet]
}
$chain_si disconnect
pullin_connect $chain_si $source
puts "PULLIN: [llength $new_flops] flops stitched ahead of [$chain_flop getName]"

global_connect

# ----------------------------------------------------------------------------
# Repair of the change's nets
# ----------------------------------------------------------------------------

# Every cell and net of the start database is held, except the nets of the
# new cells and the rule flops and the nets whose pins changed, so that a
# repair touches nothing else
proc pullin_hold {} {
    global block new_insts held_nets held_insts pullin_register_scope
    set change_insts [dict create]
    foreach inst $new_insts { dict set change_insts [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[string match $::pullin_prefix* [$inst getName]] || [string match $pullin_register_scope.* [$inst getName]]} {
            dict set change_insts [$inst getName] 1
        }
    }
    set change_nets [dict create]
    foreach name [dict keys $change_insts] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set change_nets [$net getName] 1 }
        }
    }
    foreach net [pullin_changed_nets] { dict set change_nets [$net getName] 1 }
    set held_nets {}
    foreach net [$block getNets] {
        if {[dict exists $change_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} { continue }
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    set held_insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $change_insts [$inst getName]] || [$inst isDoNotTouch]} { continue }
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
    return [dict keys $change_nets]
}

# Held cells stay where they are while the repair's buffers are legalized
proc pullin_release {} {
    global held_nets held_insts
    pullin_legalize $held_insts
    foreach net $held_nets { $net setDoNotTouch 0 }
    foreach inst $held_insts { $inst setDoNotTouch 0 }
}

# Nets of the start database whose pins changed, and new nets
proc pullin_changed_nets {} {
    global block start_pins
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { continue }
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pullin_pins $net]} { lappend nets $net }
    }
    return $nets
}

# Every existing net whose pins changed loses its wires, so that both
# routers take it anew; new nets have none
proc pullin_drop_wires {} {
    set dropped 0
    foreach net [pullin_changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    return $dropped
}

# Slew, capacitance and fanout on placement estimates
set start_cells [llength [$block getInsts]]
pullin_hold
estimate_parasitics -placement
repair_design
pullin_release

set rerouted [pullin_drop_wires]
global_route -end_incremental
puts "PULLIN: $rerouted existing nets routed again, [llength [pullin_changed_nets]] nets with changed pins"

# Hold and setup of the change's paths on the global routes, with the
# flow's hold margin; setup is repaired by sizing the change's cells
global_route -start_incremental
estimate_parasitics -global_routing
pullin_hold
if {[info exists ::env(REPAIR_FOCUS_TCL)]} {
    set ::setup_repair_buffers 0
    source $::env(REPAIR_FOCUS_TCL)
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup
pullin_release
set rerouted [pullin_drop_wires]
global_route -end_incremental
puts "PULLIN repair: [expr {[llength [$block getInsts]] - $start_cells}] cells added, $rerouted more existing nets routed again"

# Clock pins of the leaves that lost or took a flop, on the global routes
estimate_parasitics -global_routing
set leaf_names [dict create]
foreach {flop old new} $leaf_moves { dict set leaf_names $old 1; dict set leaf_names $new 1 }
foreach flop $new_flops { dict set leaf_names [[[$flop findITerm CLK] getNet] getName] 1 }
foreach name [dict keys $leaf_names] {
    puts [format "PULLIN leaf %s: worst clock pin %.1f ps on the global route, %.1f ps at the start" \
              $name [pullin_leaf_slew [$block findNet $name]] [dict get $leaf_slew $name]]
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# The change's cells by name, for the pictures, and the removed cells
set channel [open [file rootname $::env(PULLIN_DB_OUT)].cells w]
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel
set channel [open [file rootname $::env(PULLIN_DB_OUT)].removed w]
foreach name $removed { puts $channel $name }
close $channel

write_db $::env(PULLIN_DB_OUT)
