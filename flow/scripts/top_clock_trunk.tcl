# ============================================================================
# top_clock_trunk.tcl
# Core clock H to the partitions, register tree balance
# ============================================================================

# Runs after the tree builder, which has hung the top's registers, clock
# gates, tables and partitions on one tree from clk_core. The partitions'
# clock pins are taken off that tree and put on an H of placed buffers: the
# root at the band's centre line, two bar ends one partition pitch to either
# side, and one driver for each partition straight above its clock pin, so
# the four arms are equal. The H's nets reach no register or macro clock pin
# but the last drop, so the router's clock range (M6-M7) takes them. The
# register tree is then delayed at its root until its registers meet the
# partitions' own registers, whose latency inside the partition the timing
# views keep in their arcs.
#
# Environment: TOP_CLOCK_BAR (height of the H above the band's floor, um),
# TOP_CLOCK_DROP (height of each partition's driver above its clock pin,
# um), TOP_CLOCK_BUFFER (trunk cell), TOP_BALANCE_BUFFER and TOP_BALANCE_STEP
# (delay step at the register tree's root, and its expected delay in ps),
# PARTITION_CLOCK_LATENCY (ps, the partition's mean register latency from
# its clock pin at the slow corner).

source [file join [file dirname [info script]] top_geometry.tcl]

# The flow sources hooks inside a procedure, so what the procedures below
# share is global
set ::trunk_block [ord::get_db_block]
set ::trunk_dbu   [$::trunk_block getDbUnitsPerMicron]
set block         $::trunk_block
set dbu           $::trunk_dbu
set db            [ord::get_db]

proc um_to_dbu {value} {
    return [expr {int(round($value * $::trunk_dbu))}]
}

proc trunk_buffer {name master x y} {
    set inst [odb::dbInst_create $::trunk_block $master $name]
    $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create $::trunk_block $name]
    $net setSigType CLOCK
    return $net
}

proc pin_centre {iterm} {
    set dbu $::trunk_dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

set readers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "reader"} { lappend readers $inst }
}
set readers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $readers]
if {[llength $readers] ni {2 4}} { utl::error FLW 931 "[llength $readers] partitions, not two or four" }

set pins {}
foreach inst $readers {
    set iterm [$inst findITerm clk_core]
    if {$iterm eq "NULL"} { utl::error FLW 932 "[$inst getName] has no clk_core pin" }
    lappend pins $iterm
}

# ----------------------------------------------------------------------------
# H geometry
# ----------------------------------------------------------------------------

# Partition pins at the centres of the north edges, one pitch apart; the
# root sits midway between the middle two, the bar ends midway between
# each pair, so every arm runs half a pitch across and the same way down.
# Two partitions make a T: the root drives both drops from the bar's
# centre, half a pitch across each way.
set master     [$db findMaster $::env(TOP_CLOCK_BUFFER)]
set ::trunk_cell_w [expr {double([$master getWidth]) / $dbu}]
set cell_h     [expr {double([$master getHeight]) / $dbu}]
set pin_x      [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
set pin_y      [lindex [pin_centre [lindex $pins 0]] 1]
set bar_y      [expr {$pin_y + $::env(TOP_CLOCK_BAR)}]
set middle     [expr {[llength $pins] / 2}]
set root_x     [expr {([lindex $pin_x [expr {$middle - 1}]] + [lindex $pin_x $middle]) / 2}]
set drop_y     [expr {$pin_y + $::env(TOP_CLOCK_DROP)}]

# Cells on the row grid, centred on their points
proc cell_origin {x y} {
    return [list [top_floor [expr {$x - $::trunk_cell_w / 2}] $::top_site_w] [top_floor $y $::top_row_h]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# An entry buffer right under the north-centre pin takes every load of the
# port: the port's own driver cannot pull the long wires to the H root and
# to the register tree's root within the slew limit
set port_bterm [$block findBTerm clk_core]
set port_net   [$port_bterm getNet]
set port_box   [$port_bterm getBBox]
set entry_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set entry_y    [expr {[[$block getCoreArea] yMax] / double($dbu) - 2 * $cell_h}]
set entry      [trunk_buffer clk_core_h_entry $master {*}[cell_origin $entry_x $entry_y]]
set entry_net  [trunk_net clk_core_h_entry_out]
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $entry_net
    }
}
[$entry findITerm A] connect $port_net
[$entry findITerm Y] connect $entry_net

set root [trunk_buffer clk_core_h_root $master {*}[cell_origin $root_x $bar_y]]
[$root findITerm A] connect $entry_net
set bar_net [trunk_net clk_core_h_bar]
[$root findITerm Y] connect $bar_net

set arms       {}
set trunk_names {clk_core_h_entry clk_core_h_root}
set trunk_nets  {clk_core_h_bar}
if {[llength $pins] == 4} {
    set west_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
    set east_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
    foreach side {west east} x [list $west_x $east_x] {
        set end [trunk_buffer clk_core_h_$side $master {*}[cell_origin $x $bar_y]]
        [$end findITerm A] connect $bar_net
        set arm_net [trunk_net clk_core_h_${side}_arm]
        [$end findITerm Y] connect $arm_net
        lappend arms $arm_net $arm_net
        lappend trunk_names clk_core_h_$side
        lappend trunk_nets clk_core_h_${side}_arm
    }
} else {
    set arms [list $bar_net $bar_net]
}

set trunk_cells [list $root]
set emptied     {}
foreach iterm $pins arm_net $arms x $pin_x {
    set inst_name [[$iterm getInst] getName]
    set driver [trunk_buffer ${inst_name}_clock_drop $master {*}[cell_origin $x $drop_y]]
    [$driver findITerm A] connect $arm_net
    set drop_net [trunk_net ${inst_name}_clock_pin]
    [$driver findITerm Y] connect $drop_net
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $drop_net
    lappend emptied $old_net
    lappend trunk_cells $driver
}

# A tree buffer that drove only partition pins drives nothing now, and its
# own driver may then drive nothing either: each is removed, up the tree.
# Nets are held by name, since one driver can be reached from two loads.
set unloaded [lsort -unique [lmap net $emptied { expr {$net eq "NULL" ? "" : [$net getName]} }]]
while {[llength $unloaded] > 0} {
    set net [$block findNet [lindex $unloaded 0]]
    set unloaded [lrange $unloaded 1 end]
    if {$net eq "NULL"} { continue }
    set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set cell_master [[$driver getInst] getMaster]
    if {$loads == 0 && [$cell_master getType] eq "CORE" && [regexp {^(BUF|INV|CKINV)} [$cell_master getName]]} {
        set cell [$driver getInst]
        set input_net "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
        }
        puts "  tree buffer [$cell getName] left without loads, removed"
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
            lappend unloaded [$input_net getName]
        }
    }
}
global_connect

foreach name $trunk_names {
    set_dont_touch [get_cells $name]
}
foreach iterm $pins { set_dont_touch [get_cells [[$iterm getInst] getName]_clock_drop] }
foreach net $trunk_nets { set_dont_touch [get_nets $net] }

puts "Core clock H"
puts [format "  %-28s %8.3f %8.3f" root $root_x $bar_y]
if {[llength $pins] == 4} {
    puts [format "  %-28s %8.3f %8.3f" "west and east ends" $west_x $east_x]
}
puts [format "  %-28s %8.3f um across, %.3f um down" "each arm" \
          [expr {$root_x - [lindex $pin_x 0]}] [expr {$bar_y - $drop_y}]]
puts [format "  %-28s %8.3f um down" "each drop" [expr {$drop_y - $pin_y}]]

# ----------------------------------------------------------------------------
# Register tree balance
# ----------------------------------------------------------------------------

# The register tree's root buffers stay on the entry net beside the H root;
# each step puts one more buffer ahead of them, until the top's registers
# reach the partitions' registers within half a step
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# Judged at the slow corner, where the latencies are longest
set scenes [lmap scene [sta::scenes] { $scene name }]
set scene  [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
proc arrival_at {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp {\(clk_core \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    utl::error FLW 933 "no clock arrival at $pin"
}
proc partition_arrival {pins scene} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [arrival_at [get_pins [[$iterm getInst] getName]/clk_core] $scene]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set latency        $::env(PARTITION_CLOCK_LATENCY)
set balance_master $::env(TOP_BALANCE_BUFFER)
set step_max       16
set gained         0.0
set delay_buffers  {}
for {set step 0} {$step <= $step_max} {incr step} {
    set target    [expr {[partition_arrival $pins $scene] + $latency}]
    set registers [mean_clock_arrival clk_core $scene]
    set gap       [expr {$target - $registers}]
    if {$step > 0} { set gained [expr {$last_gap - $gap}] }
    puts [format "  balance step %2d: registers %6.1f ps, partition registers %6.1f ps" \
              $step $registers $target]

    # Stop once one more step would leave a larger gap than it closes; before
    # the first step its delay is taken as TOP_BALANCE_STEP
    if {$step == $step_max || $gap <= 0.0} { break }
    if {$gained <= 0.0} { set gained $::env(TOP_BALANCE_STEP) }
    if {$gap < $gained / 2} { break }
    set last_gap $gap

    # Every load of the entry buffer but the H root is the register tree's
    set loads {}
    foreach iterm [$entry_net getITerms] {
        if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set name clk_core_register_delay_$step
    lappend delay_buffers [insert_buffer -buffer_cell $balance_master -load_pins $loads \
                               -buffer_name $name -net_name ${name}_net]
    detailed_placement
    estimate_parasitics -placement
}

# Each step goes in ahead of the last one, which must stay free to take a
# buffer in front of it until the loop ends
foreach buffer $delay_buffers { set_dont_touch $buffer }
global_connect

# ----------------------------------------------------------------------------
# Scan enable slew
# ----------------------------------------------------------------------------

# The tree builder moved cells since the scan enable tree was repaired
# after placement, and no later repair sees its nets
source [file join [file dirname [info script]] top_scan_enable.tcl]
detailed_placement

# ----------------------------------------------------------------------------
# Macro leaves, constraints and repair
# ----------------------------------------------------------------------------

# Repair held to what the failing ends need, by the layout tool's own
# options where the tool has them: setup repair after the tree sizes cells
# and adds no buffers
set ::setup_repair_buffers 0
if {[info exists ::env(REPAIR_FOCUS_TCL)] && $::env(REPAIR_FOCUS_TCL) ne ""} {
    source $::env(REPAIR_FOCUS_TCL)
}
source [file join [file dirname [info script]] post_cts.tcl]
