module tsq_capture (
  input  logic         ctrl_clock,
  input  logic         data_clock,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         half_step_phase,

  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [9:0]   cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic [511:0] sample,
  input  logic         sample_valid,
  input  logic         capture_trigger,

  input  logic         cap_read,
  input  logic [9:0]   cap_entry,
  input  logic [2:0]   cap_word,
  output logic [31:0]  cap_rdata,
  output logic         cap_rdata_valid,
  output logic         cap_running
);

  localparam logic [3:0] OFFSET_CTRL = 4'd0;
  localparam logic [3:0] OFFSET_POST = 4'd1;
  localparam logic [3:0] OFFSET_STATUS = 4'd2;
  localparam logic [3:0] OFFSET_TRIG_PTR = 4'd3;

  // configuration
  logic [7:0][3:0] lane_select_q;
  logic [9:0]      post_q;

  logic write_clock;

  tsq_clock_gate u_write_gate (
    .clk(ctrl_clock),
    .enable(reset | cfg_write),
    .test_enable(test_mode),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (reset) begin
      lane_select_q <= '0;
      post_q <= '0;
    end else if (cfg_write) begin
      if (cfg_addr[3]) begin
        lane_select_q[cfg_addr[2:0]] <= cfg_wdata[3:0];
      end else if (cfg_addr == OFFSET_POST) begin
        post_q <= cfg_wdata;
      end
    end
  end

  // ring control
  logic        ctrl_write;
  logic        start;
  logic        stop;
  logic        store;
  logic        take_trigger;
  logic        triggered_now;
  logic        sample_written;
  logic        post_done;
  logic [10:0] post_left_now;
  logic        running_q;
  logic        triggered_q;
  logic        wrapped_q;
  logic [9:0]  write_pointer_q;
  logic [9:0]  trigger_pointer_q;
  logic [10:0] post_left_q;
  logic [3:0]  write_enable_q;

  assign ctrl_write = cfg_write & (cfg_addr == OFFSET_CTRL);
  assign stop = ctrl_write & cfg_wdata[1];
  assign start = ctrl_write & cfg_wdata[0] & ~cfg_wdata[1];
  assign store = running_q & sample_valid & ~ctrl_write & ~post_done;

  // the trigger is a clk_qtr level, taken at the clk_half edge in the middle of its cycle
  assign take_trigger = capture_trigger & ~half_step_phase & running_q & ~triggered_q;
  assign triggered_now = triggered_q | take_trigger;

  // the sample reaching the memories at the taking edge, if any, is the trigger sample
  assign sample_written = |write_enable_q;
  assign post_left_now = !take_trigger ? post_left_q : sample_written ? 11'(post_q) : 11'(post_q) + 11'd1;
  assign post_done = triggered_now & (post_left_now == 11'd0);

  always_ff @(posedge data_clock) begin
    if (reset || stop) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (post_done || store && triggered_now && post_left_now == 11'd1) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge data_clock) begin
    if (reset) begin
      triggered_q <= 1'b0;
      wrapped_q <= 1'b0;
      write_pointer_q <= '0;
      trigger_pointer_q <= '0;
      post_left_q <= '0;
    end else if (start) begin
      triggered_q <= 1'b0;
      wrapped_q <= 1'b0;
      write_pointer_q <= '0;
      trigger_pointer_q <= '0;
      post_left_q <= '0;
    end else if (!stop) begin
      triggered_q <= triggered_now;
      if (take_trigger) begin
        trigger_pointer_q <= write_pointer_q - 10'(sample_written);
      end
      if (store) begin
        write_pointer_q <= write_pointer_q + 10'd1;
        wrapped_q <= wrapped_q | (&write_pointer_q);
        post_left_q <= post_left_now - 11'(triggered_now);
      end else begin
        post_left_q <= post_left_now;
      end
    end
  end

  assign cap_running = running_q;

  // lane selects, whose register drives the memories' data pins
  logic [255:0] word_q;

  always_ff @(posedge data_clock) begin
    for (int k = 0; k < 8; k++) begin
      word_q[32*k +: 32] <= sample[32*lane_select_q[k] +: 32];
    end
  end

  // memory controls, a bank of four takes a whole entry
  logic [3:0][3:0] chip_enable_q;
  logic [7:0]      address_q;

  always_ff @(posedge data_clock) begin
    if (reset) begin
      chip_enable_q <= '0;
      write_enable_q <= '0;
      address_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        write_enable_q[b] <= store & (write_pointer_q[9:8] == 2'(b));
        for (int m = 0; m < 4; m++) begin
          chip_enable_q[b][m] <= store ? write_pointer_q[9:8] == 2'(b)
                                       : cap_read & (cap_entry[9:8] == 2'(b)) & (cap_word[2:1] == 2'(m));
        end
      end
      address_q <= store ? write_pointer_q[7:0] : cap_entry[7:0];
    end
  end

  // capture memories
  logic [3:0][3:0][63:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      tsq_capture_ram u_mem (
        .clk(data_clock),
        .chip_enable(chip_enable_q[b][m]),
        .write_enable(write_enable_q[b]),
        .address(address_q),
        .write_data(word_q[64*m +: 64]),
        .read_data(read_data[b][m])
      );
    end
  end

  // read port, data three clk_half cycles after the request
  logic [1:0] read_valid_q;
  logic [1:0] read_bank_q;
  logic [2:0] read_word_q;
  logic [1:0] read_bank_d_q;
  logic [2:0] read_word_d_q;
  logic [31:0] cap_rdata_q;
  logic [63:0] read_pair;

  always_ff @(posedge data_clock) begin
    if (reset) begin
      read_valid_q <= '0;
      cap_rdata_valid <= 1'b0;
    end else begin
      read_valid_q <= {read_valid_q[0], cap_read & ~store};
      cap_rdata_valid <= read_valid_q[1];
    end
  end

  always_ff @(posedge data_clock) begin
    read_bank_q <= cap_entry[9:8];
    read_word_q <= cap_word;
    read_bank_d_q <= read_bank_q;
    read_word_d_q <= read_word_q;
  end

  assign read_pair = read_data[read_bank_d_q][read_word_d_q[2:1]];

  always_ff @(posedge data_clock) begin
    if (read_valid_q[1]) begin
      cap_rdata_q <= read_word_d_q[0] ? read_pair[63:32] : read_pair[31:0];
    end
  end

  assign cap_rdata = cap_rdata_q;

  // configuration read
  always_comb begin
    if (cfg_addr[3]) begin
      cfg_rdata = {28'd0, lane_select_q[cfg_addr[2:0]]};
    end else begin
      case (cfg_addr)
        OFFSET_POST: cfg_rdata = {22'd0, post_q};
        OFFSET_STATUS: cfg_rdata = {6'd0, write_pointer_q, 13'd0, wrapped_q, triggered_q, running_q};
        OFFSET_TRIG_PTR: cfg_rdata = {22'd0, trigger_pointer_q};
        default: cfg_rdata = '0;
      endcase
    end
  end

endmodule
