# ============================================================================
# net_picture.tcl
# Close-up of one net's wires on a few layers of a routed level
# ============================================================================

# Environment: DEF, FLOW_HOME, IMAGE, NET, AREA (x0 y0 x1 y1 in um), LAYERS
# (the layers drawn, such as "M5 M6 M7"), and PARTITION_LEF at a top. The
# net is highlighted over the drawn layers' wires and supply straps.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_LEF)] && $::env(PARTITION_LEF) ne ""} {
    read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} { utl::error FLW 971 "no net $::env(NET) in $::env(DEF)" }
set area $::env(AREA)
if {[llength $area] != 4} { utl::error FLW 972 "AREA needs four numbers, not '$area'" }
set layers $::env(LAYERS)
foreach layer $layers {
    if {[[ord::get_db_tech] findLayer $layer] eq "NULL"} { utl::error FLW 973 "no layer $layer" }
}
puts "Net picture: $::env(NET) on $layers in [format {%.2f %.2f %.2f %.2f} {*}$area] um"

# Highlights are refused in batch mode, so the picture is drawn inside
# gui::show, which runs its script in the offscreen GUI and returns
file delete $::env(IMAGE)
gui::show {
    foreach control {Layers/* Instances/Physical/* Misc/Instances/Pins
                     Misc/Instances/Names {Misc/Scale bar}} {
        gui::set_display_controls $control visible false
    }
    foreach layer $layers { gui::set_display_controls Layers/$layer visible true }
    gui::highlight_net $::env(NET) 0
    save_image -area $area -resolution 0.004 $::env(IMAGE)
} false
if {![file exists $::env(IMAGE)]} { utl::error FLW 974 "no picture written to $::env(IMAGE)" }
