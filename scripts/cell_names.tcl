# ============================================================================
# cell_names.tcl
# Cell classes by instance name, and hold buffer ends
# ============================================================================

# ----------------------------------------------------------------------------
# Classes by name
# ----------------------------------------------------------------------------

# First match wins. Synthesized cells keep the names of synthesis: numbered
# gates (_123_) and registers, clock gates and macros under their module
# instance (u_...). Hold buffers are parted later by what they drive.
set name_classes {
    {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW|FILLER)_}        physical
    {^(clkbuf_|clock_leaf_|clk_core_h_|clk_core_register_delay_)} clock_tree
    {^(scan_en_tree_|scan_out_buf_)}                  scan
    {^fanout_tree_[0-9]+$}                            planned_tree
    {^(input|output)[0-9]+$}                          port_buffer
    {^hold[0-9]+$}                                    hold
    {^(load_slew|max_cap|max_length|fanout)[0-9]+$}   slew_cap_repair
    {^(rebuffer|split)[0-9]+$}                        timing_buffer
    {^(remap|gate_clone|clone)[0-9]+$}                setup_restructure
    {^(_[0-9]+_|u_.+)$}                               synthesized
}

proc name_class {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]}                     { return macro }
    if {[regexp {^spare_} [$inst getName]]}    { return spare }
    if {[regexp {^TIE} [$master getName]]}     { return tie }
    foreach {pattern class} $::name_classes {
        if {[regexp $pattern [$inst getName]]} { return $class }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Hold buffer ends
# ----------------------------------------------------------------------------

# Loads reached through other hold buffers, each as a kind and the load's
# terminal. A load on a scan input, on a partition's scan_in pin or at a
# scan_out port makes the path a shift path; any other load a functional
# one.
proc hold_ends {net seen_name} {
    upvar $seen_name seen
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            if {[dict exists $seen [$inst getName]]} { continue }
            dict set seen [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend ends {*}[hold_ends [$out getNet] seen]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI" || [regexp {^scan_in} [[$iterm getMTerm] getName]]} {
            lappend ends [list shift $iterm]
        } else {
            lappend ends [list functional $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends [list [expr {[regexp {^scan_out} [$bterm getName]] ? "shift" : "functional"}] $bterm]
    }
    return $ends
}

# Ends of one hold buffer
proc hold_buffer_ends {inst} {
    set seen {}
    set ends {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend ends {*}[hold_ends [$out getNet] seen]
        }
    }
    return $ends
}
