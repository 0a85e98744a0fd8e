# ============================================================================
# block_abstract.tcl
# Abstract, pin map and netlists of a routed level
# ============================================================================

# Environment: STAGE_DB, PINS_OUT, LVS_OUT, and for a level whose abstract
# is written here LEF_OUT, KEEPOUT_LAYERS (layers that the monitor keep-out
# leaves open) and SUPPLY_LAYER (the layer whose straps stand as the supply
# pins). The partition's abstract comes from its views rule.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# The keep-out is the box that the floorplan obstructs on every keep-out
# layer. A layer is left open in the abstract only where no supply or cell
# shape of the level lies inside the keep-out.
set keepout_layers [expr {[info exists ::env(KEEPOUT_LAYERS)] ? $::env(KEEPOUT_LAYERS) : {}}]
set keepout {}
set open_layers {}
if {[llength $keepout_layers] > 0} {
    set boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        dict lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
    }
    dict for {box layers} $boxes {
        if {[llength [lsort -unique $layers]] == [llength $keepout_layers]} { set keepout $box }
    }
    if {$keepout eq ""} { error "no obstruction on all of $keepout_layers" }
    lassign $keepout kx0 ky0 kx1 ky1

    set used {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire xMax] <= $kx0 || [$wire xMin] >= $kx1 || [$wire yMax] <= $ky0 || [$wire yMin] >= $ky1} continue
                if {[$wire isVia]} {
                    set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
                    lappend used [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
                } else {
                    lappend used [[$wire getTechLayer] getName]
                }
            }
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
        incr cells
    }
    if {$cells > 0} { lappend used M1 }
    foreach layer $keepout_layers {
        if {$layer ni $used} { lappend open_layers $layer }
    }
    puts "keep-out [um $kx0] [um $ky0] [um $kx1] [um $ky1], $cells cells inside, open on $open_layers"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {[info exists ::env(LEF_OUT)]} {
    set draft $::env(LEF_OUT).draft
    write_abstract_lef -bloat_occupied_layers $draft
    set in [open $draft]
    set lef [read $in]
    close $in
    file delete $draft

    # Each open layer is obstructed around the keep-out only
    if {[llength $open_layers] > 0} {
        set strips [list \
            [list 0 0 [um $kx0] $height] \
            [list [um $kx1] 0 $width $height] \
            [list [um $kx0] 0 [um $kx1] [um $ky0]] \
            [list [um $kx0] [um $ky1] [um $kx1] $height]]
        foreach layer $open_layers {
            set rects ""
            foreach strip $strips {
                lassign $strip x0 y0 x1 y1
                if {$x1 > $x0 && $y1 > $y0} { append rects "     RECT  $x0 $y0 $x1 $y1 ;\n" }
            }
            set pattern "    LAYER $layer ;\n     RECT  0 0 [regsub {\.?0+$} [format %.3f $width] {}] [regsub {\.?0+$} [format %.3f $height] {}] ;\n"
            set at [string first $pattern $lef]
            if {$at < 0} { error "no full obstruction of $layer in the abstract" }
            set lef [string replace $lef $at [expr {$at + [string length $pattern] - 1}] "    LAYER $layer ;\n$rects"]
        }
    }

    # The supply pins are the straps of the top layer alone: the abstract
    # writer lists every rail and via of the grid, which the obstructions
    # already cover
    if {[info exists ::env(SUPPLY_LAYER)] && $::env(SUPPLY_LAYER) ne ""} {
        set supply_pins ""
        foreach net [$block getNets] {
            set type [$net getSigType]
            if {$type ni {POWER GROUND}} continue
            set name [$net getName]
            set rects ""
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::env(SUPPLY_LAYER)} continue
                    append rects "        RECT  [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]] ;\n"
                }
            }
            if {$rects eq ""} { error "$name has no strap on $::env(SUPPLY_LAYER)" }
            regsub "\n  PIN $name\n.*?\n  END $name\n" $lef "\n" lef
            append supply_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n"
            append supply_pins "      LAYER $::env(SUPPLY_LAYER) ;\n$rects    END\n  END $name\n"
        }
        set at [string first "  OBS\n" $lef]
        if {$at < 0} { error "no obstructions in the abstract" }
        set lef [string replace $lef $at $at "$supply_pins "]
    }

    set out [open $::env(LEF_OUT) w]
    puts -nonewline $out $lef
    close $out
}

# ----------------------------------------------------------------------------
# Pin map by edge
# ----------------------------------------------------------------------------

# Pins in order along each edge: west to east on the south and north
# edges, south to north on the west and east edges
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list south [$box yMin] north [expr {[$die yMax] - [$box yMax]}] \
                        west [$box xMin] east [expr {[$die xMax] - [$box xMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {south north} ? $x : $y}]
    set layer ""
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] { set layer [[$shape getTechLayer] getName] }
    }
    lappend rows [list $edge $along [$term getName] [string tolower [$term getIoType]] $layer [um $x] [um $y]]
}
set out [open $::env(PINS_OUT) w]
puts $out [format "%-6s %-28s %-7s %-5s %10s %10s" edge pin dir layer x_um y_um]
foreach edge {south west north east} {
    foreach row [lsort -index 1 -integer [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $out [format "%-6s %-28s %-7s %-5s %10s %10s" $edge $name $direction $layer $x $y]
    }
}
if {$keepout ne ""} {
    puts $out "\nmonitor keep-out [um $kx0] [um $ky0] [um $kx1] [um $ky1] um, open in the abstract on $open_layers"
}
close $out

# ----------------------------------------------------------------------------
# Netlist with physical cells and supplies, for LVS
# ----------------------------------------------------------------------------

write_verilog -include_pwr_gnd $::env(LVS_OUT)
puts "pins $::env(PINS_OUT), netlist $::env(LVS_OUT)"
