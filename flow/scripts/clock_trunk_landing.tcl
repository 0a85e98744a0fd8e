# ============================================================================
# clock_trunk_landing.tcl
# Trunk landings held beside their pins
# ============================================================================

# Sourced on the routed database, ahead of the timing ECO. Where a trunk
# net's wire passes over one of its pins, the router costs the last step to
# the pin the same on the trunk layer and on a layer below it that the via
# stack crosses anyway, so it often drops early and makes that step a jog
# below the trunk. Each trunk net with such a jog past the landing
# allowance is routed again with the jog's stretch blocked; the blocks go
# once the nets are routed.
#
# A trunk net can also step below its layers away from every pin. Under a
# power strap pair of a trunk layer there is no free track of that layer,
# so a trunk run that changes tracks of the crossing trunk layer there can
# only step on the layer below (the top's M7 pairs, 1.18 um wide, leave a
# run on M6 only M5 for the step). Such a step, a stretch on the layer
# below the trunk between two vias up to the lowest trunk layer, is blocked
# where it lies, across the whole width of the straps over it, so that the
# router steps outside them on the trunk layer.
#
# Environment: MIN_CLK_ROUTING_LAYER (lowest trunk layer), DESIGN_NAME.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set trunk_low [[[ord::get_db_tech] findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]

# Landing allowances in um, beside a cell or port and beside a partition pin
#                      cell   partition pin
set landing_allowances {
    reader            {  0.047  0.000 }
    bourgeon_eq       {  0.059  0.179 }
    bourgeon_eq_dual  {  0.059  0.179 }
}
lassign [dict get $landing_allowances $::env(DESIGN_NAME)] cell_allowance pin_allowance
set ::cell_margin [expr {int(round($cell_allowance * $dbu))}]
set ::pin_margin  [expr {int(round($pin_allowance * $dbu))}]
set ::trunk_low   $trunk_low

# ----------------------------------------------------------------------------
# Trunk nets and their low stretches
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk_nets.tcl]

proc landing_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set box [$iterm getBBox]
            set margin $::pin_margin
        } else {
            set box [$inst getBBox]
            set margin $::cell_margin
        }
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [expr {[$box xMin] - $::cell_margin}] [expr {[$box yMin] - $::cell_margin}] \
                                    [expr {[$box xMax] + $::cell_margin}] [expr {[$box yMax] + $::cell_margin}]]
            }
        }
    }
    return $boxes
}

# Stretches of wire below the trunk layers outside every widened outline,
# each {layer x0 y0 x1 y1 box}: box is the outline that the stretch leaves,
# or empty where it touches none
proc low_stretches {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes [landing_boxes $net]
    set stretches {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} { continue }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] >= $::trunk_low} { continue }
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
            set low  [expr {$along_x ? $x0 : $y0}]
            set high [expr {$along_x ? $x1 : $y1}]

            # Covered spans along the stretch, each with its box
            set spans {}
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$along_x && $y0 >= $by0 && $y1 <= $by1} { lappend spans [list $bx0 $bx1 $box] }
                if {!$along_x && $x0 >= $bx0 && $x1 <= $bx1} { lappend spans [list $by0 $by1 $box] }
            }
            set reach $low
            set last  {}
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span from to box
                if {$from > $reach} {
                    set end [expr {min($from, $high)}]
                    set side [expr {$last ne "" ? $last : $box}]
                    lappend stretches [landing_stretch $layer $along_x $reach $end $x0 $y0 $x1 $y1 $side]
                }
                if {$to > $reach} { set reach $to; set last $box }
                if {$reach >= $high} { break }
            }
            if {$reach < $high} {
                lappend stretches [landing_stretch $layer $along_x $reach $high $x0 $y0 $x1 $y1 $last]
            }
        }
    }
    return $stretches
}
proc low_trunk_nets {} {
    set low_nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![clock_trunk_net $net]} { continue }
        set stretches [low_stretches $net]
        if {[llength $stretches] > 0} { dict set low_nets [$net getName] $stretches }
    }
    return $low_nets
}
proc landing_stretch {layer along_x from to x0 y0 x1 y1 box} {
    if {$along_x} { return [list $layer $from $y0 $to $y1 $box] }
    return [list $layer $x0 $from $x1 $to $box]
}

# ----------------------------------------------------------------------------
# Routes again with the stretches blocked
# ----------------------------------------------------------------------------

# Signal pins of the cells by row, so that a block on the lowest layers
# keeps off the pins of other cells
proc index_pins {} {
    set ::row_pins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set row [[$inst getBBox] yMin]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
            set box [$iterm getBBox]
            dict lappend ::row_pins $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::pin_gap    [expr {int(round(0.036 * $dbu))}]
proc pins_clear {x0 y0 x1 y1} {
    set gap $::pin_gap
    dict for {row pins} $::row_pins {
        if {$row > $y1 + $gap || $row + $::row_height < $y0 - $gap} { continue }
        foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$px0 < $x1 + $gap && $px1 > $x0 - $gap && $py0 < $y1 + $gap && $py1 > $y0 - $gap} { return 0 }
        }
    }
    return 1
}

# Strap spans of the trunk layers: vertical straps close spans of x and
# horizontal ones spans of y, each {low high from to} in database units,
# from-to along the strap
set ::strap_spans [dict create VERTICAL {} HORIZONTAL {}]
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] < $trunk_low} { continue }
            set direction [$layer getDirection]
            if {$direction eq "VERTICAL"} {
                dict lappend ::strap_spans VERTICAL [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            } elseif {$direction eq "HORIZONTAL"} {
                dict lappend ::strap_spans HORIZONTAL [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
}
set ::strap_margin [expr {int(round(0.1 * $dbu))}]

# Block of a step away from the pins: the stretch along its length, and
# across it every strap of a trunk layer in the stretch's direction that
# lies over it or within the margin of a strap already taken, and the
# margin beyond
proc step_block {layer x0 y0 x1 y1} {
    set direction [$layer getDirection]
    set vertical [expr {$direction eq "VERTICAL"}]
    set low  [expr {$vertical ? $x0 : $y0}]
    set high [expr {$vertical ? $x1 : $y1}]
    set from [expr {$vertical ? $y0 : $x0}]
    set to   [expr {$vertical ? $y1 : $x1}]
    set grown 1
    while {$grown} {
        set grown 0
        foreach span [dict get $::strap_spans $direction] {
            lassign $span slow shigh sfrom sto
            if {$sfrom > $to || $sto < $from} { continue }
            if {$shigh < $low - $::strap_margin || $slow > $high + $::strap_margin} { continue }
            if {$slow < $low}   { set low $slow; set grown 1 }
            if {$shigh > $high} { set high $shigh; set grown 1 }
        }
    }
    set low  [expr {$low - $::strap_margin}]
    set high [expr {$high + $::strap_margin}]
    if {$vertical} { return [list $low $y0 $high $y1] }
    return [list $x0 $low $x1 $high]
}

# A step: a stretch on the layer just below the trunk that two of the
# net's vias up to the lowest trunk layer reach, apart along the stretch
proc trunk_step {net layer x0 y0 x1 y1} {
    if {[$layer getRoutingLevel] != $::trunk_low - 1} { return 0 }
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set ends {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} { continue }
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $layer} { continue }
            if {[[$via getTopLayer] getRoutingLevel] != $::trunk_low} { continue }
            if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} { continue }
            lappend ends [expr {$along_x ? [$shape xMin] + [$shape xMax] : [$shape yMin] + [$shape yMax]}]
        }
    }
    if {[llength $ends] < 2} { return 0 }
    set ends [lsort -integer $ends]
    set size [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]
    return [expr {([lindex $ends end] - [lindex $ends 0]) / 2 > $size}]
}

# The outline beside which a landing lies, and the band that holds it
# there: the outline that the stretch leaves, or the nearest one where the
# stretch touches none; the band runs from the outline's edge along the
# stretch, across the whole height or width of the cell
proc landing_band {name stretch} {
    lassign $stretch layer x0 y0 x1 y1 box
    if {$box eq ""} {
        set box [nearest_box [landing_boxes [[ord::get_db_block] findNet $name]] $x0 $y0 $x1 $y1]
    }
    if {$box eq ""} { return [list "" ""] }
    lassign $box bx0 by0 bx1 by1
    if {$x1 <= $bx0 || $x0 >= $bx1} {
        set band [list [expr {$x1 <= $bx0 ? $x0 : $bx1}] $by0 [expr {$x1 <= $bx0 ? $bx0 : $x1}] $by1]
    } else {
        set band [list $bx0 [expr {$y1 <= $by0 ? $y0 : $by1}] $bx1 [expr {$y1 <= $by0 ? $by0 : $y1}]]
    }
    return [list $box $band]
}

# The outline nearest a stretch that touches none
proc nearest_box {boxes x0 y0 x1 y1} {
    set best {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
        set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best $box
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Each pass blocks what the last one left, so that a jog moved to the next
# track is blocked in turn. A block runs from the outline across the whole
# height or width of the cell; on the layers where other cells' pins lie
# under it, it covers the stretch alone. Six passes: the top of run 023
# closed at the fourth, and a later top left one clock gate's net (0.92 um
# to its first buffer) low after it.
set blocks {}
set step_blocks 0
set first_count 0
set ::row_pins {}
set last_pass 6
for {set pass 1} {$pass <= $last_pass} {incr pass} {
    set low_nets [low_trunk_nets]
    if {$pass == 1} { set first_count [dict size $low_nets] }
    puts "Clock trunk landings, pass $pass: [dict size $low_nets] trunk nets with wire below their layers"
    if {[dict size $low_nets] == 0} { break }
    if {$pass == $last_pass} { break }
    if {$pass == 1} { index_pins }

    global_route -start_incremental
    dict for {name stretches} $low_nets {
        foreach stretch $stretches {
            lassign $stretch layer x0 y0 x1 y1
            if {$x1 - $x0 < 2 && $y1 - $y0 < 2} { continue }

            if {[trunk_step [$block findNet $name] $layer $x0 $y0 $x1 $y1]} {
                lassign [step_block $layer $x0 $y0 $x1 $y1] x0 y0 x1 y1
                incr step_blocks
                puts [format "  %s: step on %s away from the pins, blocked over %.3f %.3f %.3f %.3f um" $name \
                          [$layer getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                          [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            } else {
                lassign [landing_band $name $stretch] box band
                if {$box eq ""} { set band [list 0 0 0 0] }
                lassign $band nx0 ny0 nx1 ny1
                if {$nx1 > $nx0 && $ny1 > $ny0 && ([$layer getRoutingLevel] == $::trunk_low - 1 || [pins_clear {*}$band])} {
                    lassign $band x0 y0 x1 y1
                }
            }
            lappend blocks [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        }
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental

    set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_3_landing_drc.rpt] -verbose 1]
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Tracks cleared over the pins still left
# ----------------------------------------------------------------------------

# Where other nets' wires take every track of the trunk's lowest layer and
# of the layer below it over a pin, no block brings the landing into the
# outline. Those wires, except the nets that have a pin in the outline, are
# routed again round it first. The trunk net is then routed with the two
# layers below the trunk blocked in a ring round the outline, so that it
# lands in the tracks that they left.
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
proc pin_in {net boxes} {
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getBBox]
        set cell [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        foreach box $boxes {
            if {[boxes_overlap $cell $box]} { return 1 }
        }
    }
    return 0
}
proc route_again {names route_args} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
proc nets_over {boxes levels skip} {
    set found {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getName] in $skip} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] ni $levels} { continue }
                set area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                foreach box $boxes {
                    if {[boxes_overlap $area $box]} {
                        set hit 1
                        break
                    }
                }
                if {$hit} { break }
            }
        }
        if {$hit && ![pin_in $net $boxes]} { lappend found [$net getName] }
    }
    return $found
}

set cleared 0
if {[dict size $low_nets] > 0} {
    # Landings only: a step away from the pins has no outline to clear
    set clear_boxes {}
    dict for {name stretches} $low_nets {
        foreach stretch $stretches {
            if {[trunk_step [$block findNet $name] {*}[lrange $stretch 0 4]]} { continue }
            set box [lindex [landing_band $name $stretch] 0]
            if {$box ne "" && $box ni $clear_boxes} { lappend clear_boxes $box }
        }
    }
    set levels [list [expr {$trunk_low - 1}] $trunk_low]
    set crossing [nets_over $clear_boxes $levels [dict keys $low_nets]]
    set cleared [llength $crossing]
    puts "Clock trunk landings: [llength $crossing] nets routed again round [llength $clear_boxes] pin outlines"

    set clearing {}
    foreach box $clear_boxes {
        foreach level $levels {
            lappend clearing [odb::dbObstruction_create $block [[ord::get_db_tech] findRoutingLayer $level] {*}$box]
        }
    }
    route_again [concat $crossing [dict keys $low_nets]] $route_args
    foreach obstruction $clearing {
        odb::dbObstruction_destroy $obstruction
    }

    set ring [expr {int(round(0.4 * $dbu))}]
    set rings {}
    dict for {name stretches} $low_nets {
        set own [landing_boxes [$block findNet $name]]
        foreach box $clear_boxes {
            if {$box ni $own} { continue }
            lassign $box bx0 by0 bx1 by1
            foreach side [list [list [expr {$bx0 - $ring}] [expr {$by0 - $ring}] $bx0 [expr {$by1 + $ring}]] \
                               [list $bx1 [expr {$by0 - $ring}] [expr {$bx1 + $ring}] [expr {$by1 + $ring}]] \
                               [list $bx0 [expr {$by0 - $ring}] $bx1 $by0] \
                               [list $bx0 $by1 $bx1 [expr {$by1 + $ring}]]] {
                set apart 1
                foreach other $own {
                    if {$other ne $box && [boxes_overlap $other $side]} { set apart 0 }
                }
                if {!$apart} { continue }
                foreach level [list [expr {$trunk_low - 1}] [expr {$trunk_low - 2}]] {
                    lappend rings [odb::dbObstruction_create $block [[ord::get_db_tech] findRoutingLayer $level] {*}$side]
                }
            }
        }
    }
    route_again [dict keys $low_nets] $route_args
    foreach obstruction $rings {
        odb::dbObstruction_destroy $obstruction
    }

    set low_nets [low_trunk_nets]
}

foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
}
if {![design_is_routed]} {
    error "Clock trunk landings: nets left unrouted"
}
puts "Clock trunk landings: $first_count trunk nets below their layers before, [dict size $low_nets] after, [llength $blocks] blocks ($step_blocks over steps away from the pins), $cleared nets routed round pins"
