module tsq_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic stage;

  // about 75 ps at the slow corner, the divider register's clock-to-output
  HB3xp67_ASAP7_75t_L u_delay_0 (
    .A(clk_in),
    .Y(stage)
  );

  HB1xp67_ASAP7_75t_L u_delay_1 (
    .A(stage),
    .Y(clk_out)
  );

endmodule
