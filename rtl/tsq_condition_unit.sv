module tsq_condition_unit (
  input  logic         ctrl_clock,
  input  logic         data_clock,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         half_step_phase,

  input  logic         cfg_write,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic [511:0] sample,
  input  logic         sample_valid,

  output logic [1:0]   unit_bits,
  output logic         config_busy
);

  localparam logic [2:0] OFFSET_CTRL = 3'd0;
  localparam logic [2:0] OFFSET_MASK = 3'd1;
  localparam logic [2:0] OFFSET_LOW = 3'd2;
  localparam logic [2:0] OFFSET_HIGH = 3'd3;
  localparam logic [2:0] OFFSET_THRESHOLD = 3'd4;
  localparam logic [2:0] OFFSET_COUNT = 3'd5;

  // unit configuration clock
  // The configuration registers change only on a write, a reset or a pending commit, so
  // the unit's branch of the control tree is stopped otherwise, to save its idle power.
  logic        config_clock;
  logic        config_active;
  logic        commit_pending_q;
  logic [2:0]  commit_delay_q;

  assign config_busy = commit_pending_q | (|commit_delay_q);
  assign config_active = reset | cfg_write | config_busy;

  tsq_clock_gate u_config_gate (
    .clk(ctrl_clock),
    .enable(config_active),
    .test_enable(test_mode),
    .gated_clk(config_clock)
  );

  // register group clocks
  // Synthesis puts no clock gate behind an instantiated one, so each group of registers
  // that loads together has a gate of its own. A reset opens every gate.
  localparam int GROUP_CTRL = 0;
  localparam int GROUP_MASK = 1;
  localparam int GROUP_LOW = 2;
  localparam int GROUP_HIGH = 3;
  localparam int GROUP_THRESHOLD_SHADOW = 4;
  localparam int GROUP_SELECT = 5;
  localparam int GROUP_BOUNDS = 6;
  localparam int GROUP_THRESHOLD = 7;
  localparam int GROUPS = 8;

  logic              ctrl_write;
  logic              commit_now;
  logic [GROUPS-1:0] group_load;
  logic [GROUPS-1:0] group_clock;

  assign ctrl_write = cfg_write & (cfg_addr == OFFSET_CTRL);
  assign commit_now = half_step_phase & (commit_pending_q | ctrl_write);

  assign group_load[GROUP_CTRL] = ctrl_write;
  assign group_load[GROUP_MASK] = cfg_write & (cfg_addr == OFFSET_MASK);
  assign group_load[GROUP_LOW] = cfg_write & (cfg_addr == OFFSET_LOW);
  assign group_load[GROUP_HIGH] = cfg_write & (cfg_addr == OFFSET_HIGH);
  assign group_load[GROUP_THRESHOLD_SHADOW] = cfg_write & (cfg_addr == OFFSET_THRESHOLD);
  assign group_load[GROUP_SELECT] = commit_now;
  assign group_load[GROUP_BOUNDS] = commit_delay_q[0];
  assign group_load[GROUP_THRESHOLD] = commit_delay_q[2];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    tsq_clock_gate u_group_gate (
      .clk(config_clock),
      .enable(reset | group_load[g]),
      .test_enable(test_mode),
      .gated_clk(group_clock[g])
    );
  end

  // shadow registers
  logic        enable_shadow_q;
  logic [3:0]  lane_shadow_q;
  logic [31:0] mask_shadow_q;
  logic [31:0] low_shadow_q;
  logic [31:0] high_shadow_q;
  logic [31:0] threshold_shadow_q;

  always_ff @(posedge group_clock[GROUP_CTRL]) begin
    if (reset) begin
      enable_shadow_q <= 1'b0;
      lane_shadow_q <= '0;
    end else begin
      enable_shadow_q <= cfg_wdata[0];
      lane_shadow_q <= cfg_wdata[7:4];
    end
  end

  always_ff @(posedge group_clock[GROUP_MASK]) begin
    mask_shadow_q <= reset ? '0 : cfg_wdata;
  end

  always_ff @(posedge group_clock[GROUP_LOW]) begin
    low_shadow_q <= reset ? '1 : cfg_wdata;
  end

  always_ff @(posedge group_clock[GROUP_HIGH]) begin
    high_shadow_q <= reset ? '0 : cfg_wdata;
  end

  always_ff @(posedge group_clock[GROUP_THRESHOLD_SHADOW]) begin
    threshold_shadow_q <= reset ? '1 : cfg_wdata;
  end

  // commit
  // Every write that lands by the step boundary takes part. The samples that enter the
  // sample register from that boundary on see the new set: the lane and enable at the
  // boundary, mask and bounds one clk_half cycle later, the threshold at their step output.
  logic        enable_q;
  logic [3:0]  lane_select_q;
  logic [31:0] mask_q;
  logic [31:0] low_q;
  logic [31:0] high_q;
  logic [31:0] threshold_next_q;
  logic [31:0] threshold_q;

  always_ff @(posedge config_clock) begin
    if (reset) begin
      commit_pending_q <= 1'b0;
      commit_delay_q <= '0;
    end else begin
      commit_pending_q <= (commit_pending_q | ctrl_write) & ~half_step_phase;
      commit_delay_q <= {commit_delay_q[1:0], commit_now};
    end
  end

  always_ff @(posedge group_clock[GROUP_SELECT]) begin
    if (reset) begin
      enable_q <= 1'b0;
      lane_select_q <= '0;
    end else begin
      enable_q <= ctrl_write ? cfg_wdata[0] : enable_shadow_q;
      lane_select_q <= ctrl_write ? cfg_wdata[7:4] : lane_shadow_q;
    end
  end

  always_ff @(posedge group_clock[GROUP_BOUNDS]) begin
    if (reset) begin
      mask_q <= '0;
      low_q <= '1;
      high_q <= '0;
      threshold_next_q <= '1;
    end else begin
      mask_q <= mask_shadow_q;
      low_q <= low_shadow_q;
      high_q <= high_shadow_q;
      threshold_next_q <= threshold_shadow_q;
    end
  end

  always_ff @(posedge group_clock[GROUP_THRESHOLD]) begin
    threshold_q <= reset ? '1 : threshold_next_q;
  end

  // lane select stage
  logic [31:0] lane_q;
  logic        lane_valid_q;
  logic        lane_enabled_q;

  always_ff @(posedge data_clock) begin
    lane_q <= sample[32*lane_select_q +: 32];
  end

  always_ff @(posedge data_clock) begin
    if (reset) begin
      lane_valid_q <= 1'b0;
      lane_enabled_q <= 1'b0;
    end else begin
      lane_valid_q <= sample_valid & enable_q;
      lane_enabled_q <= enable_q;
    end
  end

  // match stage
  logic [31:0] masked;
  logic        match_q;
  logic        match_enabled_q;
  logic        first_match_q;

  assign masked = lane_q & mask_q;

  always_ff @(posedge data_clock) begin
    if (reset) begin
      match_q <= 1'b0;
      match_enabled_q <= 1'b0;
    end else begin
      match_q <= lane_valid_q & (low_q <= masked) & (masked <= high_q);
      match_enabled_q <= lane_enabled_q;
    end
  end

  // the match stage holds the first sample of a step while half_step_phase is low
  always_ff @(posedge data_clock) begin
    if (reset) begin
      first_match_q <= 1'b0;
    end else if (!half_step_phase) begin
      first_match_q <= match_q;
    end
  end

  // counter clear, taken at a step boundary like a commit
  logic       clear_pending_q;
  logic [2:0] clear_delay_q;
  logic       count_write;

  assign count_write = cfg_write & (cfg_addr == OFFSET_COUNT);

  always_ff @(posedge data_clock) begin
    if (reset) begin
      clear_pending_q <= 1'b0;
      clear_delay_q <= '0;
    end else begin
      clear_pending_q <= (clear_pending_q | count_write) & ~half_step_phase;
      clear_delay_q <= {clear_delay_q[1:0], (clear_pending_q | count_write) & half_step_phase};
    end
  end

  // event counter, one count per matching sample, saturating
  logic [31:0] count_q;
  logic [31:0] count_base;
  logic        count_full;

  assign count_base = clear_delay_q[2] ? '0 : count_q;
  assign count_full = &count_base;

  always_ff @(posedge data_clock) begin
    if (reset) begin
      count_q <= '0;
    end else if (match_q && !count_full) begin
      count_q <= count_base + 32'd1;
    end else begin
      count_q <= count_base;
    end
  end

  // step result, valid in the clk_half cycle that ends at the step boundary
  logic reached;

  assign reached = (count_q >= threshold_q) | (match_q & ((count_q + 32'd1) >= threshold_q));
  assign unit_bits = {reached & match_enabled_q, first_match_q | match_q};

  // configuration read
  always_comb begin
    case (cfg_addr)
      OFFSET_CTRL: cfg_rdata = {24'd0, lane_shadow_q, 3'd0, enable_shadow_q};
      OFFSET_MASK: cfg_rdata = mask_shadow_q;
      OFFSET_LOW: cfg_rdata = low_shadow_q;
      OFFSET_HIGH: cfg_rdata = high_shadow_q;
      OFFSET_THRESHOLD: cfg_rdata = threshold_shadow_q;
      OFFSET_COUNT: cfg_rdata = count_q;
      default: cfg_rdata = '0;
    endcase
  end

endmodule
