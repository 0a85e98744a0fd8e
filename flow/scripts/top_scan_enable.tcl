# ============================================================================
# top_scan_enable.tcl
# Slew repair of the scan enable tree
# ============================================================================

# The shared stitch builds the scan enable tree from groups of nearby sinks
# of BUFx4 and keeps it as built. At the top the sinks spread over a band of
# 360 um and the partitions' pins lie at their far edges, so its nets ran
# up to 130 ps of slew at SS. The flow holds scan_en by case analysis, and
# repair passes a constant net by, so scan_en is freed for one repair of
# the tree, whose cells may then be sized and its nets buffered. Repair aims
# a fifth under the limits, since the tree is judged on extracted wires and
# repaired on placement estimates.

# The port's net and every buffer behind it, with their nets
proc scan_enable_network {} {
    set cells   {}
    set nets    {}
    set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
            lappend cells [$inst getName]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [list $cells $nets]
}

lassign [scan_enable_network] tree_cells tree_nets
if {[llength $tree_cells] > 0} { unset_dont_touch [get_cells $tree_cells] }
unset_dont_touch [get_nets $tree_nets]

source [file join [file dirname [info script]] repair_alone.tcl]
set scan_en_held [expr {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)}]
if {$scan_en_held} { unset_case_analysis [get_ports scan_en] }
repair_nets_alone $tree_nets
if {$scan_en_held} { set_case_analysis 0 [get_ports scan_en] }

# Every buffer from the port to the sinks, the tree's and those that repair
# added, is kept with its net: setup repair later took out the added ones
# and left a BUFx2 driving 15 enables over 38 um
lassign [scan_enable_network] tree_cells tree_nets
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
puts "Scan enable tree repaired and kept: [llength $tree_cells] cells, [llength $tree_nets] nets"
