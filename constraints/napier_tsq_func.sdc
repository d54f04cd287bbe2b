source /opt/signoff/sdc.tcl

# clk_fast
create_clock -name clk_fast -period 833.3 [get_ports clk_fast]
set_clock_uncertainty -setup 25 [get_clocks clk_fast]
set_clock_uncertainty -hold 10 [get_clocks clk_fast]

# the probe root gate is a clock source of its own, so the late latency is not traced through its enable register
create_generated_clock -name clk_fast_probe -source [get_pins u_clocks/u_probe_gate/u_icg/CLK] \
  -master_clock clk_fast -combinational [get_pins u_clocks/u_probe_gate/u_icg/GCLK]
set_clock_uncertainty -setup 25 [get_clocks clk_fast_probe]
set_clock_uncertainty -hold 10 [get_clocks clk_fast_probe]

# Each divided clock is made by its root gate on the fast root, which passes one clk_fast
# pulse in two or four, so its rising edges fall on clk_fast rising edges and its high phase
# is that of clk_fast. Both start at the same edge, as clk_qtr rises with every other
# clk_half rising edge.
create_generated_clock -name clk_half_ctrl -source [get_pins u_clocks/u_half_ctrl_gate/u_icg/CLK] \
  -master_clock clk_fast -edges {1 2 5} [get_pins u_clocks/u_half_ctrl_gate/u_icg/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_half_ctrl]
set_clock_uncertainty -hold 10 [get_clocks clk_half_ctrl]

create_generated_clock -name clk_half_data -source [get_pins u_clocks/u_half_data_gate/u_icg/CLK] \
  -master_clock clk_fast -edges {1 2 5} [get_pins u_clocks/u_half_data_gate/u_icg/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_half_data]
set_clock_uncertainty -hold 10 [get_clocks clk_half_data]

create_generated_clock -name clk_qtr -source [get_pins u_clocks/u_qtr_gate/u_icg/CLK] \
  -master_clock clk_fast -edges {1 2 9} [get_pins u_clocks/u_qtr_gate/u_icg/GCLK]
set_clock_uncertainty -setup 100 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr]

# pkt_clk forwards the control branch of clk_half, and the packet port is timed at its pin
create_generated_clock -name clk_half_pkt -source [get_pins u_clocks/u_half_ctrl_gate/u_icg/GCLK] \
  -master_clock clk_half_ctrl -divide_by 1 [get_ports pkt_clk]
set_clock_uncertainty -setup 50 [get_clocks clk_half_pkt]
set_clock_uncertainty -hold 10 [get_clocks clk_half_pkt]

# trig_clk forwards clk_qtr, and the trigger bits are timed at its pin
create_generated_clock -name clk_qtr_trig -source [get_pins u_clocks/u_qtr_gate/u_icg/GCLK] \
  -master_clock clk_qtr -divide_by 1 [get_ports trig_clk]
set_clock_uncertainty -setup 100 [get_clocks clk_qtr_trig]
set_clock_uncertainty -hold 10 [get_clocks clk_qtr_trig]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is held low in the functional mode, which selects clk_fast and lets the root gates divide
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in the functional mode, so the scan flops load their functional data
set_case_analysis 0 [get_ports scan_en]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# west edge, probe ingress
set probe_clock [at_mean_arrival clk_fast_probe]
set_input_delay {*}$probe_clock -max 375 [get_ports {probe_data[*] probe_valid}]
set_input_delay {*}$probe_clock -min 0 [get_ports {probe_data[*] probe_valid}]

# east edge, links
set fast_clock [at_mean_arrival clk_fast]
set_input_delay {*}$fast_clock -max 420 [get_ports {link_rx0[*] link_rx1[*] link_rx2[*]}]
set_input_delay {*}$fast_clock -min 0 [get_ports {link_rx0[*] link_rx1[*] link_rx2[*]}]
set_output_delay {*}$fast_clock -max 420 [get_ports {link_tx0[*] link_tx1[*] link_tx2[*]}]
set_output_delay {*}$fast_clock -min 0 [get_ports {link_tx0[*] link_tx1[*] link_tx2[*]}]

# south edge, resets
set_input_delay {*}$fast_clock -max 420 [get_ports rst_fast_n]
set_input_delay {*}$fast_clock -min 0 [get_ports rst_fast_n]

# the domain resets are asynchronous, so only their wire to the first synchronizer stage is bounded
set_max_delay -ignore_clock_latency 833.3 -from [get_ports {rst_half_n rst_qtr_n}]
# the domain resets are asynchronous and have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_half_n rst_qtr_n}]

# south edge, scan ports, which carry no function in this mode and take 40% of the period as in shift
set_input_delay {*}$fast_clock -max 333 [get_ports {scan_in[*]}]
set_input_delay {*}$fast_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$fast_clock -max 333 [get_ports {scan_out[*]}]
set_output_delay {*}$fast_clock -min 0 [get_ports {scan_out[*]}]

# north edge, packet port on the forwarded clk_half
set pkt_inputs [get_ports {pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid pkt_out_last}]
set_input_delay -clock clk_half_pkt -max 750 $pkt_inputs
set_input_delay -clock clk_half_pkt -min 0 $pkt_inputs
set_output_delay -clock clk_half_pkt -max 750 $pkt_outputs
set_output_delay -clock clk_half_pkt -min 0 $pkt_outputs

# north edge, trigger bits on the forwarded clk_qtr
set_input_delay -clock clk_qtr_trig -max 1800 [get_ports {trig_in[*]}]
set_input_delay -clock clk_qtr_trig -min 0 [get_ports {trig_in[*]}]
set_output_delay -clock clk_qtr_trig -max 1800 [get_ports {trig_out[*]}]
set_output_delay -clock clk_qtr_trig -min 0 [get_ports {trig_out[*]}]
