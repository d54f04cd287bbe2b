module tsq_sequencer
  import tsq_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [255:0] vector,

  input  logic         access_valid,
  input  logic         access_write,
  input  logic         access_program,
  input  logic [8:0]   access_address,
  input  logic [31:0]  access_wdata,
  input  logic [255:0] access_line,
  output logic [31:0]  access_rdata,

  output logic         running,
  output logic [3:0]   action_trigger,
  output logic         action_capture
);

  logic [5:0]   state_q;
  logic [5:0]   start_state_q;
  logic         running_q;
  logic [255:0] word;

  // literal selectors
  logic [LITERALS-1:0] literal_value;
  logic [LITERALS-1:0] literal_enable;

  always_comb begin
    for (int i = 0; i < LITERALS; i++) begin
      literal_value[i] = vector[word[LITERAL_WIDTH*i +: 8]] ^ word[LITERAL_WIDTH*i + LITERAL_INVERT];
      literal_enable[i] = word[LITERAL_WIDTH*i + LITERAL_ENABLE];
    end
  end

  // branch combines
  logic [3:0] branch0_true;
  logic [3:0] branch1_true;
  logic       branch0_fires;
  logic       branch1_fires;

  // a disabled literal counts as 1 in an and, as 0 in an or
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (word[BRANCH0_COMBINE]) begin
        branch0_true[i] = literal_value[i] & literal_enable[i];
      end else begin
        branch0_true[i] = literal_value[i] | ~literal_enable[i];
      end
      if (word[BRANCH1_COMBINE]) begin
        branch1_true[i] = literal_value[4 + i] & literal_enable[4 + i];
      end else begin
        branch1_true[i] = literal_value[4 + i] | ~literal_enable[4 + i];
      end
    end
  end

  assign branch0_fires = word[BRANCH0_COMBINE] ? |branch0_true : &branch0_true;
  assign branch1_fires = word[BRANCH1_COMBINE] ? |branch1_true : &branch1_true;

  // register commands
  logic register_write;
  logic run_command;
  logic halt_command;
  logic start_write;

  assign register_write = access_valid & ~access_program & access_write;
  assign halt_command = register_write
                      & (access_address[1:0] == SEQUENCER_OFFSET_CTRL)
                      & access_wdata[SEQUENCER_CTRL_HALT];
  assign run_command = register_write
                     & (access_address[1:0] == SEQUENCER_OFFSET_CTRL)
                     & access_wdata[SEQUENCER_CTRL_RUN]
                     & ~access_wdata[SEQUENCER_CTRL_HALT];
  assign start_write = register_write & (access_address[1:0] == SEQUENCER_OFFSET_START);

  // transition
  logic       advance;
  logic       take0;
  logic       take1;
  logic [5:0] next_state;

  assign advance = running_q & ~run_command & ~halt_command;
  assign take0 = advance & branch0_fires;
  assign take1 = advance & ~branch0_fires & branch1_fires;

  always_comb begin
    if (run_command) begin
      next_state = start_state_q;
    end else if (take0) begin
      next_state = word[BRANCH0_NEXT_LSB +: 6];
    end else if (take1) begin
      next_state = word[BRANCH1_NEXT_LSB +: 6];
    end else begin
      next_state = state_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= '0;
      running_q <= 1'b0;
    end else begin
      state_q <= next_state;
      if (run_command) begin
        running_q <= 1'b1;
      end else if (halt_command) begin
        running_q <= 1'b0;
      end else if (take0 & word[BRANCH0_HALT]) begin
        running_q <= 1'b0;
      end else if (take1 & word[BRANCH1_HALT]) begin
        running_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_state_q <= '0;
    end else if (start_write) begin
      start_state_q <= access_wdata[5:0];
    end
  end

  // program memory, read with the next state
  logic       program_access;
  logic       memory_enable;
  logic       memory_write;
  logic [5:0] memory_address;

  assign program_access = access_valid & access_program;
  assign memory_enable = running_q | run_command | program_access;
  assign memory_write = program_access & access_write & ~running_q;
  assign memory_address = program_access ? access_address[8:3] : next_state;

  tsq_program_ram u_program (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (access_line),
    .read_data    (word)
  );

  // read data, sampled by the bridge one cycle after the access
  always_comb begin
    access_rdata = '0;
    if (access_program) begin
      access_rdata = word[32*access_address[2:0] +: 32];
    end else if (access_address[1:0] == SEQUENCER_OFFSET_START) begin
      access_rdata[5:0] = start_state_q;
    end else if (access_address[1:0] == SEQUENCER_OFFSET_STATE) begin
      access_rdata[5:0] = state_q;
      access_rdata[SEQUENCER_STATE_RUNNING] = running_q;
    end
  end

  assign running = running_q;
  // actions of the taken branch, registered by the trigger unit at the transition edge
  always_comb begin
    if (take0) begin
      action_trigger = word[BRANCH0_TRIGGER_LSB +: 4];
      action_capture = word[BRANCH0_CAPTURE];
    end else if (take1) begin
      action_trigger = word[BRANCH1_TRIGGER_LSB +: 4];
      action_capture = word[BRANCH1_CAPTURE];
    end else begin
      action_trigger = '0;
      action_capture = 1'b0;
    end
  end

endmodule
