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

source [file join [file dirname [info script]] cell_names.tcl]

# ----------------------------------------------------------------------------
# Hold buffers by what they drive
# ----------------------------------------------------------------------------

proc hold_class {inst} {
    set kinds [lsort -unique [lmap end [hold_buffer_ends $inst] { lindex $end 0 }]]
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
