# ============================================================================
# top_fanout_trees.tcl
# Placed buffer trees for high-fanout reset and select nets
# ============================================================================

# Synthesis drives the top's resets and wide selects through chains of
# inverters and buffers that know nothing of placement, so each of their
# nets gathers about a hundred loads from all over the band and the flow
# then buffers every one of them. Here those cells give way, after global
# placement, to one tree a polarity built from the placed loads. The tree
# is kept from later repair, as the scan enable tree is.

set ::block        [ord::get_db_block]
set ::dbu          [$::block getDbUnitsPerMicron]
set db             [ord::get_db]

set min_loads      $::env(FANOUT_TREE_MIN_LOADS)
set ::leaf_loads   $::env(FANOUT_TREE_LEAF_LOADS)
set ::diameter     $::env(FANOUT_TREE_DIAMETER)
set ::leaf_master  [$db findMaster $::env(FANOUT_TREE_LEAF_BUFFER)]
set ::upper_master [$db findMaster $::env(FANOUT_TREE_UPPER_BUFFER)]
set ::top_inverter [$db findMaster $::env(FANOUT_TREE_INVERTER)]
foreach {name master} [list FANOUT_TREE_LEAF_BUFFER $::leaf_master FANOUT_TREE_UPPER_BUFFER $::upper_master \
                           FANOUT_TREE_INVERTER $::top_inverter] {
    if {$master eq "NULL"} { utl::error FLW 950 "no cell $::env($name) for $name" }
}

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

# A synthesized inverter or buffer that the tree may take out
proc is_synthesized_gate {inst} {
    return [expr {[regexp {^_[0-9]+_$} [$inst getName]]
                  && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
                  && ![$inst isDoNotTouch]}]
}

# Loads of a net, counted through synthesized inverters and buffers
proc tree_load_count {net} {
    if {[info exists ::load_count($net)]} { return $::load_count($net) }
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set output [expr {[is_synthesized_gate $inst] ? [output_iterm $inst] : ""}]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            incr count
        } else {
            incr count [tree_load_count [$output getNet]]
        }
    }
    set ::load_count($net) $count
    return $count
}

# Scan inputs and the cells toward scan_out stay where the stitch put them,
# on the register's own output net, where the clock tree's leaf ordering
# follows the chains
proc is_scan_load {iterm} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [regexp {^scan_} [$inst getName]]} { return 1 }
    set output [output_iterm $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} { return 0 }
    foreach bterm [[$output getNet] getBTerms] {
        if {[regexp {^scan_out} [$bterm getName]]} { return 1 }
    }
    return 0
}

# Sinks below a root as {iterm parity}, and the gates passed; an error
# gives the reason to leave the root alone
proc tree_sinks {net parity gates_name} {
    upvar $gates_name gates
    if {[llength [$net getBTerms]] > 0} { error "drives port [[lindex [$net getBTerms] 0] getName]" }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_scan_load $iterm]} { continue }
        set inst [$iterm getInst]
        if {[is_synthesized_gate $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
            lappend gates $inst
            set next [expr {[is_inverter $inst] ? !$parity : $parity}]
            lappend sinks {*}[tree_sinks [[output_iterm $inst] getNet] $next gates]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            error "reaches clock pin [$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Roots
# ----------------------------------------------------------------------------

# Clock nets and the scan enable tree, whose nets are dont_touch, are left
# alone, and so is a root whose tree reaches a port or a clock pin
set roots {}
foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} { continue }
    set driver [net_driver $net]
    if {$driver eq ""} { continue }
    set driver_inst [$driver getInst]
    if {[is_synthesized_gate $driver_inst] || [$driver_inst isDoNotTouch]} { continue }
    if {[tree_load_count $net] <= $min_loads} { continue }
    set gates {}
    if {[catch { tree_sinks $net 0 gates } sinks]} {
        puts "Fanout tree: [$net getName] left as it is, it $sinks"
        continue
    }
    lappend roots [list $net $driver $sinks $gates]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Macros with their halo and every placement blockage, the monitor keep-out
# among them, in um
set ::obstacles {}
set halo 2.5
foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend ::obstacles [list [expr {[$box xMin] / double($::dbu) - $halo}] [expr {[$box yMin] / double($::dbu) - $halo}] \
                            [expr {[$box xMax] / double($::dbu) + $halo}] [expr {[$box yMax] / double($::dbu) + $halo}]]
}
foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend ::obstacles [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                            [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}
set core [$::block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($::dbu) + 1}] [expr {[$core yMin] / double($::dbu) + 1}] \
                   [expr {[$core xMax] / double($::dbu) - 1}] [expr {[$core yMax] / double($::dbu) - 1}]]

proc clamp {value low high} {
    return [expr {min(max($value, $low), $high)}]
}

# Nearest point outside every obstacle, moved out across the nearest edge
proc free_point {x y} {
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    set x [clamp $x $core_x0 $core_x1]
    set y [clamp $y $core_y0 $core_y1]
    for {set pass 0} {$pass < 8} {incr pass} {
        set moved 0
        foreach box $::obstacles {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
            set moves [list [list [expr {$x - $x0}] [expr {$x0 - 0.5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 0.5}] $y] \
                            [list [expr {$y - $y0}] $x [expr {$y0 - 0.5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 0.5}]]]
            foreach move [lsort -real -index 0 $moves] {
                lassign $move distance new_x new_y
                if {$new_x >= $core_x0 && $new_x <= $core_x1 && $new_y >= $core_y0 && $new_y <= $core_y1} { break }
            }
            set x $new_x
            set y $new_y
            set moved 1
        }
        if {!$moved} { return [list $x $y] }
    }
    utl::error FLW 951 "no free place found near [format {%.1f %.1f} $x $y]"
}

proc terminal_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Tree building
# ----------------------------------------------------------------------------

# Items are {x y iterm}. A group is halved across its longer side until it
# holds at most fanout items and spans at most span um on each side.
proc split_groups {items fanout span} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $fanout && max($span_x, $span_y) <= $span} { return [list $items] }
    if {[llength $items] == 1} { return [list $items] }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout $span] \
                   [split_groups [lrange $sorted $half end] $fanout $span]]
}

# One cell at the centre of its group, driving the group's terminals. The
# net takes a name of its own: a netlist reader refuses a cell and a net of
# one name.
proc tree_cell {master group} {
    set name "fanout_tree_$::tree_index"
    incr ::tree_index
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block "${name}_net"]
    [output_iterm $inst] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
        lassign $item x y iterm
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [free_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
    set master_box [list [$master getWidth] [$master getHeight]]
    $inst setLocation [expr {int($x * $::dbu - [lindex $master_box 0] / 2)}] \
                      [expr {int($y * $::dbu - [lindex $master_box 1] / 2)}]
    $inst setPlacementStatus PLACED
    lappend ::built_cells $inst
    return [list $x $y [input_iterm $inst]]
}

# Leaves by count and diameter, then upper levels by count alone, up to one
# cell under the root; that cell inverts for the odd polarity. Sinks of the
# even polarity that fit one leaf stay on the root net.
proc build_polarity {root_net items parity} {
    if {[llength $items] == 0} { return 0 }
    set groups [split_groups $items $::leaf_loads $::diameter]
    if {!$parity && [llength $groups] == 1} {
        foreach item $items { [lindex $item 2] connect $root_net }
        return 0
    }
    set levels 0
    while {[llength $groups] > 1} {
        set master [expr {$levels == 0 ? $::leaf_master : $::upper_master}]
        set items [lmap group $groups { tree_cell $master $group }]
        incr levels
        set groups [split_groups $items $::leaf_loads 1e9]
    }
    set top [tree_cell [expr {$parity ? $::top_inverter : ($levels == 0 ? $::leaf_master : $::upper_master)}] \
                 [lindex $groups 0]]
    [lindex $top 2] connect $root_net
    return [incr levels]
}

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------

# Each sink is kept by instance and pin with its root driver and parity,
# for the check after repair
set ::tree_index 0
set ::sink_insts {}
set expected     {}
set summaries    {}
foreach root $roots {
    lassign $root net driver sinks gates
    set driver_name [[$driver getInst] getName]
    set ::built_cells {}

    set items_of {0 {} 1 {}}
    foreach sink $sinks {
        lassign $sink iterm parity
        lappend expected [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $driver_name $parity]
        dict set ::sink_insts [[$iterm getInst] getName] 1
        dict lappend items_of $parity [list {*}[terminal_point $iterm] $iterm]
        $iterm disconnect
    }
    foreach gate $gates {
        set output_net [[output_iterm $gate] getNet]
        odb::dbInst_destroy $gate
        if {$output_net ne "NULL" && $output_net ne $net} { odb::dbNet_destroy $output_net }
    }

    set levels [expr {max([build_polarity $net [dict get $items_of 0] 0], [build_polarity $net [dict get $items_of 1] 1])}]
    lappend summaries [list [$net getName] $driver_name [llength $sinks] [llength $gates] [llength $::built_cells] $levels]
}
global_connect

# ----------------------------------------------------------------------------
# Slew repair of the trees
# ----------------------------------------------------------------------------

# Every tree net, from the root to the sinks, through the built cells and
# whatever buffers repair puts in
proc root_tree {root_net} {
    set cells {}
    set nets  {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [dict exists $::sink_insts [$inst getName]]} {
                continue
            }
            lappend cells $inst
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
    return [list $cells $nets]
}

set tree_nets {}
foreach root $roots {
    lassign [root_tree [lindex $root 0]] cells nets
    foreach net $nets { dict set tree_nets $net 1 }
}

# The trees are repaired alone, as the scan enable tree is
source [file join [file dirname [info script]] repair_alone.tcl]
repair_nets_alone [lmap net [dict keys $tree_nets] { $net getName }]

# The trees with what repair added, kept from later repair. The root nets,
# every net from which a scan input is reached and the cells that drive such
# nets stay free, since the clock tree step orders the chains anew, moves
# scan inputs between register outputs and removes a repair cell left
# without loads.
proc has_scan_load {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[is_scan_load $iterm]} { return 1 }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [output_iterm $inst]
            if {$output ne "" && [$output getNet] ne "NULL" && [has_scan_load [$output getNet]]} { return 1 }
        }
    }
    return 0
}

set kept_cells 0
set kept_nets  0
foreach root $roots {
    lassign [root_tree [lindex $root 0]] cells nets
    foreach cell $cells {
        set output [lindex [lmap iterm [$cell getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
        }] 0]
        if {$output ne "" && $output ne "NULL" && [has_scan_load $output]} { continue }
        $cell setDoNotTouch 1
        incr kept_cells
    }
    foreach net [lrange $nets 1 end] {
        if {[has_scan_load $net]} { continue }
        $net setDoNotTouch 1
        incr kept_nets
    }
}

# ----------------------------------------------------------------------------
# Polarity check
# ----------------------------------------------------------------------------

# Each sink is walked back to its root driver, counting inverters
set mismatches 0
foreach entry $expected {
    lassign $entry inst_name pin_name driver_name parity
    set iterm [[$::block findInst $inst_name] findITerm $pin_name]
    set seen 0
    set found ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} { break }
        set inst [$driver getInst]
        if {[$inst getName] eq $driver_name} {
            set found $inst
            break
        }
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} { break }
        if {[is_inverter $inst]} { set seen [expr {!$seen}] }
        set net [[input_iterm $inst] getNet]
    }
    if {$found eq "" || $seen != $parity} {
        puts "Fanout tree polarity: $inst_name/$pin_name sees [expr {$found eq {} ? {no root} : "parity $seen"}], wanted $parity from $driver_name"
        incr mismatches
    }
}
if {$mismatches > 0} {
    utl::error FLW 952 "$mismatches sinks of the fanout trees see their root in the wrong polarity"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach summary $summaries {
    lassign $summary net_name driver_name loads removed built levels
    puts [format "Fanout tree %-44s %5d loads, %3d synthesized cells removed, %3d built, %d levels" \
              $driver_name $loads $removed $built $levels]
}
puts "Fanout trees: [llength $roots] roots, [llength $expected] sinks checked, $kept_cells cells and $kept_nets nets kept"
