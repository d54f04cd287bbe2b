module tsq_trigger_out
  import tsq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             port_reset,

  input  logic [SEQUENCERS-1:0][3:0]       action_trigger,
  input  logic [SEQUENCERS-1:0]            action_capture,
  input  logic [3:0]                       trig_in,

  output logic [3:0]                       trig_out,
  output logic                             capture_trigger,
  output logic [3:0]                       trigger_in
);

  logic [3:0] trigger_any;

  always_comb begin
    trigger_any = '0;
    for (int q = 0; q < SEQUENCERS; q++) begin
      trigger_any = trigger_any | action_trigger[q];
    end
  end

  // port register, cleared by the early reset
  always_ff @(posedge clk) begin
    if (port_reset) begin
      trig_out <= '0;
    end else begin
      trig_out <= trigger_any;
    end
  end

  // capture trigger and input register
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_trigger <= 1'b0;
      trigger_in <= '0;
    end else begin
      capture_trigger <= |action_capture;
      trigger_in <= trig_in;
    end
  end

endmodule
