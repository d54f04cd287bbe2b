module tsq_link_tx (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  fast_phase,

  input  logic [63:0] local_bits,
  input  logic        local_live,
  input  logic        link_enable,
  input  logic        link_training,
  input  logic        fixed_frame,
  input  logic [7:0]  step_number,

  output logic [15:0] link_tx
);

  localparam logic [63:0] FIXED_FRAME = 64'h3C87_E12D_5A1E_B4C3;
  localparam logic [55:0] NUMBERED_FRAME = 56'h3C78_E12D_5A1E_B4;

  // frame register, loaded once per step in phase 0
  logic        frame_clock;
  logic [63:0] frame_q;
  logic [63:0] frame_next;

  tsq_clock_gate u_frame_gate (
    .clk(clk),
    .enable(fast_phase == 2'd0 || reset),
    .test_enable(test_mode),
    .gated_clk(frame_clock)
  );

  logic        frame_local_q;

  always_comb begin
    if (!link_enable) begin
      frame_next = '0;
    end else if (link_training && fixed_frame) begin
      frame_next = FIXED_FRAME;
    end else if (link_training) begin
      frame_next = {NUMBERED_FRAME, step_number};
    end else begin
      frame_next = local_bits;
    end
  end

  always_ff @(posedge frame_clock) begin
    if (reset) begin
      frame_q <= '0;
      frame_local_q <= 1'b0;
    end else begin
      frame_q <= frame_next;
      frame_local_q <= link_enable & ~link_training;
    end
  end

  // serializer and output register, beat b leaves in phase b + 1
  logic [15:0] beat;
  logic [15:0] link_tx_q;

  always_comb begin
    case (fast_phase)
      2'd1: beat = frame_q[15:0];
      2'd2: beat = frame_q[31:16];
      2'd3: beat = frame_q[47:32];
      default: beat = frame_q[63:48];
    endcase
  end

  // the live flag changes one edge after the frame loads, so the output register applies it
  always_ff @(posedge clk) begin
    if (reset) begin
      link_tx_q <= '0;
    end else if (frame_local_q && !local_live) begin
      link_tx_q <= '0;
    end else begin
      link_tx_q <= beat;
    end
  end

  assign link_tx = link_tx_q;

endmodule
