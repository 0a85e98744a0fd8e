# ============================================================================
# reader_floorplan.tcl
# Partition die and core, frozen, against the netlist
# ============================================================================

# Sourced ahead of the floorplan: it sets DIE_AREA and CORE_AREA, which the
# stock step then applies. The core is sized here from the netlist: the
# synthesized cells after the scan swap and after the growth of the clock
# tree and repair, the taps and the macros, at the routed utilization of
# FLOORPLAN_UTILIZATION, at the width of the fixed core. The outline itself
# is FLOORPLAN_CORE, fixed so that the top's floorplan does not move with
# each netlist, and the sizing reports the height that the netlist asks for
# and the utilization to expect in the fixed core.

source [file join [file dirname [info script]] scan_common.tcl]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set db         [ord::get_db]
set site       [[lindex [[lindex [$db getLibs] 0] getSites] 0] getName]
set site_w     0.054
set row_h      0.270

proc master_area {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Netlist areas
# ----------------------------------------------------------------------------

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master $dbu]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
    set twin_name [scan_twin_name [$master getName]]
    if {$twin_name ne ""} {
        set twin [$db findMaster $twin_name]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - [master_area $master $dbu]}]
        incr flops
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set growth      [expr {$::env(FLOORPLAN_GROWTH) / 100.0}]
set sized_w     [lindex $::env(FLOORPLAN_CORE) 0]
set margin      $::env(FLOORPLAN_MARGIN)
set tap_pitch   $::env(TAP_DISTANCE)
set tap_master  [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area    [master_area $tap_master $dbu]

# Placed cells at routing
set grown_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]

# Taps depend on the height: an end cap at each row end, and in every
# second row one tap each TAP_DISTANCE from the row start (one tap serves
# the wells of two rows), so a few rounds settle the size
set taps_per_row [expr {2.0 + floor($sized_w / $tap_pitch) / 2.0}]
set core_area [expr {($grown_area + $macro_area) / $utilization}]
for {set round 0} {$round < 6} {incr round} {
    set core_h   [expr {$core_area / $sized_w}]
    set tap_sum  [expr {($core_h / $row_h) * $taps_per_row * $tap_area}]
    set core_area [expr {($grown_area + $macro_area + $tap_sum) / $utilization}]
}

# The sized core for the report; the height is the nearest whole number of
# macro steps (eight rows, on the M4 track pitch too), so that a macro
# against the north edge has its pins on tracks and stays within a row of
# the edge
set macro_step 2.16
set sized_h [expr {round($core_area / $sized_w / $macro_step) * $macro_step}]

# Fixed core; a netlist that outgrows it fails the floorplan check's
# utilization window rather than moving the outline
lassign $::env(FLOORPLAN_CORE) core_w core_h
set taps    [expr {($core_h / $row_h) * $taps_per_row}]
set tap_sum [expr {$taps * $tap_area}]
set die_w  [expr {$core_w + 2 * $margin}]
set die_h  [expr {$core_h + 2 * $margin}]
set routed [expr {100.0 * ($grown_area + $macro_area + $tap_sum) / ($core_w * $core_h)}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
if {[info exists ::env(CORE_UTILIZATION)]} { unset ::env(CORE_UTILIZATION) }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Floorplan sizing of [$block getName]"
puts [format "  %-34s %10.1f um2" "synthesized cells" $cell_area]
puts [format "  %-34s %10.1f um2 (%d flops)" "scan swap" $scan_area $flops]
puts [format "  %-34s %10.1f um2 (%.0f%%)" "clock tree and repair growth" \
          [expr {$grown_area - $cell_area - $scan_area}] [expr {100 * $growth}]]
puts [format "  %-34s %10.1f um2 (%.0f cells)" "taps and end caps" $tap_sum $taps]
puts [format "  %-34s %10.1f um2" "macros" $macro_area]
puts [format "  %-34s %10.3f x %.3f um" "core sized from the netlist" $sized_w $sized_h]
puts [format "  %-34s %10.3f x %.3f um" "core, fixed" $core_w $core_h]
puts [format "  %-34s %10.3f x %.3f um" "die" $die_w $die_h]
puts [format "  %-34s %10.2f %%" "expected routed utilization" $routed]
