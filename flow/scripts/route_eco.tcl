# ============================================================================
# route_eco.tcl
# Timing ECO on the routed database
# ============================================================================

# Sourced ahead of filler placement, on the routed database. Once the trunk
# landings are mended, it repairs only what the extracted layout misses at
# zero margin; otherwise it writes its report and leaves the database as it
# stands.

set eco_report [file join $::env(REPORTS_DIR) 5_3_eco.rpt]
set eco_spef   [file join $::env(RESULTS_DIR) 5_2_route.eco.spef]

# ----------------------------------------------------------------------------
# Clock trunk landings
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk_landing.tcl]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
file delete $::env(DESIGN_NAME).totCap

# The file is read once a corner: read once for all, the fast corner's hold
# came out a few picoseconds off the sign-off figure
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}

# ----------------------------------------------------------------------------
# Misses at zero margin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_slew.tcl]
set clock_limit $::env(CLOCK_TRANSITION_LIMIT)

proc eco_misses {} {
    set setup  [sta::worst_slack_cmd max]
    set hold   [sta::worst_slack_cmd min]
    set slew   [sta::max_slew_violation_count]
    set cap    [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    lassign [worst_clock_slew] clock_slew clock_pin
    return [list $setup $hold $slew $cap $fanout $clock_slew $clock_pin]
}

proc eco_write {channel label misses} {
    lassign $misses setup hold slew cap fanout clock_slew clock_pin
    puts $channel [format "%-8s setup %8.1f ps  hold %8.1f ps  slew %d  capacitance %d  fanout %d  clock slew %.1f ps at %s" \
                       $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap $fanout $clock_slew $clock_pin]
}

set before [eco_misses]
lassign $before setup hold slew cap fanout clock_slew
set report [open $eco_report w]
eco_write $report before $before
close $report

if {$setup >= 0 && $hold >= 0 && $slew == 0 && $cap == 0 && $fanout == 0 && $clock_slew <= $clock_limit} {
    set report [open $eco_report a]
    puts $report "ECO: nothing to fix"
    close $report
    puts "ECO: nothing to fix"
    return
}

sta::redirect_file_append_begin $eco_report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -slack_max 0 -group_path_count 20 -format end
report_checks -path_delay min -slack_max 0 -group_path_count 20 -format end
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins of each net with their places, to find the nets that the repair
# changed or moved
proc eco_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

set block [ord::get_db_block]
set pins_before [eco_net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Only the kinds of miss that the layout shows are repaired: hold repair
# pads endpoints that meet hold narrowly, which adds cells where nothing fails
global_route -start_incremental
if {$clock_slew > $clock_limit} {
    size_clock_drivers $clock_limit list
}
lassign [eco_misses] setup hold slew cap fanout
if {$slew > 0 || $cap > 0 || $fanout > 0} {
    repair_design_helper
}
if {$setup < 0} {
    repair_timing_helper -setup
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing_helper -hold
}

# Unchanged cells are held in place: only new and resized cells move
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that both routers
# take them anew
set pins_after [eco_net_pins $block]
set rerouted 0
dict for {name entry} $pins_after {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $entry} { continue }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
set report [open $eco_report a]
puts $report "Nets routed again: $rerouted"
close $report

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_3_eco_drc.rpt] -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

# A repaired clock driver routes its trunk net again, which may land below
# the trunk layers as before the first mending (the 1 GHz grade's top, run
# 034: a leaf driver sized for the clock transition limit left 0.19 um on
# M2 to M5). The landings are mended once more; with none low this changes
# nothing.
source [file join [file dirname [info script]] clock_trunk_landing.tcl]

# ----------------------------------------------------------------------------
# Misses after repair
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}
set after [eco_misses]
set report [open $eco_report a]
eco_write $report after $after
close $report
