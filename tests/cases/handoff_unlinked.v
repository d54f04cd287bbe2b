module handoff_case (clk_fast, trig_in, trig_out);
  input clk_fast;
  input trig_in;
  output trig_out;

  wire trig_q;

  DFFHQNx1_ASAP7_75t_L u_trig_reg (.CLK(clk_fast), .D(trig_in), .QN(trig_q));
  TRIGBUFx1_ASAP7_75t_L u_trig_out (.A(trig_q), .Y(trig_out));
endmodule
