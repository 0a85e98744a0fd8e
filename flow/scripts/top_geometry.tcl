# ============================================================================
# top_geometry.tcl
# Places of the partitions, keep-out and table macros
# ============================================================================

# Shared by the top's floorplan, pin and macro scripts: every coordinate
# follows from the core and the partition's outline, found by its master.
# The flow sources hooks inside a procedure, so the settings are global.

set ::top_site_w        0.054
set ::top_row_h         0.270

# Origins on the site grid and the M5 track pitch in x, on eight rows and the
# M4 track pitch in y, so that the partition's pins meet the top's tracks
set ::top_step_x        0.432
set ::top_step_y        2.16
set ::top_channel_max   10.0
set ::top_keepout_share 0.10

# Rows under the partitions for the buffers of the south ports. Without
# them the ADC and scan port buffers stood in the band, every such net
# crossed its partition twice on M7, and the ports' wires ran up to 250 ps
# of slew at SS.
set ::top_south_rows    2.16

proc top_floor {value step} { return [expr {floor($value / $step + 1e-6) * $step}] }
proc top_ceil  {value step} { return [expr {ceil($value / $step - 1e-6) * $step}] }

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 921 "no master $name" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Instances of a master in the netlist: the partitions and the table macros
# are counted, never assumed
proc top_master_count {name} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} { incr count }
    }
    return $count
}

# Partition pitch and channel: the widest channel of at most the limit that
# keeps every partition origin on the x step
proc top_partition_pitch {} {
    global top_step_x top_channel_max
    lassign [master_size reader] width height
    set pitch [top_floor [expr {$width + $top_channel_max}] $top_step_x]
    return [list $pitch [expr {$pitch - $width}] $width $height]
}

# Geometry of a floorplanned top, as a dict of boxes {x0 y0 x1 y1}
proc top_geometry {} {
    global top_site_w top_step_y top_keepout_share top_south_rows
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    foreach {name value} [list die_x0 [$die xMin] die_x1 [$die xMax] core_x0 [$core xMin] \
                              core_y0 [$core yMin] core_x1 [$core xMax] core_y1 [$core yMax]] {
        set $name [expr {double($value) / $dbu}]
    }
    lassign [top_partition_pitch] pitch channel width height
    set geometry [dict create]

    # Partitions in reader order along the south edge, over the port rows
    set py0 [expr {$core_y0 + $top_south_rows}]
    set readers [top_master_count reader]
    for {set reader 0} {$reader < $readers} {incr reader} {
        set x0 [expr {$core_x0 + $reader * $pitch}]
        dict set geometry u_reader$reader [list $x0 $py0 [expr {$x0 + $width}] [expr {$py0 + $height}]]
    }
    dict set geometry band [list $core_x0 [expr {$py0 + $height}] $core_x1 $core_y1]

    # Monitor keep-out: a tenth of the die width, in the north-west corner of
    # the band over reader 0. Against the west edge it leaves reader 0's
    # north-edge signals the whole band east of it on their way to table A.
    set side    [expr {round($top_keepout_share * ($die_x1 - $die_x0) * 1000) / 1000.0}]
    set kx0     $core_x0
    dict set geometry keepout [list $kx0 [expr {$core_y1 - $side}] [expr {$kx0 + $side}] $core_y1]

    # Table macros against the north edge, facing each other: A at the east
    # end of the reader west of the die's centre (reader 1 of four, reader 0
    # of two), B with its pin face TABLE_FACE_GAP east of A's. A one-table
    # top has A alone.
    lassign [master_size fakeram7_64x256] table_w table_h
    set ty [expr {$core_y0 + [top_floor [expr {$core_y1 - $core_y0 - $table_h}] $top_step_y]}]
    lassign [dict get $geometry u_reader[expr {$readers / 2 - 1}]] r1x0 r1y0 r1x1
    set ax0 [top_floor [expr {$r1x1 - $table_w}] $top_site_w]
    dict set geometry table_a [list $ax0 $ty [expr {$ax0 + $table_w}] [expr {$ty + $table_h}]]
    if {[top_master_count fakeram7_64x256] > 1} {
        set bx0 [top_floor [expr {$ax0 + $table_w + $::env(TABLE_FACE_GAP)}] $top_site_w]
        dict set geometry table_b [list $bx0 $ty [expr {$bx0 + $table_w}] [expr {$ty + $table_h}]]
    }
    return $geometry
}
