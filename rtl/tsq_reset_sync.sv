module tsq_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_early,
  output logic reset_out
);

  logic [2:0] stage_q;

  // assertion and release both pass all three stages, so the clock must run
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], ~reset_n_in};
  end

  assign reset_early = stage_q[1];
  assign reset_out = stage_q[2];

endmodule
