# ============================================================================
# clock_trunk_routing.tcl
# Trunk nets held to their layers in both routers
# ============================================================================

# Sourced by the global-route hooks through CLOCK_TRUNK_ROUTING_TCL. The
# clock range binds the global route, but where a trunk net's pins lie
# within a cell or two of the global-route grid its guides hold every
# layer, and the detailed router laid such nets (a clock gate to its
# subtree's root buffer, a root buffer to leaf buffers a few rows away) on
# M2 and M3. set_net_routing holds each trunk net to the trunk layers in
# both routers; the way into a pin may still leave them. The setting is
# kept in the database, so the detailed route reads it from the global
# route's.

set block [ord::get_db_block]
set trunk_layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A trunk net is a clock net from a port, or one that drives a buffer, an
# inverter or a partition
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set trunk 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set trunk 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && ![regexp {^fake} [$master getName]]} { set trunk 1 }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { set trunk 1 }
    }
    if {$trunk} { lappend trunks [$net getName] }
}

set_net_routing -layers $trunk_layers [get_nets $trunks]
puts "Clock trunk nets held to $trunk_layers: [llength $trunks]"
