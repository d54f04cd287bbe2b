# stand-alone constraints of the case with the link_rx setup budget at 440 ps, where the project's constraints give 420 ps
###############################################################################
# Created by write_sdc
###############################################################################
current_design handoff_sdc_case
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_fast -period 833.3000 [get_ports {clk_fast}]
set_propagated_clock [get_clocks {clk_fast}]
set_input_delay 0.0000 -clock [get_clocks {clk_fast}] -min -add_delay -reference_pin [get_pins {u_mid_q/CLK}] [get_ports {link_rx}]
set_input_delay 440.0000 -clock [get_clocks {clk_fast}] -max -add_delay -reference_pin [get_pins {u_mid_q/CLK}] [get_ports {link_rx}]
set_output_delay 0.0000 -clock [get_clocks {clk_fast}] -min -add_delay -reference_pin [get_pins {u_mid_q/CLK}] [get_ports {link_tx}]
set_output_delay 420.0000 -clock [get_clocks {clk_fast}] -max -add_delay -reference_pin [get_pins {u_mid_q/CLK}] [get_ports {link_tx}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 4.0000 [get_ports {link_tx}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_fast}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {link_rx}]
###############################################################################
# Design Rules
###############################################################################
