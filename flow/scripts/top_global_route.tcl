# ============================================================================
# top_global_route.tcl
# Layer adjustments of the top's global route
# ============================================================================

# The platform takes a quarter of every layer's tracks. At the top the
# partitions block M1 to M6 under the band's edge, and the table faces put a
# pin on every second M4 track, so the lower layers keep a larger reserve
# for pin access and the upper layers, which carry the long band-crossing
# nets, a smaller one.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# The clock range binds the clock nets that reach no register or macro clock
# pin: the H to the partitions and the register tree's upper levels take
# M6-M7, and the leaves keep the signal layers. The global route starts a
# session of its own from the saved database, so the ranges are set here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Trunk nets held to the trunk layers in the detailed route too, by the
# layout tool's own hook where the tool has one
if {[info exists ::env(CLOCK_TRUNK_ROUTING_TCL)] && $::env(CLOCK_TRUNK_ROUTING_TCL) ne ""} {
    source $::env(CLOCK_TRUNK_ROUTING_TCL)
}

# Hold repair after the global route held to the ends that miss, as after
# the tree; setup repair keeps every move here
set ::setup_repair_buffers 1
if {[info exists ::env(REPAIR_FOCUS_TCL)] && $::env(REPAIR_FOCUS_TCL) ne ""} {
    source $::env(REPAIR_FOCUS_TCL)
}
