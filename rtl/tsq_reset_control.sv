module tsq_reset_control (
  input  logic clk_half_ctrl_clock,
  input  logic clk_qtr_clock,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  input  logic half_hold,
  input  logic qtr_hold,
  input  logic qtr_stopped_reset,

  output logic half_reset,
  output logic half_port_reset,
  output logic qtr_reset,
  output logic qtr_port_reset,
  output logic qtr_reset_for_half,
  output logic half_gate_hold,
  output logic qtr_gate_hold
);

  // clk_half from its pin
  logic half_pin_early;
  logic half_pin_reset;

  tsq_reset_sync u_half_sync (
    .clk(clk_half_ctrl_clock),
    .reset_n_in(rst_half_n),
    .reset_early(half_pin_early),
    .reset_out(half_pin_reset)
  );

  // The clk_qtr pin is synchronized on the clk_half control branch, which never stops,
  // so that a reset in idle can open the clk_qtr gate.
  logic qtr_pin_early;
  logic qtr_pin_reset;

  tsq_reset_sync u_qtr_sync (
    .clk(clk_half_ctrl_clock),
    .reset_n_in(rst_qtr_n),
    .reset_early(qtr_pin_early),
    .reset_out(qtr_pin_reset)
  );

  // clk_half from rst_fast_n
  logic [1:0] half_hold_q;

  always_ff @(posedge clk_half_ctrl_clock) begin
    half_hold_q <= {half_hold_q[0], half_hold};
  end

  assign half_reset = half_pin_reset | half_hold_q[1];
  assign half_port_reset = half_pin_early | half_pin_reset | half_hold_q[0] | half_hold_q[1];
  assign half_gate_hold = half_reset;

  // clk_qtr
  logic [1:0] qtr_stage_q;

  // After a release the stages are loaded twice, as the divided clocks may not have run
  // since power-up: first with 1, then at edge 8 with the early stage of the pin
  // synchronizer, the first stage that is known by then.
  always_ff @(posedge clk_qtr_clock) begin
    if (qtr_hold) begin
      qtr_stage_q <= {2{half_hold | qtr_pin_early}};
    end else begin
      qtr_stage_q <= {qtr_stage_q[0], qtr_pin_reset};
    end
  end

  // the hold clears trig_out at edge 4, ahead of the first trig_clk edge
  assign qtr_reset = qtr_stage_q[1] | qtr_stopped_reset;
  assign qtr_port_reset = qtr_hold | qtr_stage_q[0] | qtr_stage_q[1] | qtr_stopped_reset;
  assign qtr_gate_hold = qtr_pin_reset | qtr_stage_q[0] | qtr_stage_q[1];

  // clk_qtr reset as seen in clk_half, from the synchronized pin to the clk_qtr release
  logic qtr_reset_for_half_q;

  always_ff @(posedge clk_half_ctrl_clock) begin
    qtr_reset_for_half_q <= qtr_hold | qtr_pin_early | qtr_pin_reset | qtr_stage_q[1];
  end

  assign qtr_reset_for_half = qtr_reset_for_half_q;

endmodule
