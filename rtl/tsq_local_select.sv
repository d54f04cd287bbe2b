module tsq_local_select #(
  parameter int NUM_COND = 32
) (
  input  logic                  ctrl_clock,
  input  logic                  data_clock,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  half_step_phase,

  input  logic                  cfg_write,
  input  logic [5:0]            cfg_addr,
  input  logic [6:0]            cfg_wdata,
  output logic [31:0]           cfg_rdata,

  input  logic [2*NUM_COND-1:0] unit_bits,
  input  logic [3:0]            trigger_bits,

  output logic [63:0]           local_bits
);

  localparam int SOURCES = 128;
  localparam int TRIGGER_BASE = 1 + 2 * NUM_COND;

  // select registers, zero chooses the constant 0
  // Their clock runs only for a write or a reset, to save the control tree's idle power.
  logic [63:0][6:0] select_q;
  logic             select_clock;

  tsq_clock_gate u_select_gate (
    .clk(ctrl_clock),
    .enable(reset | cfg_write),
    .test_enable(test_mode),
    .gated_clk(select_clock)
  );

  always_ff @(posedge select_clock) begin
    if (reset) begin
      select_q <= '0;
    end else if (cfg_write) begin
      select_q[cfg_addr] <= cfg_wdata;
    end
  end

  assign cfg_rdata = {25'd0, select_q[cfg_addr]};

  // sources: unit u gives index 1 + 2u (matched) and 2 + 2u (reached)
  logic [SOURCES-1:0] source;

  always_comb begin
    source = '0;
    source[2*NUM_COND:1] = unit_bits;
    source[TRIGGER_BASE +: 4] = trigger_bits;
  end

  // local select register, loaded at each step boundary
  always_ff @(posedge data_clock) begin
    if (reset) begin
      local_bits <= '0;
    end else if (half_step_phase) begin
      for (int j = 0; j < 64; j++) begin
        local_bits[j] <= source[select_q[j]];
      end
    end
  end

endmodule
