# ============================================================================
# repair_alone.tcl
# Slew repair of chosen nets, every other net held
# ============================================================================

# The placed trees (scan enable, fanout) are judged on extracted wires and
# repaired on placement estimates, so their repair aims a fifth under the
# limits. Over the whole top those margins put 3,887 buffers on nets that
# met their limits, so every other signal net is held while the trees'
# nets are repaired.
proc repair_nets_alone {names} {
    set chosen [dict create]
    foreach name $names { dict set chosen $name 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $chosen [$net getName]] || [$net isDoNotTouch]
            || [$net getSigType] in {POWER GROUND}} { continue }
        $net setDoNotTouch 1
        lappend held $net
    }
    estimate_parasitics -placement
    repair_design -slew_margin 20 -cap_margin 20
    foreach net $held { $net setDoNotTouch 0 }
}
