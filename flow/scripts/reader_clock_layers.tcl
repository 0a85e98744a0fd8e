# ============================================================================
# reader_clock_layers.tcl
# Clock trunk on M5-M6 ahead of global routing
# ============================================================================

# The clock range binds only clock nets that reach no clock pin of a
# register or macro: the trunk takes M5-M6, with about half the resistance of
# M2 and M3, and the leaves keep the signal layers. Set again here because the
# global route starts a session of its own from the saved database.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Trunk nets held to the trunk layers in the detailed route too, by the
# layout tool's own hook where the tool has one
if {[info exists ::env(CLOCK_TRUNK_ROUTING_TCL)] && $::env(CLOCK_TRUNK_ROUTING_TCL) ne ""} {
    source $::env(CLOCK_TRUNK_ROUTING_TCL)
}
