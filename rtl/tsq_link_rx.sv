module tsq_link_rx (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  fast_phase,

  input  logic [15:0] link_rx,
  input  logic [1:0]  group_latency,
  input  logic        link_enable,
  input  logic        link_training,
  input  logic        fixed_frame,
  input  logic [7:0]  expected_step,

  output logic [63:0] rx_frame,
  output logic [2:0]  link_status
);

  localparam logic [63:0] FIXED_FRAME = 64'h3C87_E12D_5A1E_B4C3;
  localparam logic [55:0] NUMBERED_FRAME = 56'h3C78_E12D_5A1E_B4;

  // input register and beat registers
  // Each beat register loads once per step, in its own phase, so that only the input
  // register runs at every clk_fast edge.
  logic [15:0]      rx_q;
  logic [3:0][15:0] beat_q;

  always_ff @(posedge clk) begin
    rx_q <= link_rx;
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat
    logic beat_clock;

    tsq_clock_gate u_beat_gate (
      .clk(clk),
      .enable(fast_phase == 2'(b)),
      .test_enable(test_mode),
      .gated_clk(beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat_q[b] <= rx_q;
    end
  end

  // Beat 3 is in the input register in phase (group_latency + 2) mod 4, and the frame
  // hold takes it with the three beats before. The exchange samples the hold at clk_qtr
  // edges, so where that edge would be one, the hold loads one edge later from the
  // beat registers alone.
  logic        late;
  logic [1:0]  hold_phase_number;
  logic        hold_phase;
  logic        hold_clock;
  logic [63:0] incoming;

  assign late = group_latency == 2'd1;
  assign hold_phase_number = group_latency + 2'd2;
  assign hold_phase = late ? fast_phase == 2'd0 : fast_phase == hold_phase_number;

  always_comb begin
    if (late) begin
      incoming = {beat_q[3], beat_q[2], beat_q[1], beat_q[0]};
    end else begin
      incoming = {rx_q, beat_q[hold_phase_number - 2'd1], beat_q[hold_phase_number - 2'd2], beat_q[hold_phase_number - 2'd3]};
    end
  end

  tsq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_phase),
    .test_enable(test_mode),
    .gated_clk(hold_clock)
  );

  // frame hold
  logic [63:0] frame_q;

  always_ff @(posedge hold_clock) begin
    if (reset) begin
      frame_q <= '0;
    end else begin
      frame_q <= incoming;
    end
  end

  assign rx_frame = frame_q;

  // status, taken from the hold at the next odd edge for the clk_half readers
  logic status_phase;
  logic aligned_q;
  logic seen_q;
  logic dropped_q;
  logic training_match;
  logic training_miss;
  logic [63:0] expected_frame;

  assign status_phase = fast_phase == (group_latency == 2'd0 ? 2'd0 : 2'd2);
  assign expected_frame = fixed_frame ? FIXED_FRAME : {NUMBERED_FRAME, expected_step};
  assign training_match = link_enable & link_training & (frame_q == expected_frame);
  assign training_miss = link_enable & link_training & (frame_q != expected_frame);

  always_ff @(posedge clk) begin
    if (status_phase) begin
      if (reset) begin
        aligned_q <= 1'b0;
        seen_q <= 1'b0;
        dropped_q <= 1'b0;
      end else begin
        aligned_q <= training_match;
        seen_q <= link_enable & (seen_q | training_match);
        dropped_q <= link_enable & (dropped_q | (aligned_q & training_miss));
      end
    end
  end

  assign link_status = {dropped_q, seen_q, aligned_q};

endmodule
