module tsq_probe_ingress (
  input  logic         clk_fast_clock,
  input  logic         clk_probe_clock,
  input  logic         clk_half_data_clock,
  input  logic         test_mode,
  input  logic         fast_reset,
  input  logic         fast_pin_high,
  input  logic         half_reset,
  input  logic         fast_phase_odd,
  input  logic         probe_run,

  input  logic [255:0] probe_data,
  input  logic         probe_valid,

  output logic [511:0] sample,
  output logic         sample_valid
);

  // Input registers, one per beat. The sample register reads only registers loaded at
  // odd edges, which no clk_half edge shares.
  logic         low_input_clock;
  logic         high_input_clock;
  logic [255:0] input_low_q;
  logic [255:0] input_high_q;

  tsq_clock_gate u_low_input_gate (
    .clk(clk_probe_clock),
    .enable(fast_phase_odd),
    .test_enable(test_mode),
    .gated_clk(low_input_clock)
  );

  tsq_clock_gate u_high_input_gate (
    .clk(clk_probe_clock),
    .enable(~fast_phase_odd),
    .test_enable(test_mode),
    .gated_clk(high_input_clock)
  );

  // The bus may toggle while the probe branch is stopped, and with it the hold padding
  // behind the pins, so each pin is held low by probe_run on its way in. The gate of the
  // branch takes the same register, so no edge that reaches the input registers sees
  // the bus held.
  logic [255:0] probe_taken;

  assign probe_taken = probe_data & {256{probe_run}};

  always_ff @(posedge low_input_clock) begin
    input_low_q <= probe_taken;
  end

  // low-half hold, loaded with the high beat
  logic [255:0] low_hold_q;

  always_ff @(posedge high_input_clock) begin
    input_high_q <= probe_taken;
    low_hold_q <= input_low_q;
  end

  // The valid flags run on the free clock, so a beat counts only if the probe branch took it.
  // They take the sampled reset pin as well, since fast_reset follows it by up to three
  // edges while the capture ring still runs in the drain.
  logic valid_low_q;
  logic valid_high_q;
  logic valid_low_hold_q;

  always_ff @(posedge clk_fast_clock) begin
    if (fast_phase_odd) begin
      valid_low_q <= probe_valid & probe_run & fast_pin_high & ~fast_reset;
    end
  end

  always_ff @(posedge clk_fast_clock) begin
    if (!fast_phase_odd) begin
      valid_high_q <= probe_valid & probe_run & fast_pin_high & ~fast_reset;
      valid_low_hold_q <= valid_low_q & ~fast_reset;
    end
  end

  // sample register
  logic [511:0] sample_q;
  logic         sample_valid_q;

  always_ff @(posedge clk_half_data_clock) begin
    sample_q <= {input_high_q, low_hold_q};
  end

  always_ff @(posedge clk_half_data_clock) begin
    if (half_reset) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= valid_high_q & valid_low_hold_q;
    end
  end

  assign sample = sample_q;
  assign sample_valid = sample_valid_q;

endmodule
