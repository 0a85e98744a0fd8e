# ============================================================================
# clock_strap_clearance.tcl
# Clock trunk cells moved clear of the power straps and of each other
# ============================================================================

# Sourced in the clock-tree step once every tree buffer stands, ahead of the
# repair. Each cell pin on a trunk net is kept clear of the power straps on
# the trunk layers and on the layer below them. Where a strap pair covers
# the global-route cell of a pin, the global router finds no track on that
# trunk layer there and lays the run one or two layers lower (the M7 pairs
# at the top, 1.18 um wide, cover a whole column of 0.57 um cells); where a
# strap lies over the pin, the via stack is pushed sideways into a jog below
# the trunk layers.
#
# Pins of different trunk nets are also kept a global-route cell apart.
# Where several share one, such as a few clock gates of one bus with their
# root buffers, their via stacks and trunk runs take every track of the
# lowest trunk layer there, and the later nets land beside their pins below
# the trunk layers.
#
# Environment: MIN_CLK_ROUTING_LAYER (lowest trunk layer); the highest is the
# design's top routing layer.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set trunk_low   [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set trunk_high  [$block getMaxRoutingLayer]

# Global-route cell of the router's grid from the die origin, the free width
# of a trunk layer that a cell needs (four tracks of M7, two wires at the
# tree's double spacing), and the clearance of a via stack from a strap
set ::grid_cell  [expr {int(round(0.57 * $dbu))}]
set ::free_need  [expr {int(round(0.25 * $dbu))}]
set ::via_margin [expr {int(round(0.10 * $dbu))}]
set ::trunk_spacing $::grid_cell

# ----------------------------------------------------------------------------
# Strap spans
# ----------------------------------------------------------------------------

# Vertical straps close spans of x, horizontal ones spans of y: each span is
# {low high from to level} in database units, from-to along the strap
set ::x_spans {}
set ::y_spans {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            set layer [$box getTechLayer]
            set level [$layer getRoutingLevel]
            if {$level < $trunk_low - 1 || $level > $trunk_high} { continue }
            set width  [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {[$layer getDirection] eq "VERTICAL" && $height > 10 * $width} {
                lappend ::x_spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $level]
            } elseif {[$layer getDirection] eq "HORIZONTAL" && $width > 10 * $height} {
                lappend ::y_spans [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $level]
            }
        }
    }
}
set ::trunk_low  $trunk_low

# Free width of the trunk layers in the pin's global-route cell, and no
# strap of the trunk layers or the one below within a via margin of the pin
proc spans_clear {spans position along} {
    set cell_low  [expr {($position / $::grid_cell) * $::grid_cell}]
    set cell_high [expr {$cell_low + $::grid_cell}]
    set covered [dict create]
    foreach span $spans {
        lassign $span low high from to level
        if {$along < $from || $along > $to} { continue }
        if {$position > $low - $::via_margin && $position < $high + $::via_margin} { return 0 }
        if {$level < $::trunk_low} { continue }
        set overlap [expr {min($high, $cell_high) - max($low, $cell_low)}]
        if {$overlap > 0} { dict incr covered $level $overlap }
    }
    foreach level [dict keys $covered] {
        if {$::grid_cell - [dict get $covered $level] < $::free_need} { return 0 }
    }
    return 1
}
proc under_strap {x y} {
    return [expr {![spans_clear $::x_near $x $y] || ![spans_clear $::y_near $y $x]}]
}

# Spans within a window round a cell, so that each try reads only those
proc near_spans {x y} {
    set reach [expr {int(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set ::x_near {}
    foreach span $::x_spans {
        lassign $span low high from to
        if {$high > $x - $reach && $low < $x + $reach && $to > $y - $reach && $from < $y + $reach} {
            lappend ::x_near $span
        }
    }
    set ::y_near {}
    foreach span $::y_spans {
        lassign $span low high from to
        if {$high > $y - $reach && $low < $y + $reach && $to > $x - $reach && $from < $x + $reach} {
            lappend ::y_near $span
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_trunk_nets.tcl]

# Pins of each cell on trunk nets, and the net of each
set ::trunk_cells [dict create]
set ::pin_nets    [dict create]
foreach net [$block getNets] {
    if {![clock_trunk_net $net]} { continue }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { continue }
        dict lappend ::trunk_cells [$inst getName] [[$iterm getMTerm] getName]
        dict lappend ::pin_nets [$inst getName] [$net getName]
    }
}

# Trunk pins by cell, {x y net} each, and the cells by square of the
# spacing, so that a spot is read against its neighbours only
proc bucket_of {x y} {
    return "[expr {$x / $::trunk_spacing}],[expr {$y / $::trunk_spacing}]"
}
proc place_pins {name offsets x y} {
    set pins {}
    foreach offset $offsets net [dict get $::pin_nets $name] {
        lassign $offset dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        lappend pins [list $px $py $net]
        dict lappend ::pin_buckets [bucket_of $px $py] $name
    }
    dict set ::pin_places $name $pins
}
proc index_trunk_pins {} {
    set ::pin_places  [dict create]
    set ::pin_buckets [dict create]
    dict for {name pins} $::trunk_cells {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        place_pins $name [pin_offsets $inst $pins 0] $x $y
    }
}

# A pin of another trunk net closer than the spacing in both directions
proc crowded {name offsets x y} {
    foreach offset $offsets net [dict get $::pin_nets $name] {
        lassign $offset dx dy
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        set column [expr {$px / $::trunk_spacing}]
        set row    [expr {$py / $::trunk_spacing}]
        foreach key [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            foreach row_key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                if {![dict exists $::pin_buckets "$key,$row_key"]} { continue }
                foreach other [lsort -unique [dict get $::pin_buckets "$key,$row_key"]] {
                    if {$other eq $name} { continue }
                    foreach pin [dict get $::pin_places $other] {
                        lassign $pin ox oy other_net
                        if {$other_net eq $net} { continue }
                        if {abs($ox - $px) < $::trunk_spacing && abs($oy - $py) < $::trunk_spacing} { return 1 }
                    }
                }
            }
        }
    }
    return 0
}

# Pin centres from the cell's origin as it stands; a move by an odd number
# of rows flips the cell, since the rows alternate
proc pin_offsets {inst pins flip} {
    lassign [$inst getLocation] x0 y0
    set height [[$inst getMaster] getHeight]
    set offsets {}
    foreach pin $pins {
        set box [[$inst findITerm $pin] getBBox]
        set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
        lappend offsets [list [expr {([$box xMin] + [$box xMax]) / 2 - $x0}] \
                              [expr {$flip ? $height - $dy : $dy}]]
    }
    return $offsets
}

proc cell_clear {name offsets x y} {
    foreach offset $offsets {
        lassign $offset dx dy
        if {[under_strap [expr {$x + $dx}] [expr {$y + $dy}]]} { return 0 }
    }
    return [expr {![crowded $name $offsets $x $y]}]
}

proc cells_to_move {} {
    index_trunk_pins
    set names {}
    dict for {name pins} $::trunk_cells {
        set inst [[ord::get_db_block] findInst $name]
        lassign [$inst getLocation] x y
        near_spans $x $y
        if {![cell_clear $name [pin_offsets $inst $pins 0] $x $y]} { lappend names $name }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Each cell under a strap or beside another trunk net's pin goes to the
# nearest clear spot within four rows and 3 um, on the site grid, where no
# other cell stands, else to the nearest clear spot; the legalizer then
# settles it and its neighbours. Of two crowded cells only the first moves.
# Cells that the legalizer puts back get a second and a third try.
set row   [lindex [$block getRows] 0]
set site_w [[$row getSite] getWidth]
set row_h  [[$row getSite] getHeight]
set reach  [expr {int(3.0 * $dbu / $site_w)}]
set core   [$block getCoreArea]

# Rows and the cells of each row by their spans, to find free spots; a row
# stops short of each macro's halo, and a spot off its row goes back where
# it came from
set ::row_spans [dict create]
foreach row_item [$block getRows] {
    set box [$row_item getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc index_rows {} {
    set ::row_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
}
proc near_cells {x y reach rows row_h} {
    set ::near_rows [dict create]
    for {set row -$rows} {$row <= $rows} {incr row} {
        set key [expr {$y + $row * $row_h}]
        dict set ::near_rows $key {}
        if {![dict exists $::row_cells $key]} { continue }
        foreach span [dict get $::row_cells $key] {
            lassign $span low high
            if {$high > $x - $reach && $low < $x + $reach} { dict lappend ::near_rows $key $span }
        }
    }
}
proc spot_free {name x y width} {
    set on_row 0
    if {[dict exists $::row_spans $y]} {
        foreach span [dict get $::row_spans $y] {
            lassign $span low high
            if {$x >= $low && $x + $width <= $high} { set on_row 1 }
        }
    }
    if {!$on_row} { return 0 }
    foreach span [dict get $::near_rows $y] {
        lassign $span low high other
        if {$other ne $name && $low < $x + $width && $high > $x} { return 0 }
    }
    return 1
}

set before [llength [cells_to_move]]
for {set round 1} {$round <= 3} {incr round} {
    set names [cells_to_move]
    index_rows
    set moved 0
    foreach name $names {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set pins [dict get $::trunk_cells $name]
        set offsets [list [pin_offsets $inst $pins 0] [pin_offsets $inst $pins 1]]
        near_spans $x $y
        if {[cell_clear $name [lindex $offsets 0] $x $y]} { continue }
        near_cells $x $y [expr {($reach + 10) * $site_w + $width}] 4 $row_h
        set best {}
        set best_cost 0
        for {set rows -4} {$rows <= 4} {incr rows} {
            set ny [expr {$y + $rows * $row_h}]
            if {$ny < [$core yMin] || $ny + [[$inst getMaster] getHeight] > [$core yMax]} { continue }
            for {set sites -$reach} {$sites <= $reach} {incr sites} {
                set nx [expr {$x + $sites * $site_w}]
                if {$nx < [$core xMin] || $nx + $width > [$core xMax]} { continue }

                # A free spot ranks ahead of any taken one
                set cost [expr {abs($sites * $site_w) + abs($rows * $row_h)}]
                if {$best ne "" && $cost >= $best_cost} { continue }
                if {![cell_clear $name [lindex $offsets [expr {$rows % 2 != 0}]] $nx $ny]} { continue }
                if {![spot_free $name $nx $ny $width]} { set cost [expr {$cost + 1000 * $dbu}] }
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $nx $ny]
                    set best_cost $cost
                }
            }
        }
        if {$best eq ""} { continue }
        $inst setLocation {*}$best
        dict lappend ::row_cells [lindex $best 1] [list [lindex $best 0] [expr {[lindex $best 0] + $width}] $name]
        lassign $best nx ny
        place_pins $name [lindex $offsets [expr {(($ny - $y) / $row_h) % 2 != 0}]] $nx $ny
        incr moved
    }
    detailed_placement
    if {$moved == 0} { break }
}
set after [cells_to_move]
puts "Clock trunk cells under power straps or beside another trunk net: $before before, [llength $after] after, of [dict size $::trunk_cells]"
