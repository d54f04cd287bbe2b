module tsq_qtr_bridge
  import tsq_pkg::*;
(
  input  logic                              half_clock,
  input  logic                              half_reset,
  input  logic                              test_mode,
  input  logic                              qtr_clock,
  input  logic                              qtr_reset,
  input  logic                              qtr_reset_for_half,

  input  logic                              request,
  input  logic                              request_write,
  input  logic                              request_program,
  input  logic [1:0]                        request_sequencer,
  input  logic [8:0]                        request_address,
  input  logic [31:0]                       request_wdata,
  input  logic                              stage_write,
  output logic                              done,
  output logic                              done_reset,
  output logic [31:0]                       done_rdata,

  output logic [SEQUENCERS-1:0]             access_valid,
  output logic                              access_write,
  output logic                              access_program,
  output logic [8:0]                        access_address,
  output logic [31:0]                       access_wdata,
  output logic [PROGRAM_WIDTH-1:0]          access_line,
  input  logic [SEQUENCERS-1:0][31:0]       access_rdata
);

  // clk_half side
  logic        pending_q;
  logic        raised_q;
  logic [SEQUENCERS-1:0][6:0][31:0] stage_q;
  logic        taken_q;

  always_ff @(posedge half_clock) begin
    if (half_reset) begin
      pending_q <= 1'b0;
      raised_q <= 1'b0;
      done <= 1'b0;
      done_reset <= 1'b0;
    end else begin
      done <= 1'b0;
      done_reset <= 1'b0;
      if (request) begin
        pending_q <= 1'b1;
      end else if (pending_q & raised_q & taken_q) begin
        pending_q <= 1'b0;
        raised_q <= 1'b0;
        done <= 1'b1;
      end else if (pending_q & qtr_reset_for_half) begin
        pending_q <= 1'b0;
        raised_q <= 1'b0;
        done <= 1'b1;
        done_reset <= 1'b1;
      end else if (pending_q & ~raised_q & ~taken_q) begin
        raised_q <= 1'b1;
      end
    end
  end

  // program line staging, one per sequencer
  // The staging registers have a gate for all words and one for each word, open for a
  // write or the reset, so that the control tree reaches one gate here.
  logic stage_clock;

  tsq_clock_gate u_stage_gate (
    .clk(half_clock),
    .enable(half_reset | stage_write),
    .test_enable(test_mode),
    .gated_clk(stage_clock)
  );

  for (genvar q = 0; q < SEQUENCERS; q++) begin : g_stage
    for (genvar w = 0; w < 7; w++) begin : g_word
      logic word_clock;

      tsq_clock_gate u_word_gate (
        .clk(stage_clock),
        .enable(half_reset | (stage_write & (request_sequencer == 2'(q)) & (request_address[2:0] == 3'(w)))),
        .test_enable(test_mode),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        stage_q[q][w] <= half_reset ? '0 : request_wdata;
      end
    end
  end

  // clk_qtr side, taken once and released when the request drops
  logic        take;
  logic        access_q;
  logic [31:0] result_q;

  assign take = raised_q & ~access_q & ~taken_q & ~qtr_reset;

  always_ff @(posedge qtr_clock) begin
    if (qtr_reset) begin
      access_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      access_q <= take;
      if (access_q) begin
        taken_q <= 1'b1;
      end else if (~raised_q) begin
        taken_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge qtr_clock) begin
    if (access_q) begin
      result_q <= access_rdata[request_sequencer];
    end
  end

  always_comb begin
    for (int q = 0; q < SEQUENCERS; q++) begin
      access_valid[q] = take & (request_sequencer == 2'(q));
    end
  end

  // the request fields are held by the packet port until done
  assign access_write = request_write;
  assign access_program = request_program;
  assign access_address = request_address;
  assign access_wdata = request_wdata;
  assign access_line = {request_wdata, stage_q[request_sequencer]};
  assign done_rdata = result_q;

endmodule
