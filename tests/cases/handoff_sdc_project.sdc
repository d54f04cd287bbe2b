source /opt/signoff/sdc.tcl

# clk_fast
create_clock -name clk_fast -period 833.3 [get_ports clk_fast]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# links
set fast_clock [at_mean_arrival clk_fast]
set_input_delay {*}$fast_clock -max 420 [get_ports link_rx]
set_input_delay {*}$fast_clock -min 0 [get_ports link_rx]
set_output_delay {*}$fast_clock -max 420 [get_ports link_tx]
set_output_delay {*}$fast_clock -min 0 [get_ports link_tx]
