# ============================================================================
# post_cts.tcl
# Own clock leaves, constraints read again, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Leaves of their own
# ----------------------------------------------------------------------------

# Each macro clock pin hangs on a leaf buffer of its own: two 25 fF macro
# clock pins on one leaf with flops give about 91 ps of slew at SS against
# the 50 ps clock limit. A clock gate's pin on a net of the tree's buffers
# moves as well, so that every trunk net reaches buffers alone and routes
# on the trunk layers. The pin goes to a copy of the cell that drove it,
# on that cell's input net, so its latency stays that of its neighbours.
set block [ord::get_db_block]

proc clock_sink_kind {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return macro }
    set name [[$inst getMaster] getName]
    if {[regexp {^ICG} $name]} { return gate }
    if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} { return register }
    return cell
}

proc clock_cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# A macro pin gets a leaf alone; the clock gates of one net share one, since
# a leaf for each gate put up to a dozen buffer inputs on the parent net and
# took its far end to 89 ps at SS, against the 50 ps clock limit
set moves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend kinds [clock_sink_kind $iterm] $iterm }
    }
    set loads [expr {[llength $kinds] / 2}]
    set gates {}
    foreach {kind iterm} $kinds {
        if {$kind eq "macro" && $loads > 1} {
            lappend moves [list $iterm]
        }
        if {$kind eq "gate" && "cell" in $kinds} {
            lappend gates $iterm
        }
    }
    if {[llength $gates] > 0} { lappend moves $gates }
}

source [file join [file dirname [info script]] clock_slew.tcl]

set moved 0
set leaves 0
foreach group $moves {
    set driver [[[lindex $group 0] getNet] getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    set master      [$driver_inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { continue }
    set parent_net  [[clock_cell_input $driver_inst] getNet]

    set name   "clock_leaf_$leaves"
    set buffer [insert_buffer -buffer_cell [$master getName] \
                    -load_pins [lmap iterm $group { clock_sta_pin $iterm }] \
                    -buffer_name $name -net_name $name]
    set leaf   [$block findInst [get_full_name $buffer]]
    set input  [clock_cell_input $leaf]
    $input disconnect
    $input connect $parent_net

    # Beside the cell that it copies, so that the parent net stays as short
    # as before: placed at the macro, the partition's copy stretched the root
    # net to 51 ps at SS even behind the strongest buffer
    $leaf setLocation {*}[$driver_inst getLocation]
    set_dont_touch $buffer
    incr moved [llength $group]
    incr leaves
}
puts "Macro and clock gate pins moved to leaves of their own: $moved pins on $leaves leaves"

# ----------------------------------------------------------------------------
# Scan order by leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_leaf_order.tcl]

# ----------------------------------------------------------------------------
# Trunk cells clear of the straps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_strap_clearance.tcl]

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC can find only
# once the tree exists. The flow's own repair after the tree is skipped for
# that reason and runs here instead.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# The tree builder sizes its buffers for its own slew target, and the moved
# leaves add load after it: drivers are sized up to the grade's clock limit
set sized [size_clock_drivers $::env(CLOCK_TRANSITION_LIMIT) {estimate_parasitics -placement}]
lassign [worst_clock_slew] clock_slew clock_pin
puts [format "Clock drivers sized up: %d, worst clock slew %.1f ps at %s" $sized $clock_slew $clock_pin]

repair_timing_helper
detailed_placement

check_placement -verbose
