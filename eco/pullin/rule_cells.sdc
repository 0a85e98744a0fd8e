# ============================================================================
# rule_cells.sdc
# Synthesis constraints of the pull-in length ECO's cells
# ============================================================================

# Times in ps, at the SS corner of synthesis
set core_period 1111

create_clock -name clk_core -period $core_period [get_ports clk_core]

# Register outputs arrive with their clock-to-output delay and the tree's
# latency
set register_ports [get_ports {reset_n state_n* load_pending_n settle_step_n* armed_count_n* round_valid_n
                             load_address_n* zone_n* mark_a_n mark_b_n}]
set_input_delay 250 -clock clk_core $register_ports

# The acquisition-length data come through the sequencer's own logic, and
# the gates ahead of the flops must stay short
set_input_delay  700 -clock clk_core [get_ports acq_length_d*]
set_output_delay 150 -clock clk_core [get_ports acq_length_d_pulled*]
set_output_delay 200 -clock clk_core [get_ports pull_in]
