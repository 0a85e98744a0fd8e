# ============================================================================
# repair_focus.tcl
# Timing repair held to what the failing ends need
# ============================================================================

# Sourced by the top's clock-tree and global-route hooks through
# REPAIR_FOCUS_TCL, which set ::setup_repair_buffers first.
#
# laypnr's repair_timing pads hold at ends that already meet the margin: at
# the top's global route it put 914 hold buffers where 3 ends missed the
# 5 ps margin, by less than 2 ps. -hold_missed_only pads only the ends
# below the margin, which stays.
#
# Before detailed routing its setup repair also rebuffers paths that met.
# After the tree, sizing alone took the top's 24 failing ends from -99.6 ps
# to +51.8 ps; the buffering pass that followed took out 742 buffers, put
# in 1,571 and left +24.0 ps. With ::setup_repair_buffers 0 the repair
# after the tree sizes, swaps pins and thresholds, and adds no buffers
# (-sequence; -skip_buffering alone still put in 1,697); the repair after
# the global route keeps every move. Limiting setup repair to the failing
# paths (-few_cells) left 20 ends at -74.6 ps and was not kept.

if {[info commands stock_repair_timing] eq ""} {
    rename repair_timing stock_repair_timing

    proc repair_timing {args} {
        if {"-recover_power" in $args} {
            return [stock_repair_timing {*}$args]
        }
        set focus {}
        set setup [expr {"-hold" ni $args || "-setup" in $args}]
        set hold  [expr {"-setup" ni $args || "-hold" in $args}]
        if {$setup && [info exists ::setup_repair_buffers] && !$::setup_repair_buffers} {
            lappend focus -sequence size,swap,vt_swap
        }
        if {$hold} { lappend focus -hold_missed_only }
        puts "Repair focus: $focus"
        return [stock_repair_timing {*}$args {*}$focus]
    }
}
