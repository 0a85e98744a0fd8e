# ============================================================================
# grade_pins.tcl
# Pins of a speed grade at the places of the 900 MHz grade's layout
# ============================================================================

# The 1 GHz grade's pre-pin-placement hook, in place of the level's own
# pins script (flow/*/config.mk, section Speed grade). It reads that script
# first, so that its edge constraints stand as in the 900 MHz grade, then
# places every signal pin where the 900 MHz grade's pin placement put it
# (GRADE_PIN_PLACEMENT, the place_pin commands that the stock flow writes
# beside its pin-placement database). The pins so placed are fixed, and the
# pin placer that follows has none left to place, so both grades have the
# same pins and either drops into the same floorplan.
#
# Environment: GRADE_PIN_SCRIPT (the level's pins script),
# GRADE_PIN_PLACEMENT.

foreach name {GRADE_PIN_SCRIPT GRADE_PIN_PLACEMENT} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "grade pins: $name names no readable file"
    }
}
source $::env(GRADE_PIN_SCRIPT)

set placed 0
set channel [open $::env(GRADE_PIN_PLACEMENT)]
while {[gets $channel line] >= 0} {
    if {![string match "place_pin *" $line]} { continue }
    eval $line
    incr placed
}
close $channel

# Every signal port must have been placed from the file
set block [ord::get_db_block]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    incr ports
}
if {$placed != $ports} {
    error "grade pins: $placed pins placed from $::env(GRADE_PIN_PLACEMENT), $ports signal ports"
}
puts "Grade pins: $placed pins placed as in $::env(GRADE_PIN_PLACEMENT)"
