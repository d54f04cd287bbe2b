module tsq_exchange
  import tsq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,

  input  logic [LOCAL_WIDTH-1:0]                 local_bits,
  input  logic                                   local_live,
  input  logic [LINKS-1:0][LOCAL_WIDTH-1:0]      remote_frame,

  input  logic [1:0]                             group_position,
  input  logic [4:0]                             group_latency,
  input  logic [LINKS-1:0]                       link_enable,
  input  logic [LINKS-1:0][1:0]                  link_position,

  output logic [SEQUENCERS-1:0][VECTOR_WIDTH-1:0] vector
);

  localparam int SLOTS = VECTOR_WIDTH / LOCAL_WIDTH;
  localparam int DELAY_STAGES = 9;

  // local delay line
  logic [DELAY_STAGES-1:0][LOCAL_WIDTH-1:0] delay_q;
  logic [3:0]                               tap_q;
  logic [LOCAL_WIDTH-1:0]                   local_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_q <= '0;
      tap_q <= '0;
    end else begin
      delay_q[0] <= local_live ? local_bits : '0;
      for (int i = 1; i < DELAY_STAGES; i++) begin
        delay_q[i] <= delay_q[i - 1];
      end
      tap_q <= 4'((6'(group_latency) + 6'd3) >> 2);
    end
  end

  // a group latency of 0 to 31 cycles gives taps 0 to 8
  always_comb begin
    local_delayed = '0;
    for (int i = 0; i < DELAY_STAGES; i++) begin
      if (tap_q == 4'(i)) begin
        local_delayed = delay_q[i];
      end
    end
  end

  // slot placement
  logic [SLOTS-1:0] local_slot_q;
  logic [SLOTS-1:0][LINKS-1:0] remote_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_slot_q <= '0;
      remote_slot_q <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        local_slot_q[k] <= group_position == 2'(k);
        for (int n = 0; n < LINKS; n++) begin
          remote_slot_q[k][n] <= link_enable[n] & (link_position[n] == 2'(k));
        end
      end
    end
  end

  // two sources at one position are a misprogramming, and the slot takes their or
  logic [VECTOR_WIDTH-1:0] vector_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      vector_next[LOCAL_WIDTH*k +: LOCAL_WIDTH] = local_slot_q[k] ? local_delayed : '0;
      for (int n = 0; n < LINKS; n++) begin
        if (remote_slot_q[k][n]) begin
          vector_next[LOCAL_WIDTH*k +: LOCAL_WIDTH] = vector_next[LOCAL_WIDTH*k +: LOCAL_WIDTH] | remote_frame[n];
        end
      end
    end
  end

  // one vector copy per sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      vector <= '0;
    end else begin
      for (int c = 0; c < SEQUENCERS; c++) begin
        vector[c] <= vector_next;
      end
    end
  end

endmodule
