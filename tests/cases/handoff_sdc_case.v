module handoff_sdc_case (clk_fast, link_rx, link_tx);
  input clk_fast;
  input link_rx;
  output link_tx;
  wire clk_near, clk_far, rx_q, mid_q;
  BUFx2_ASAP7_75t_L u_clk_near (.A(clk_fast), .Y(clk_near));
  BUFx2_ASAP7_75t_L u_clk_far (.A(clk_near), .Y(clk_far));
  DFFHQNx1_ASAP7_75t_L u_rx_q (.CLK(clk_near), .D(link_rx), .QN(rx_q));
  DFFHQNx1_ASAP7_75t_L u_mid_q (.CLK(clk_far), .D(rx_q), .QN(mid_q));
  DFFHQNx1_ASAP7_75t_L u_tx_q (.CLK(clk_far), .D(mid_q), .QN(link_tx));
endmodule
