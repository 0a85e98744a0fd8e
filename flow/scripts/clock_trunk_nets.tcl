# ============================================================================
# clock_trunk_nets.tcl
# Clock nets that belong to the trunk
# ============================================================================

# A trunk net is a clock net from a port, or one that drives a buffer, an
# inverter or a partition
proc clock_trunk_net {net} {
    if {[$net getSigType] ne "CLOCK"} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && ![regexp {^fake} [$master getName]]} { return 1 }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { return 1 }
    }
    return 0
}
