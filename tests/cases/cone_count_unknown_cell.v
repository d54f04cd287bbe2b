module napier_tsq (clk_fast, link_rx0, link_tx0);
  input clk_fast;
  input [15:0] link_rx0;
  output [15:0] link_tx0;
  wire _000001_;
  wire _000002_;
  DFFHQNx1_ASAP7_75t_L \u_clocks/step_count_q[0]$_DFFE_PP_  (
    .QN(_000001_),
    .CLK(clk_fast),
    .D(_000002_)
  );
  XNOR2x9_ASAP7_75t_R _000003_ (
    .A(_000001_),
    .B(link_rx0[0]),
    .Y(_000002_)
  );
endmodule
