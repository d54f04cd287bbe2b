module tsq_packet_port
  import tsq_pkg::*;
#(
  parameter int NUM_COND = 32
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          port_reset,
  input  logic                          test_mode,

  input  logic [31:0]                   pkt_in_data,
  input  logic                          pkt_in_valid,
  input  logic                          pkt_in_last,
  output logic                          pkt_in_ready,
  output logic [31:0]                   pkt_out_data,
  output logic                          pkt_out_valid,
  output logic                          pkt_out_last,
  input  logic                          pkt_out_ready,

  input  logic [2:0]                    gates_state,
  input  logic                          qtr_reset_for_half,
  input  logic [SEQUENCERS-1:0]         sequencer_running,
  input  logic                          capture_running,

  output logic [12:0]                   cfg_addr,
  output logic [31:0]                   cfg_wdata,
  output logic [NUM_COND-1:0]           cond_write,
  output logic                          local_write,
  output logic                          capture_write,
  output logic                          config_write,
  input  logic [NUM_COND-1:0][31:0]     cond_rdata,
  input  logic [31:0]                   local_rdata,
  input  logic [31:0]                   capture_rdata,
  input  logic [31:0]                   config_rdata,

  output logic                          cap_read,
  input  logic [31:0]                   cap_rdata,
  input  logic                          cap_rdata_valid,

  output logic                          bridge_request,
  output logic                          bridge_write,
  output logic                          bridge_program,
  output logic [1:0]                    bridge_sequencer,
  output logic                          stage_write,
  input  logic                          bridge_done,
  input  logic                          bridge_reset,
  input  logic [31:0]                   bridge_rdata
);

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_CONFIG,
    TARGET_UNIT,
    TARGET_LOCAL,
    TARGET_CAPTURE,
    TARGET_SEQUENCER,
    TARGET_PROGRAM,
    TARGET_CAPTURE_DATA
  } target_t;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_DATA,
    STATE_WAIT,
    STATE_RESPONSE,
    STATE_READ_ISSUE,
    STATE_READ_WAIT,
    STATE_READ_SEND
  } state_t;

  localparam logic [6:0] UNIT_FIRST = 7'(ADDRESS_UNIT >> 3);

  logic half_run;
  logic qtr_run;

  assign half_run = gates_state[1];
  assign qtr_run = gates_state[2];

  // input registers
  // The valid register and pkt_in_ready run at every edge, so that an idle port waits for
  // a packet on these two alone. The data register loads only a word that is taken.
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        word_taken;
  logic        word_clock;

  assign word_taken = pkt_in_valid & pkt_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= word_taken;
    end
  end

  tsq_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_taken),
    .test_enable(test_mode),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    in_data_q <= pkt_in_data;
    in_last_q <= pkt_in_last;
  end

  // header decode
  logic [3:0]  header_opcode;
  logic [7:0]  header_count;
  logic [19:0] header_address;
  logic [20:0] header_end;
  logic        header_write;

  assign header_opcode = in_data_q[HEADER_OPCODE_LSB +: 4];
  assign header_count = in_data_q[HEADER_COUNT_LSB +: 8];
  assign header_address = in_data_q[ADDRESS_WIDTH-1:0];
  assign header_end = {1'b0, header_address} + 21'(header_count);
  assign header_write = header_opcode == OPCODE_WRITE;

  // the window of the address map that holds the first address
  target_t     header_target;
  logic [19:0] window_last;
  logic        mapped;
  logic        read_only_hit;
  logic [6:0]  unit_slot;
  logic [5:0]  header_unit;
  logic [3:0]  end_offset;

  assign unit_slot = header_address[9:3] - UNIT_FIRST;
  assign header_unit = unit_slot[5:0];
  assign end_offset = header_end[3:0];

  // a burst must stay in its window, and every word of it must be mapped and, for a write, writable
  always_comb begin
    header_target = TARGET_NONE;
    window_last = header_address;
    mapped = 1'b0;
    read_only_hit = 1'b0;
    if (header_address <= ADDRESS_GLOBAL_LAST) begin
      header_target = TARGET_CONFIG;
      window_last = ADDRESS_GLOBAL_LAST;
      if (header_end <= 21'(ADDRESS_PARAMS)) begin
        mapped = 1'b1;
        read_only_hit = (header_address == ADDRESS_ID) | (header_end >= 21'(ADDRESS_STATUS));
      end else if ((header_address >= ADDRESS_LINK_CTRL) && (header_end < 21'(ADDRESS_LINK_CTRL + 20'(LINKS)))) begin
        mapped = 1'b1;
      end else if ((header_address >= ADDRESS_LINK_STATUS) && (header_end < 21'(ADDRESS_LINK_STATUS + 20'(LINKS)))) begin
        mapped = 1'b1;
        read_only_hit = 1'b1;
      end
    end else if ((header_address[19:10] == ADDRESS_UNIT[19:10])
                 && (header_address[9:3] >= UNIT_FIRST)
                 && (unit_slot < 7'(MAX_COND))) begin
      header_target = TARGET_UNIT;
      window_last = {header_address[19:3], 3'h7};
      mapped = (unit_slot < 7'(NUM_COND)) && (header_end[2:0] < 3'(UNIT_REGISTERS));
    end else if (header_address[19:6] == ADDRESS_LOCAL[19:6]) begin
      header_target = TARGET_LOCAL;
      window_last = {header_address[19:6], 6'h3F};
      mapped = 1'b1;
    end else if (header_address[19:6] == ADDRESS_SEQUENCER[19:6]) begin
      header_target = TARGET_SEQUENCER;
      window_last = {header_address[19:4], 4'hF};
      mapped = end_offset <= 4'(SEQUENCER_OFFSET_STATE);
      read_only_hit = end_offset >= 4'(SEQUENCER_OFFSET_STATE);
    end else if (header_address[19:4] == ADDRESS_CAPTURE[19:4]) begin
      header_target = TARGET_CAPTURE;
      window_last = {header_address[19:4], 4'hF};
      mapped = (end_offset <= CAPTURE_OFFSET_TRIG_PTR) | (header_address[3:0] >= CAPTURE_OFFSET_LANE);
      read_only_hit = (end_offset >= CAPTURE_OFFSET_STATUS) & (header_address[3:0] <= CAPTURE_OFFSET_TRIG_PTR);
    end else if (header_address[19:11] == ADDRESS_PROGRAM[19:11]) begin
      header_target = TARGET_PROGRAM;
      window_last = {header_address[19:9], 9'h1FF};
      mapped = 1'b1;
    end else if (header_address[19:13] == ADDRESS_CAPTURE_DATA[19:13]) begin
      header_target = TARGET_CAPTURE_DATA;
      window_last = {header_address[19:13], 13'h1FFF};
      mapped = 1'b1;
      read_only_hit = 1'b1;
    end
  end

  // permission of every word, decided once for the whole burst
  logic       header_sequencer_running;
  logic [3:0] header_status;

  assign header_sequencer_running = sequencer_running[header_address[10:9]];

  always_comb begin
    header_status = STATUS_OK;
    if ((header_opcode != OPCODE_WRITE) && (header_opcode != OPCODE_READ)) begin
      header_status = STATUS_FORMAT;
    end else if (header_target == TARGET_NONE) begin
      header_status = STATUS_ADDRESS;
    end else if (header_end > {1'b0, window_last}) begin
      header_status = STATUS_FORMAT;
    end else if (~mapped | (header_write & read_only_hit)) begin
      header_status = STATUS_ADDRESS;
    end else begin
      case (header_target)
        TARGET_UNIT: begin
          if ((header_end[2:0] == UNIT_OFFSET_COUNT) & ~half_run) begin
            header_status = STATUS_STOPPED;
          end
        end
        TARGET_CAPTURE: begin
          if (header_write & (header_address[3:0] == CAPTURE_OFFSET_CTRL) & ~half_run) begin
            header_status = STATUS_STOPPED;
          end
        end
        TARGET_SEQUENCER: begin
          if (~qtr_run) begin
            header_status = STATUS_STOPPED;
          end else if (qtr_reset_for_half) begin
            header_status = STATUS_RESET;
          end
        end
        TARGET_PROGRAM: begin
          if (~qtr_run) begin
            header_status = STATUS_STOPPED;
          end else if (qtr_reset_for_half) begin
            header_status = STATUS_RESET;
          end else if (header_sequencer_running) begin
            header_status = STATUS_BUSY;
          end
        end
        TARGET_CAPTURE_DATA: begin
          if (~half_run) begin
            header_status = STATUS_STOPPED;
          end else if (capture_running) begin
            header_status = STATUS_BUSY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // request clock
  // The request logic and the output registers are clocked from the edge that decodes a
  // taken word until the port is back in the header state with nothing offered. In that
  // state none of them changes, and the write strobes are already low. The edge after a
  // reset is kept too, since pkt_out_last then leaves its reset value.
  logic reset_seen_q;
  logic request_state;
  logic request_active;
  logic request_clock;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset | port_reset;
  end

  assign request_active = reset | port_reset | reset_seen_q | in_valid_q | request_state | pkt_out_valid;

  tsq_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_active),
    .test_enable(test_mode),
    .gated_clk(request_clock)
  );

  // request state
  state_t      state_q;
  state_t      state_next;
  target_t     target_q;
  logic [3:0]  opcode_q;
  logic [3:0]  status_q;
  logic [19:0] address_q;
  logic [19:0] pointer_q;
  logic [7:0]  count_q;
  logic [7:0]  index_q;
  logic [5:0]  unit_q;
  logic        final_q;
  logic [31:0] response_q;

  assign request_state = state_q != STATE_HEADER;

  // words that wait for their write to take effect
  logic data_waits;

  always_comb begin
    case (target_q)
      TARGET_CONFIG: data_waits = pointer_q == ADDRESS_GATES;
      TARGET_SEQUENCER: data_waits = 1'b1;
      TARGET_PROGRAM: data_waits = pointer_q[2:0] == 3'd7;
      default: data_waits = 1'b0;
    endcase
  end

  logic data_write;
  logic data_error;
  logic wait_done;
  logic offer_taken;
  logic read_ready;
  logic read_refused;
  logic read_cut_q;
  logic issue_bridge;
  logic issue_capture;
  logic [31:0] read_data;

  assign issue_bridge = (target_q == TARGET_SEQUENCER) | (target_q == TARGET_PROGRAM);
  assign issue_capture = target_q == TARGET_CAPTURE_DATA;

  // The first word is read before the header goes out, so a refused read ends with its
  // status. Once a word of a response has met the clk_qtr reset, the rest read 0.
  assign read_refused = issue_bridge & (bridge_reset | read_cut_q);

  assign data_write = in_valid_q & (status_q == STATUS_OK);
  assign data_error = in_last_q ? (index_q != count_q) : (index_q == count_q);
  assign wait_done = (target_q == TARGET_CONFIG) ? (gates_state == cfg_wdata[2:0]) : bridge_done;

  // read data
  always_comb begin
    read_ready = 1'b1;
    read_data = '0;
    case (target_q)
      TARGET_CONFIG: read_data = config_rdata;
      TARGET_UNIT: begin
        for (int u = 0; u < NUM_COND; u++) begin
          if (unit_q == 6'(u)) begin
            read_data = cond_rdata[u];
          end
        end
      end
      TARGET_LOCAL: read_data = local_rdata;
      TARGET_CAPTURE: read_data = capture_rdata;
      TARGET_CAPTURE_DATA: begin
        read_ready = cap_rdata_valid;
        read_data = cap_rdata;
      end
      default: begin
        read_ready = bridge_done;
        if (~read_refused) begin
          read_data = bridge_rdata;
        end
      end
    endcase
  end

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_HEADER: begin
        if (in_valid_q) begin
          if (~in_last_q) begin
            state_next = STATE_DATA;
          end else if ((header_opcode == OPCODE_READ) && (header_status == STATUS_OK)) begin
            state_next = STATE_READ_ISSUE;
          end else begin
            state_next = STATE_RESPONSE;
          end
        end
      end
      STATE_DATA: begin
        if (in_valid_q) begin
          if (data_write & data_waits) begin
            state_next = STATE_WAIT;
          end else if (in_last_q) begin
            state_next = STATE_RESPONSE;
          end
        end
      end
      STATE_WAIT: begin
        if (wait_done) begin
          if (final_q) begin
            state_next = STATE_RESPONSE;
          end else begin
            state_next = STATE_DATA;
          end
        end
      end
      STATE_RESPONSE: begin
        if (offer_taken) begin
          if ((opcode_q == OPCODE_READ) && (status_q == STATUS_OK)) begin
            state_next = STATE_READ_SEND;
          end else begin
            state_next = STATE_HEADER;
          end
        end
      end
      STATE_READ_ISSUE: begin
        state_next = STATE_READ_WAIT;
      end
      STATE_READ_WAIT: begin
        if (read_ready & (index_q == 8'd0)) begin
          state_next = STATE_RESPONSE;
        end else if (read_ready) begin
          state_next = STATE_READ_SEND;
        end
      end
      STATE_READ_SEND: begin
        if (offer_taken) begin
          if (index_q == count_q) begin
            state_next = STATE_HEADER;
          end else begin
            state_next = STATE_READ_ISSUE;
          end
        end
      end
      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  always_ff @(posedge request_clock) begin
    if (reset) begin
      state_q <= STATE_HEADER;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge request_clock) begin
    if (reset) begin
      target_q <= TARGET_NONE;
      opcode_q <= '0;
      status_q <= STATUS_OK;
      address_q <= '0;
      pointer_q <= '0;
      count_q <= '0;
      index_q <= '0;
      unit_q <= '0;
      final_q <= 1'b0;
      read_cut_q <= 1'b0;
      response_q <= '0;
    end else begin
      case (state_q)
        STATE_HEADER: begin
          if (in_valid_q) begin
            target_q <= header_target;
            opcode_q <= header_opcode;
            address_q <= header_address;
            pointer_q <= header_address;
            count_q <= header_count;
            index_q <= '0;
            unit_q <= header_unit;
            final_q <= 1'b0;
            read_cut_q <= 1'b0;
            if (header_write == in_last_q) begin
              status_q <= STATUS_FORMAT;
            end else begin
              status_q <= header_status;
            end
          end
        end
        STATE_DATA: begin
          if (in_valid_q) begin
            pointer_q <= pointer_q + 20'd1;
            index_q <= index_q + 8'd1;
            final_q <= in_last_q;
            if (data_error) begin
              status_q <= STATUS_FORMAT;
            end
          end
        end
        STATE_WAIT: begin
          if (wait_done & (target_q != TARGET_CONFIG) & bridge_reset & (status_q == STATUS_OK)) begin
            status_q <= STATUS_RESET;
          end
        end
        STATE_READ_ISSUE: begin
          pointer_q <= pointer_q + 20'd1;
        end
        STATE_READ_WAIT: begin
          if (read_ready) begin
            response_q <= read_data;
          end
          if (read_ready & read_refused) begin
            read_cut_q <= 1'b1;
          end
          if (read_ready & read_refused & (index_q == 8'd0)) begin
            status_q <= STATUS_RESET;
          end
        end
        STATE_READ_SEND: begin
          if (offer_taken) begin
            index_q <= index_q + 8'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // write strobes and read requests
  always_ff @(posedge request_clock) begin
    if (reset) begin
      cond_write <= '0;
      local_write <= 1'b0;
      capture_write <= 1'b0;
      config_write <= 1'b0;
      stage_write <= 1'b0;
      bridge_request <= 1'b0;
      cap_read <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cond_write <= '0;
      local_write <= 1'b0;
      capture_write <= 1'b0;
      config_write <= 1'b0;
      stage_write <= 1'b0;
      bridge_request <= 1'b0;
      cap_read <= 1'b0;
      if ((state_q == STATE_DATA) & data_write) begin
        cfg_addr <= pointer_q[12:0];
        cfg_wdata <= in_data_q;
        case (target_q)
          TARGET_CONFIG: config_write <= 1'b1;
          TARGET_UNIT: begin
            for (int u = 0; u < NUM_COND; u++) begin
              cond_write[u] <= unit_q == 6'(u);
            end
          end
          TARGET_LOCAL: local_write <= 1'b1;
          TARGET_CAPTURE: capture_write <= 1'b1;
          TARGET_SEQUENCER: bridge_request <= 1'b1;
          TARGET_PROGRAM: begin
            stage_write <= ~data_waits;
            bridge_request <= data_waits;
          end
          default: begin
          end
        endcase
      end
      if (state_q == STATE_READ_ISSUE) begin
        cfg_addr <= pointer_q[12:0];
        bridge_request <= issue_bridge;
        cap_read <= issue_capture;
      end
    end
  end

  assign bridge_write = opcode_q == OPCODE_WRITE;
  assign bridge_program = target_q == TARGET_PROGRAM;
  assign bridge_sequencer = bridge_program ? cfg_addr[10:9] : cfg_addr[5:4];

  // response words
  logic        offer_valid;
  logic [31:0] offer_data;
  logic        offer_last;

  always_comb begin
    offer_valid = 1'b0;
    offer_data = response_q;
    offer_last = index_q == count_q;
    if (state_q == STATE_RESPONSE) begin
      offer_valid = 1'b1;
      offer_data = {opcode_q, status_q, 4'h0, address_q};
      offer_last = (opcode_q != OPCODE_READ) | (status_q != STATUS_OK);
    end else if (state_q == STATE_READ_SEND) begin
      offer_valid = 1'b1;
    end
  end

  // pkt_out_ready enables the port registers directly
  logic out_load;
  logic out_valid_next;

  assign out_load = pkt_out_ready | ~pkt_out_valid;
  assign offer_taken = offer_valid & out_load;
  assign out_valid_next = out_load ? offer_valid : pkt_out_valid;

  always_ff @(posedge request_clock) begin
    if (port_reset) begin
      pkt_out_valid <= 1'b0;
      pkt_out_data <= '0;
      pkt_out_last <= 1'b0;
    end else if (out_load) begin
      pkt_out_valid <= offer_valid;
      pkt_out_data <= offer_data;
      pkt_out_last <= offer_last;
    end
  end

  // One word is taken every other cycle, so that it is decoded before the next. A new
  // request waits until the last word of the previous response has left the port.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      pkt_in_ready <= 1'b0;
    end else begin
      pkt_in_ready <= ((state_next == STATE_HEADER) | (state_next == STATE_DATA))
                    & ~(pkt_in_valid & pkt_in_ready)
                    & ~out_valid_next;
    end
  end

endmodule
