# ============================================================================
# eco_map.tcl
# Start-database nets of the acquisition-rule ECO
# ============================================================================

# Names of the change's gates and nets, and the scope of its registers
set eco_prefix          eco_acquisition_
set eco_register_scope  u_sequencer
set eco_clock_ports     {clk_core}
set eco_filler_patterns {FILLER* DECAP*}

# Sequencer registers read by the rule, by their inverted outputs
set eco_register_outputs {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend eco_register_outputs "state_n\[$bit\]" [list "u_sequencer.state\[$bit\]\$_SDFFE_PP0P_" QN]
}
lappend eco_register_outputs load_pending_n [list "u_sequencer.load_pending\$_SDFFE_PP0P_" QN]
for {set bit 0} {$bit < 4} {incr bit} {
    lappend eco_register_outputs "settle_step_n\[$bit\]" [list "u_sequencer.settle_step\[$bit\]\$_SDFF_PP0_" QN]
}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend eco_register_outputs "armed_count_n\[$bit\]" [list "u_sequencer.armed_count\[$bit\]\$_SDFFE_PP0P_" QN]
}
lappend eco_register_outputs round_valid_n [list "u_summer.round_valid\$_SDFF_PP0_" QN]

# The sector's acquisition length: each flop's data input passes through the
# rule, which takes the net that drove it
set eco_register_inputs {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend eco_register_inputs "acq_length_d_forced\[$bit\]" \
        [list "acq_length_d\[$bit\]" "u_sequencer.sector_acq_length\[$bit\]\$_SDFFE_PP0P_" D]
}

# The core reset from its synchronizer (reset_n is the inverse of the flop's
# QN), and the scan enable, each from the nearest net of its buffer tree
set eco_tree_inputs [list reset_n [list "u_resets.u_core_reset.second_stage\$_DFF_P_" QN 1]]
set eco_scan_enable [list scan_en "" 0]

# The new flops enter the chain just ahead of this flop
set eco_chain_after "u_sequencer.state\[1\]\$_SDFFE_PP0P_"
set eco_leaf_loads 3
set eco_tree_loads 3
