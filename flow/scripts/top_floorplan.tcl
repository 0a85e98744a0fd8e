# ============================================================================
# top_floorplan.tcl
# Top die and core from the partition outline
# ============================================================================

# Sourced ahead of the floorplan: it sets DIE_AREA and CORE_AREA. The
# partitions and the channels between them give the width. The height gives
# the aspect where one is set (about 1.8:1 for four readers), at least the
# port rows, the partition, a table macro and rows for its hold buffers,
# and a north edge that a table macro meets within a row while its origin
# stays on the eight-row step.
#
# With the hardened partition of 80.082 x 90.720 um:
#   pitch      floor((80.082 + 10) / 0.432) * 0.432 = 89.856, channel 9.774
#   core width 3 * 89.856 + 80.082                  = 349.650, die 353.970
#   height     353.970 / 1.8 - 2 * 2.16              = 192.330, 192.510 on
#              rows; raised to 193.860, where less 46.8 of table leaves
#              147.060, 0.180 above the step (die 198.180, 1.786:1); the
#              least height, 2.160 + 90.720 + 46.800 + 5.400 = 145.080,
#              lies below it
#   band       193.860 - 2.160 port rows - 90.720    = 100.980
#   keep-out   353.970 / 10                          = 35.397 square
#   tables     origins 149.040 high (2.160 + 68 * 2.16), A at 138.834
#              against reader 1's east end, B at 250.182 over the channel
#              between readers 2 and 3
#
# The two-reader derivative has one channel and no aspect:
#   core width 89.856 + 80.082                      = 169.938, die 174.258
#   height     least 145.080, 145.260 on rows; raised to 146.340, where
#              less 46.8 of table leaves 99.540, 0.180 above the step
#              (die 150.660, 26,253.7 um2)
#   band       146.340 - 2.160 - 90.720              = 53.460
#   keep-out   174.258 / 10                          = 17.426 square
#   table      origin 101.520 high (2.160 + 46 * 2.16), A at 48.978
#              against reader 0's east end

source [file join [file dirname [info script]] top_geometry.tcl]

set margin  $::env(FLOORPLAN_MARGIN)
set reserve $::env(FLOORPLAN_BAND_RESERVE)

lassign [top_partition_pitch] pitch channel width height
lassign [master_size fakeram7_64x256] table_w table_h
set readers [top_master_count reader]
set tables  [top_master_count fakeram7_64x256]

set core_w [expr {($readers - 1) * $pitch + $width}]
set die_w  [expr {$core_w + 2 * $margin}]

# Height: the aspect first where one is set, then the band's least height,
# then the table macro's fit against the north edge. The two-reader
# derivative sets no aspect, so its band is the least that holds a table.
set least  [expr {$::top_south_rows + $height + $table_h + $reserve}]
set core_h [top_ceil $least $::top_row_h]
if {[info exists ::env(FLOORPLAN_ASPECT)]} {
    set core_h [top_ceil [expr {$die_w / $::env(FLOORPLAN_ASPECT) - 2 * $margin}] $::top_row_h]
    if {$core_h < $least} { set core_h [top_ceil $least $::top_row_h] }
}
while {[expr {$core_h - $table_h - [top_floor [expr {$core_h - $table_h}] $::top_step_y]}] >= $::top_row_h - 1e-6} {
    set core_h [expr {$core_h + $::top_row_h}]
}
set die_h [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
if {[info exists ::env(CORE_UTILIZATION)]} { unset ::env(CORE_UTILIZATION) }

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set band_h    [expr {$core_h - $::top_south_rows - $height}]
set band_free [expr {$core_w * $band_h - $tables * $table_w * $table_h - pow($::top_keepout_share * $die_w, 2)}]

puts "Floorplan sizing of [$block getName]"
puts [format "  %-34s %10.3f x %.3f um" "partition" $width $height]
puts [format "  %-34s %10.3f um (pitch %.3f)" "channel" $channel $pitch]
puts [format "  %-34s %10.3f um" "port rows under the partitions" $::top_south_rows]
puts [format "  %-34s %10.3f x %.3f um" "core" $core_w $core_h]
puts [format "  %-34s %10.3f x %.3f um (%.3f:1)" "die" $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "  %-34s %10.3f um" "logic band" $band_h]
puts [format "  %-34s %10.1f um2 in %.1f um2 (%.1f%%)" "top cells in the free band" \
          $cell_area $band_free [expr {100 * $cell_area / $band_free}]]
