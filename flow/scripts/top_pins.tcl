# ============================================================================
# top_pins.tcl
# Top pin sides by interface
# ============================================================================

# Read at the floorplan and again ahead of pin placement, which runs in a
# session of its own after the first global placement.

source [file join [file dirname [info script]] top_geometry.tcl]

set block    [ord::get_db_block]
set geometry [top_geometry]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set die_x0   [expr {double([$die xMin]) / $dbu}]
set die_x1   [expr {double([$die xMax]) / $dbu}]
set die_y1   [expr {double([$die yMax]) / $dbu}]

proc port_names {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

proc constrain {block patterns edge low high} {
    set names [port_names $block $patterns]
    if {[llength $names] == 0} { return }
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $low $high]
}

# ----------------------------------------------------------------------------
# South: each reader's ADC and scan pins directly below it
# ----------------------------------------------------------------------------

# As on the partition, the ADC beat in the west part and scan in the east
for {set reader 0} {[dict exists $geometry u_reader$reader]} {incr reader} {
    lassign [dict get $geometry u_reader$reader] x0 y0 x1
    set width [expr {$x1 - $x0}]
    constrain $block [list "adc${reader}_*"] bottom [expr {$x0 + 1.0}] [expr {$x0 + 0.45 * $width}]
    set scan {}
    for {set bit [expr {4 * $reader}]} {$bit < 4 * $reader + 4} {incr bit} {
        lappend scan "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
    }
    constrain $block $scan bottom [expr {$x0 + 0.55 * $width}] [expr {$x1 - 1.0}]
}

# ----------------------------------------------------------------------------
# West: the top's own chains and scan enable, below the keep-out
# ----------------------------------------------------------------------------

lassign [dict get $geometry band] bx0 band_y0 bx1 band_y1
lassign [dict get $geometry keepout] kx0 ky0 kx1 ky1
set top_scan {scan_en}
set first_chain $::env(SCAN_FIRST_CHAIN)
for {set bit $first_chain} {$bit < $first_chain + $::env(SCAN_CHAIN_COUNT)} {incr bit} {
    lappend top_scan "scan_in\\\[$bit\\\]" "scan_out\\\[$bit\\\]"
}
constrain $block $top_scan left [expr {$band_y0 + 1.0}] [expr {$ky0 - 1.0}]

# ----------------------------------------------------------------------------
# East: detector interface within the band
# ----------------------------------------------------------------------------

constrain $block {eq_* dec_*} right [expr {$band_y0 + 1.0}] [expr {$band_y1 - 1.0}]

# ----------------------------------------------------------------------------
# North: core clock and reset at the centre, sequencer link east of the
# keep-out, which blocks every signal layer
# ----------------------------------------------------------------------------

set centre [expr {($die_x0 + $die_x1) / 2}]
constrain $block {clk_core rst_core_n} top [expr {$centre - 2.0}] [expr {$centre + 2.0}]
constrain $block {seq_* clk_seq rst_seq_n} top [expr {$kx1 + 2.0}] [expr {$die_x1 - 2.0}]
