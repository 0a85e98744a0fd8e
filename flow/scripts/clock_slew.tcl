# ============================================================================
# clock_slew.tcl
# Clock drivers sized up to the clock transition limit
# ============================================================================

# Timing repair leaves clock nets alone, so a clock net whose loads see more
# than the grade's clock transition gets the next stronger buffer of the same
# threshold voltage, round by round, until its loads meet the limit or the
# strongest buffer is reached. Used after the tree is built and again on the
# routed database. Returns the number of drivers sized up.
proc clock_sta_pin {iterm} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    return [get_pins -quiet $name/[[$iterm getMTerm] getName]]
}

proc size_clock_drivers {limit_ps estimate} {
    set block [ord::get_db_block]
    set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set resized 0

    for {set round 1} {$round <= 6} {incr round} {
        set changes {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} { continue }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            set output_pin [clock_sta_pin $output]
            if {$output_pin eq "" || ![sta::is_clock $output_pin]} { continue }

            set worst [get_property $output_pin slew_max]
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set load [clock_sta_pin $iterm]
                if {$load eq ""} { continue }
                set worst [expr {max($worst, [get_property $load slew_max])}]
            }
            if {$worst <= $limit_ps} { continue }

            set step [lsearch -exact $ladder $size]
            if {$step < 0 || $step == [llength $ladder] - 1} {
                puts [format "Clock driver %s (%s) at %.1f ps has no stronger size" [$inst getName] $master $worst]
                continue
            }
            lappend changes $inst [lindex $ladder [expr {$step + 1}]]_$flavour $worst
        }
        if {[llength $changes] == 0} { break }

        foreach {inst stronger worst} $changes {
            set name [string map {[ \\[ ] \\]} [$inst getName]]
            set held [$inst isDoNotTouch]
            if {$held} { $inst setDoNotTouch 0 }
            puts [format "Clock driver %s at %.1f ps: %s -> %s" $name $worst [[$inst getMaster] getName] $stronger]
            replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
            if {$held} { $inst setDoNotTouch 1 }
            incr resized
        }
        {*}$estimate
    }
    return $resized
}

# Worst slew at a clock pin of the design, and its pin
proc worst_clock_slew {} {
    set worst 0.0
    set where none
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} { continue }
            set pin [clock_sta_pin $iterm]
            if {$pin eq "" || ![sta::is_clock $pin]} { continue }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}
