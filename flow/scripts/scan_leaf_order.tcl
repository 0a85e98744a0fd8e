# ============================================================================
# scan_leaf_order.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# Runs after the tree is built and before hold repair. A shift path between
# two flops on different leaves sees their skew and took a hold buffer on
# most such hops, while hops within one leaf took none. Each chain keeps its
# flops, its ends and its domain; its flops are regrouped so that a leaf's
# flops follow each other, leaves in the order in which the chain first
# reached them and flops within a leaf in their order by location. A run
# of synchronizer flops moves as one unit, so each first stage still feeds
# only its own second stage.

source [file join [file dirname [info script]] scan_common.tcl]

set block       [ord::get_db_block]
set first_chain $::env(SCAN_FIRST_CHAIN)
set chain_count $::env(SCAN_CHAIN_COUNT)
set sync_glob   $::env(SCAN_SYNC_PATTERN)

# Cells that placement's repair put on a net; they keep its polarity
proc leaf_order_is_repair {inst} {
    return [regexp {^(rebuffer|split|load_slew|max_cap|max_length|fanout|input|output)[0-9]+$} [$inst getName]]
}

proc leaf_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Scan inputs on a net and behind the repair cells that it drives
proc leaf_order_scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
            lappend loads $iterm
        } elseif {[leaf_order_is_repair $inst]} {
            set output [lindex [scan_io_iterms $inst] 1]
            if {[$output getNet] ne "NULL"} {
                lappend loads {*}[leaf_order_scan_loads [$output getNet]]
            }
        }
    }
    return $loads
}

# Net behind an input port, past its port and repair buffers
proc leaf_order_port_net {block port} {
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1 || ![scan_is_buffer [[[[lindex $loads 0] getInst] getMaster] getName]]} { break }
        set net [[lindex [scan_io_iterms [[lindex $loads 0] getInst]] 1] getNet]
    }
    return $net
}

proc leaf_order_is_sync {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------

set hops_before 0
set hops_after  0
set chains {}
for {set chain $first_chain} {$chain < $first_chain + $chain_count} {incr chain} {
    set net   [leaf_order_port_net $block "scan_in\[$chain\]"]
    set flops {}
    while {1} {
        set loads [leaf_order_scan_loads $net]
        if {[llength $loads] == 0} { break }
        if {[llength $loads] > 1} {
            utl::error FLW 921 "chain $chain: [llength $loads] scan inputs after [$net getName]"
        }
        set flop [[lindex $loads 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 100000} { utl::error FLW 922 "chain $chain does not end" }
    }
    if {[llength $flops] == 0} { utl::error FLW 923 "chain $chain has no flops" }

    # The cell that takes the last flop toward scan_out
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    set out_net  [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver   [leaf_order_driver $out_net]
    set out_cell ""
    while {$driver ne ""} {
        set inst  [$driver getInst]
        set input [lindex [scan_io_iterms $inst] 0]
        if {$input eq "" || ![scan_is_buffer [[$inst getMaster] getName]]} { break }
        if {[$input getNet] eq $last_net} { set out_cell $input; break }
        set driver [leaf_order_driver [$input getNet]]
    }
    if {$out_cell eq ""} { utl::error FLW 924 "chain $chain: no buffer from the last flop to scan_out" }

    dict set chains $chain [list $flops $out_cell]
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

proc leaf_of {flop} {
    return [[[$flop findITerm CLK] getNet] getName]
}

proc leaf_changes {flops} {
    set changes 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        if {[leaf_of [lindex $flops $i]] ne [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr changes }
    }
    return $changes
}

dict for {chain entry} $chains {
    lassign $entry flops out_cell
    incr hops_before [leaf_changes $flops]

    # Units: a run of synchronizer flops, or one flop, under its first leaf
    set units {}
    set unit  {}
    foreach flop $flops {
        if {[llength $unit] > 0 && !([leaf_order_is_sync [$flop getName] $sync_glob] \
                && [leaf_order_is_sync [[lindex $unit end] getName] $sync_glob])} {
            lappend units $unit
            set unit {}
        }
        lappend unit $flop
    }
    lappend units $unit

    set leaves  {}
    set members {}
    foreach unit $units {
        set leaf [leaf_of [lindex $unit 0]]
        if {![dict exists $members $leaf]} { lappend leaves $leaf }
        dict lappend members $leaf {*}$unit
    }
    set ordered {}
    foreach leaf $leaves { lappend ordered {*}[dict get $members $leaf] }
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 925 "chain $chain: [llength $ordered] flops after reordering, [llength $flops] before"
    }
    incr hops_after [leaf_changes $ordered]

    # Stitch: the port's net to the first flop, each output to the next
    # flop's scan input, the last output to the buffer toward scan_out
    set source [leaf_order_port_net $block "scan_in\[$chain\]"]
    foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set source [[$flop findITerm QN] getNet]
    }
    $out_cell disconnect
    $out_cell connect $source
    puts [format "Scan chain %2d: %5d flops, %4d leaf changes, %4d before" \
              $chain [llength $ordered] [leaf_changes $ordered] [leaf_changes $flops]]
}
puts "Scan hops between leaves: $hops_after, $hops_before before reordering"

# ----------------------------------------------------------------------------
# Repair cells left without loads
# ----------------------------------------------------------------------------

# A repair buffer that served only a moved scan input drives nothing now
set removed 1
set total_removed 0
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![leaf_order_is_repair $inst]} { continue }
        set output [lindex [scan_io_iterms $inst] 1]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { continue }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
    incr total_removed $removed
}
puts "Repair cells removed after reordering: $total_removed"
