# ============================================================================
# cell_classes.tcl
# Cells of one layout database by class
# ============================================================================

# Environment: CLASS_DB (database), CLASS_STAGE (column name), CLASS_OUT
# (file for the counts), CLASS_TOP (contributors listed for each class, 0
# for none). Every instance must fall into exactly one class by its name or
# master; one that none takes stops the script with an error.

read_db $::env(CLASS_DB)
set block [ord::get_db_block]
set stage $::env(CLASS_STAGE)
set top_count [expr {[info exists ::env(CLASS_TOP)] ? $::env(CLASS_TOP) : 0}]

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
    if {[regexp {^TIE} [$master getName]]}     { return tie }
    foreach {pattern class} $::name_classes {
        if {[regexp $pattern [$inst getName]]} { return $class }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Hold buffers by what they drive
# ----------------------------------------------------------------------------

# Loads reached through other hold buffers. A load on a scan input, on a
# partition's scan_in pin or at a scan_out port makes the path a shift
# path; any other load a functional one.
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
            lappend ends shift
        } else {
            lappend ends functional
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends [expr {[regexp {^scan_out} [$bterm getName]] ? "shift" : "functional"}]
    }
    return $ends
}

proc hold_class {inst} {
    set seen {}
    set ends {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend ends {*}[hold_ends [$out getNet] seen]
        }
    }
    set kinds [lsort -unique $ends]
    if {$kinds eq "shift"}      { return hold_shift }
    if {$kinds eq "functional"} { return hold_functional }
    if {[llength $kinds] == 2}  { return hold_mixed }
    utl::error FLW 931 "hold buffer [$inst getName] drives nothing"
}

# ----------------------------------------------------------------------------
# Contributors
# ----------------------------------------------------------------------------

# The net that an added cell buffers: up through cells of the same class to
# the first driver of another class, named with that driver's master
proc first_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc root_net {inst class} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [first_input_net $inst]
        if {$net eq ""} { return [list "(no input)" "(no input)"] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list [$net getName] port] }
        set inst [$driver getInst]
        if {[name_class $inst] ne $class} {
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} master
            regsub {x[0-9a-z]+$} $master {} family
            return [list "[$net getName] ($master)" $family/[[$driver getMTerm] getName]]
        }
    }
    return [list "(chain over 64 cells)" "(chain over 64 cells)"]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set counts {}
set unknown {}
set nets_of  {}
set kinds_of {}
foreach inst [$block getInsts] {
    set class [name_class $inst]
    if {$class eq ""} {
        lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
        continue
    }
    if {$class eq "hold"} { set class [hold_class $inst] }
    dict incr counts $class
    if {$top_count > 0 && $class ni {physical macro synthesized tie}} {
        lassign [root_net $inst [name_class $inst]] net kind
        dict incr nets_of  [list $class $net]
        dict incr kinds_of [list $class $kind]
    }
}
if {[llength $unknown] > 0} {
    foreach entry [lrange $unknown 0 9] { puts "Unknown class: $entry" }
    utl::error FLW 930 "[llength $unknown] cells of no known class in $::env(CLASS_DB)"
}

# Placed cells: all but taps, end caps, fill and macros
set placed 0
dict for {class count} $counts {
    if {$class ni {physical macro}} { incr placed $count }
}
dict set counts placed $placed

set channel [open $::env(CLASS_OUT) w]
foreach class [lsort [dict keys $counts]] {
    puts $channel "$stage\t$class\t[dict get $counts $class]"
}
close $channel
puts [format "%-10s placed cells %d" $stage $placed]

# Largest contributors of each added class, by net and by driver pin
proc print_top {stage what table count} {
    set entries {}
    dict for {key number} $table { lappend entries [list {*}$key $number] }
    set entries [lsort -integer -decreasing -index 2 $entries]
    foreach class [lsort -unique [lmap entry $entries { lindex $entry 0 }]] {
        set shown 0
        foreach entry $entries {
            lassign $entry entry_class name number
            if {$entry_class ne $class || $shown >= $count} { continue }
            puts [format "%-10s %-18s %-6s %6d  %s" $stage $class $what $number $name]
            incr shown
        }
    }
}
if {$top_count > 0} {
    print_top $stage driver $kinds_of $top_count
    print_top $stage net    $nets_of $top_count
}
