source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# root gates pass scan_clk with their test enable held at 1, which would stop a rising edge at their outputs
create_generated_clock -name scan_clk_probe -source [get_pins u_clocks/u_probe_gate/u_icg/CLK] \
  -master_clock scan_clk -combinational [get_pins u_clocks/u_probe_gate/u_icg/GCLK]
# root gates pass scan_clk with their test enable held at 1, which would stop a rising edge at their outputs
create_generated_clock -name scan_clk_half_ctrl -source [get_pins u_clocks/u_half_ctrl_gate/u_icg/CLK] \
  -master_clock scan_clk -combinational [get_pins u_clocks/u_half_ctrl_gate/u_icg/GCLK]
# root gates pass scan_clk with their test enable held at 1, which would stop a rising edge at their outputs
create_generated_clock -name scan_clk_half_data -source [get_pins u_clocks/u_half_data_gate/u_icg/CLK] \
  -master_clock scan_clk -combinational [get_pins u_clocks/u_half_data_gate/u_icg/GCLK]
# root gates pass scan_clk with their test enable held at 1, which would stop a rising edge at their outputs
create_generated_clock -name scan_clk_qtr -source [get_pins u_clocks/u_qtr_gate/u_icg/CLK] \
  -master_clock scan_clk -combinational [get_pins u_clocks/u_qtr_gate/u_icg/GCLK]
set_clock_uncertainty -setup 300 [get_clocks {scan_clk_probe scan_clk_half_ctrl scan_clk_half_data scan_clk_qtr}]
set_clock_uncertainty -hold 10 [get_clocks {scan_clk_probe scan_clk_half_ctrl scan_clk_half_data scan_clk_qtr}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode is held high in the shift mode, which selects scan_clk and holds every root gate open
set_case_analysis 1 [get_ports test_mode]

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

# every timed port at 40% of the shift period
set shift_clock [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_en scan_in[*] rst_fast_n rst_half_n rst_qtr_n probe_data[*] probe_valid
  link_rx0[*] link_rx1[*] link_rx2[*] pkt_in_data[*] pkt_in_valid pkt_in_last pkt_out_ready trig_in[*]}]
set_input_delay {*}$shift_clock -max 4000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 4000 [all_outputs]
set_output_delay {*}$shift_clock -min 0 [all_outputs]
