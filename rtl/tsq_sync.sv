module tsq_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[0], data_in};
  end

  assign data_out = stage_q[1];

endmodule
