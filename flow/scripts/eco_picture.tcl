# ============================================================================
# eco_picture.tcl
# Close-up of an ECO's cells in the routed top
# ============================================================================

# Environment: DEF, PARTITION_LEF, FLOW_HOME, IMAGE and ECO_CELL_LIST (a
# file with the change's cell names, one a line)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set channel [open $::env(ECO_CELL_LIST)]
set names [split [string trim [read $channel]] \n]
close $channel
set cells {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 968 "no cell $name in $::env(DEF)" }
    lappend cells $inst
}
if {[llength $cells] == 0} { utl::error FLW 969 "no cells in $::env(ECO_CELL_LIST)" }

set xs {}
set ys {}
foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [expr {4 * $dbu}]
set area [list [expr {double([lindex [lsort -integer $xs] 0] - $margin) / $dbu}] \
               [expr {double([lindex [lsort -integer $ys] 0] - $margin) / $dbu}] \
               [expr {double([lindex [lsort -integer $xs] end] + $margin) / $dbu}] \
               [expr {double([lindex [lsort -integer $ys] end] + $margin) / $dbu}]]
puts "ECO picture: [llength $cells] cells in [format {%.2f %.2f %.2f %.2f} {*}$area] um"

# Highlighted cells over dim outlines
# Highlights are refused in batch mode, so the picture is drawn inside
# gui::show, which runs its script in the offscreen GUI and returns. Wires,
# pin shapes and filler are hidden because they cover the cells at this scale.
file delete $::env(IMAGE)
gui::show {
    foreach control {Layers/* Nets/* Instances/Physical/* Misc/Instances/Pins
                     Misc/Instances/Blockages Misc/Instances/Names {Misc/Scale bar}} {
        gui::set_display_controls $control visible false
    }
    foreach inst $cells { gui::highlight_inst [$inst getName] 0 }
    save_image -area $area -resolution 0.02 $::env(IMAGE)
} false
if {![file exists $::env(IMAGE)]} { utl::error FLW 970 "no picture written to $::env(IMAGE)" }
