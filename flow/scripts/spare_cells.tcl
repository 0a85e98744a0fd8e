# ============================================================================
# spare_cells.tcl
# Spare cell clusters beside the top's units
# ============================================================================

# Sourced after global placement, ahead of scan stitching, so that the spare
# flops join the chains. SPARE_UNITS names the units by instance prefix,
# each with the number of sets its cluster holds (u_sequencer:4); a set is
# SPARE_CELLS (master and count pairs) and SPARE_FLOPS flops. A cluster
# stands at the centroid of its unit's placed cells, and detailed placement
# legalizes it.
#
# The gates and the tie cells are held against repair: repair takes a
# buffer behind a tie cell for dead logic and removes it, and splits a tie
# cell of many loads. The flops have tie cells of their own and stay free,
# since scan stitching and the chain order by clock leaf reconnect them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set tie_master  [$db findMaster $::env(SPARE_TIE_CELL)]
set flop_master [$db findMaster $::env(SPARE_FLOP_CELL)]
if {$tie_master eq "NULL" || $flop_master eq "NULL"} { utl::error FLW 951 "no spare tie or flop master" }
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# Centroid of the placed standard cells whose names start with a prefix
proc unit_centroid {block prefix} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match "${prefix}.*" [$inst getName]]} { continue }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { utl::error FLW 952 "no placed cell of $prefix" }
    return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] $count]
}

# Cells of a cluster stand in rows of eight around the centroid
proc spare_place {inst centre_x centre_y index dbu} {
    set x [expr {$centre_x + int(((($index % 8) - 4) * 1.0) * $dbu)}]
    set y [expr {$centre_y + int(((($index / 8) - 2) * 0.27) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Tie cell of a cluster, on a net of its own, held against repair
proc spare_tie {block master name centre_x centre_y index dbu} {
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $net
    spare_place $tie $centre_x $centre_y $index $dbu
    $tie setDoNotTouch 1
    return $net
}

# A tie cell serves at most SPARE_TIE_LOADS inputs, so that its net keeps
# within the slew limit: 220 inputs on one tie cell reached 161 ps at SS
set tie_loads $::env(SPARE_TIE_LOADS)

puts "Spare cells"
set total 0
foreach entry $::env(SPARE_UNITS) {
    lassign [split $entry :] unit sets
    if {$sets eq ""} { set sets 1 }
    lassign [unit_centroid $block $unit] centre_x centre_y unit_cells
    set cluster spare_${unit}
    set index   0
    set ties    0
    set loads   $tie_loads
    set gate_tie_nets {}

    # Inputs of every spare gate tied low
    foreach {master_name count} $::env(SPARE_CELLS) {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 953 "no spare master $master_name" }
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
        }
        for {set copy 0} {$copy < $count * $sets} {incr copy} {
            if {$loads + [llength $inputs] > $tie_loads} {
                set tie_net [spare_tie $block $tie_master ${cluster}_tie_$ties $centre_x $centre_y $index $dbu]
                lappend gate_tie_nets $tie_net
                incr ties
                incr index
                set loads 0
            }
            set inst [odb::dbInst_create $block $master ${cluster}_$index]
            foreach name $inputs { [$inst findITerm $name] connect $tie_net }
            spare_place $inst $centre_x $centre_y $index $dbu
            $inst setDoNotTouch 1
            incr loads [llength $inputs]
            incr index
        }
    }
    foreach net $gate_tie_nets { $net setDoNotTouch 1 }

    # Flops on the core clock with the data input tied low, on the scan
    # enable as every scan flop is when its tree is built; scan stitching
    # takes their scan input
    set loads $tie_loads
    for {set copy 0} {$copy < $::env(SPARE_FLOPS) * $sets} {incr copy} {
        if {$loads + 1 > $tie_loads} {
            set flop_tie_net [spare_tie $block $tie_master ${cluster}_flop_tie_$ties $centre_x $centre_y $index $dbu]
            incr ties
            incr index
            set loads 0
        }
        set inst [odb::dbInst_create $block $flop_master ${cluster}_flop_$copy]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $flop_tie_net
        [$inst findITerm SE] connect $scan_enable_net
        spare_place $inst $centre_x $centre_y $index $dbu
        incr loads
        incr index
    }
    puts [format "  %-14s %3d cells, %d of them ties, at %8.3f %8.3f (centroid of %d cells)" $unit $index $ties \
              [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] $unit_cells]
    incr total $index
}
puts [format "  %-14s %3d cells" total $total]
global_connect
