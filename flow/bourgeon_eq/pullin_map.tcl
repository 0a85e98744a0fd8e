# ============================================================================
# pullin_map.tcl
# Start-database nets of the pull-in length ECO
# ============================================================================

# Names of the change's gates and nets, and the scope of its registers
set pullin_prefix          eco_pullin_
set pullin_register_scope  u_sequencer.u_acquisition_rule
set pullin_clock_ports     {clk_core}
set pullin_filler_patterns {FILLER* DECAP*}

# Registers read by the change, by their inverted outputs
set pullin_register_outputs {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend pullin_register_outputs "state_n\[$bit\]" [list "u_sequencer.state\[$bit\]\$_SDFFE_PP0P_" QN]
}
lappend pullin_register_outputs load_pending_n [list "u_sequencer.load_pending\$_SDFFE_PP0P_" QN]
for {set bit 0} {$bit < 4} {incr bit} {
    lappend pullin_register_outputs "settle_step_n\[$bit\]" [list "u_sequencer.settle_step\[$bit\]\$_SDFF_PP0_" QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend pullin_register_outputs "armed_count_n\[$bit\]" [list "u_sequencer.armed_count\[$bit\]\$_SDFFE_PP0P_" QN]
}
lappend pullin_register_outputs round_valid_n [list "u_summer.round_valid\$_SDFF_PP0_" QN]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend pullin_register_outputs "load_address_n\[$bit\]" [list "u_sequencer.load_address\[$bit\]\$_SDFFE_PP0P_" QN]
    lappend pullin_register_outputs "zone_n\[$bit\]" [list "u_sequencer.zone\[$bit\]\$_SDFFE_PP0P_" QN]
}
lappend pullin_register_outputs mark_a_n [list "u_table.mark_a\$_SDFF_PP0_" QN]
lappend pullin_register_outputs mark_b_n [list "u_table.mark_b\$_SDFF_PP0_" QN]

# The rule's registers sit in the sequencer. Release 1.3's keep their
# places and take the change's data nets, and its rule gates, left without
# a load, are swept.
set pullin_register_parent u_sequencer

# The sector's acquisition length. Release 1.3's OR ahead of each flop's
# data input gives its A net to the change. Bits below the kept bit take
# the change's outputs, the kept bit's OR takes pull_in on its B pin, and
# the bits above it return to their A nets.
set pullin_length_flop      "u_sequencer.sector_acq_length\[%d\]\$_SDFFE_PP0P_"
set pullin_length_bits      16
set pullin_length_kept_bit  11

# The core reset from its synchronizer (reset_n is the inverse of the flop's
# QN), and the scan enable, each from the nearest net of its buffer tree
set pullin_tree_inputs [list reset_n [list "u_resets.u_core_reset.second_stage\$_DFF_P_" QN 1]]
set pullin_scan_enable [list scan_en "" 0]
set pullin_tree_loads  3

# The new flop enters the chain just ahead of this flop
set pullin_chain_after "u_sequencer.state\[1\]\$_SDFFE_PP0P_"

# Clock leaves. A rule flop on a leaf whose worst clock pin at SS exceeds
# the limit (release 1.2's worst clock pin) moves to another leaf, as does
# each new flop. A leaf has room for such flops if its worst clock pin is at
# least pullin_leaf_room below the limit; in release 1.3 three flops beside
# a leaf's sinks cost it 5 to 6 ps.
set pullin_clock_pin_limit 47.3
set pullin_leaf_room       6.0
set pullin_leaf_loads      3
