# ============================================================================
# top_pdn.tcl
# Top power grid up to the M8-M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Rails and the band's straps, as in the partition
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M7 across the whole core, over the partitions' M6 pins. Each partition
# draws its whole current through the vias onto its M6 pins: at a 10.8 um
# pitch of M7 and 20 um of M8 and M9 the partitions' supply dropped 2.3%
# from the bumps, against 1.2% in the band, so the straps over them are
# twice as dense.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.40 -offset 1.000

# Mesh for the bumps on M9; each rail's bumps stand on every fourth M9
# strap. At a 10 um pitch of both layers the lowered partition (the same
# current in 9% less area) dropped VSS 1.74% at reader 2 against the limit
# of 1.7% (run 021), and M8 and M9 made 8.5 of its 12.2 mV: with their
# resistance taken out the drop read 3.7 mV; with M8's halved, 9.8 mV, and
# with M9's halved, 11.1 mV. M8 carries no signal and no bump, so its
# straps are twice as dense; the pair's spacing of 0.9 um is what a 5 um
# pitch leaves, while M9 keeps the strap places that the bumps land on.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.900 -pitch 5.00 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.00 -offset 2.000

# The stock via arrays break the cut spacing above M6: V6 needs a pitch of
# 0.078 and V8 one of 0.114
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions and macros
# ----------------------------------------------------------------------------

set partition_masters {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    if {[$master getName] eq "reader"} {
        if {"reader" ni $partition_masters} { lappend partition_masters reader }
    } elseif {[$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}

# The partitions' pins are their M6 straps, reached from the M7 straps above
if {[llength $partition_masters] > 0} {
    define_pdn_grid -name partitions -macro -cells $partition_masters -voltage_domains CORE \
        -halo {0.0 0.0 0.0 0.0}
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# The table macros' supplies are M4 stripes, reached from the M5 straps
if {[llength $macro_masters] > 0} {
    set halo_x $::env(MACRO_ROWS_HALO_X)
    set halo_y $::env(MACRO_ROWS_HALO_Y)
    define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_connect -grid macros -layers {M4 M5}
}
