module tsq_config_regs
  import tsq_pkg::*;
#(
  parameter int NUM_COND = 32
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,

  input  logic                        cfg_write,
  input  logic [4:0]                  cfg_addr,
  input  logic [5:0]                  cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  output logic                        gates_write,
  output logic [2:0]                  gates_wdata,
  input  logic [2:0]                  gates_state,
  input  logic                        qtr_reset_for_half,
  input  logic [SEQUENCERS-1:0]       sequencer_running,

  output logic [1:0]                  group_position,
  output logic [4:0]                  group_latency,
  output logic [LINKS-1:0]            link_enable,
  output logic [LINKS-1:0]            link_training,
  output logic [LINKS-1:0]            link_fixed_frame,
  output logic [LINKS-1:0][1:0]       link_position,
  input  logic [LINKS-1:0][2:0]       link_status
);

  // writes
  // The registers are clocked for a write and the edge after it, which ends the gates strobe.
  logic write_clock;

  tsq_clock_gate u_write_gate (
    .clk(clk),
    .enable(reset | cfg_write | gates_write),
    .test_enable(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      gates_write <= 1'b0;
      gates_wdata <= '0;
      group_position <= '0;
      group_latency <= '0;
      link_enable <= '0;
      link_training <= '0;
      link_fixed_frame <= '0;
      link_position <= '0;
    end else begin
      gates_write <= cfg_write & (cfg_addr == ADDRESS_GATES[4:0]);
      if (cfg_write & (cfg_addr == ADDRESS_GATES[4:0])) begin
        gates_wdata <= cfg_wdata[2:0];
      end
      if (cfg_write & (cfg_addr == ADDRESS_GROUP_POS[4:0])) begin
        group_position <= cfg_wdata[1:0];
      end
      if (cfg_write & (cfg_addr == ADDRESS_GROUP_LATENCY[4:0])) begin
        group_latency <= cfg_wdata[4:0];
      end
      for (int k = 0; k < LINKS; k++) begin
        if (cfg_write & (cfg_addr == ADDRESS_LINK_CTRL[4:0] + 5'(k))) begin
          link_enable[k] <= cfg_wdata[0];
          link_training[k] <= cfg_wdata[1];
          link_fixed_frame[k] <= cfg_wdata[2];
          link_position[k] <= cfg_wdata[5:4];
        end
      end
    end
  end

  // reads
  always_comb begin
    cfg_rdata = '0;
    case (cfg_addr)
      ADDRESS_ID[4:0]: cfg_rdata = BLOCK_ID;
      ADDRESS_GATES[4:0]: cfg_rdata[2:0] = gates_state;
      ADDRESS_GROUP_POS[4:0]: cfg_rdata[1:0] = group_position;
      ADDRESS_GROUP_LATENCY[4:0]: cfg_rdata[4:0] = group_latency;
      ADDRESS_PARAMS[4:0]: cfg_rdata = 32'(NUM_COND);
      ADDRESS_STATUS[4:0]: begin
        cfg_rdata[2:0] = gates_state;
        cfg_rdata[4] = qtr_reset_for_half;
        cfg_rdata[11:8] = sequencer_running;
      end
      default: begin
        for (int k = 0; k < LINKS; k++) begin
          if (cfg_addr == ADDRESS_LINK_CTRL[4:0] + 5'(k)) begin
            cfg_rdata[0] = link_enable[k];
            cfg_rdata[1] = link_training[k];
            cfg_rdata[2] = link_fixed_frame[k];
            cfg_rdata[5:4] = link_position[k];
          end
          if (cfg_addr == ADDRESS_LINK_STATUS[4:0] + 5'(k)) begin
            cfg_rdata[2:0] = link_status[k];
          end
        end
      end
    endcase
  end

endmodule
