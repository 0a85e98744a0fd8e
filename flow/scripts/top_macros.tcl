# ============================================================================
# top_macros.tcl
# Partitions, table macros and the monitor keep-out
# ============================================================================

source [file join [file dirname [info script]] top_geometry.tcl]

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set geometry [top_geometry]

proc place_fixed {inst box orient} {
    lassign $box x0 y0
    place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "  %-32s %-18s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x0 $y0 $orient]
}

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

puts "Macro placement"

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Reader order follows the instance names, u_reader0 at the west
set readers [instances_of $block reader]
if {[llength $readers] < 2} { utl::error FLW 922 "[llength $readers] partitions, not two or more" }
foreach inst $readers {
    place_fixed $inst [dict get $geometry [$inst getName]] R0
}

# ----------------------------------------------------------------------------
# Zone table
# ----------------------------------------------------------------------------

# The first by name is A, west of the controller with its pins turned east;
# B, where there is one, keeps its pins on the west edge
set tables [instances_of $block fakeram7_64x256]
if {[llength $tables] ni {1 2}} { utl::error FLW 923 "[llength $tables] table macros, not one or two" }
place_fixed [lindex $tables 0] [dict get $geometry table_a] MY
if {[llength $tables] == 2} {
    place_fixed [lindex $tables 1] [dict get $geometry table_b] R0
}

# Each table has 521 signal pins on its one M4 face, a pin on every second
# track. Cells in front of the face take the tracks that the pins need to
# fan out, so global placement keeps a strip there clear, down past the
# table's south corner where the nets to the partitions turn. The soft
# blockage still lets legalization put the table inputs' hold buffers there.
set face_clear $::env(TABLE_FACE_CLEARANCE)
foreach inst $tables {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [$box xMax]
        set x1 [expr {$x0 + int(round($face_clear * $dbu))}]
    } else {
        set x1 [$box xMin]
        set x0 [expr {$x1 - int(round($face_clear * $dbu))}]
    }
    set y0 [expr {[$box yMin] - int(round($face_clear * $dbu))}]
    set strip [odb::dbBlockage_create $block $x0 $y0 $x1 [$box yMax]]
    $strip setSoft
    puts [format "  %-32s %-18s %9.3f um clear in front of the pins" [$inst getName] "face strip" $face_clear]
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# No cells and no signal wires on M1 to M7; the M8 and M9 mesh passes over
lassign [dict get $geometry keepout] x0 y0 x1 y1
set box [lmap value [list $x0 $y0 $x1 $y1] { expr {int(round($value * $dbu))} }]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}
puts [format "  %-32s %-18s %9.3f %9.3f %.3f um square" monitor keep-out $x0 $y0 [expr {$x1 - $x0}]]
