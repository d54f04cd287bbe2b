package tsq_pkg;

  // identity
  localparam logic [31:0] BLOCK_ID = 32'h5453_5103;

  // request opcodes
  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  // response status
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_STOPPED = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_RESET = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;
  localparam logic [3:0] STATUS_FORMAT = 4'd5;

  // header fields
  localparam int HEADER_OPCODE_LSB = 28;
  localparam int HEADER_COUNT_LSB = 20;
  localparam int ADDRESS_WIDTH = 20;

  // global registers
  localparam logic [19:0] ADDRESS_ID = 20'h00000;
  localparam logic [19:0] ADDRESS_GATES = 20'h00001;
  localparam logic [19:0] ADDRESS_GROUP_POS = 20'h00002;
  localparam logic [19:0] ADDRESS_GROUP_LATENCY = 20'h00003;
  localparam logic [19:0] ADDRESS_STATUS = 20'h00004;
  localparam logic [19:0] ADDRESS_PARAMS = 20'h00005;
  localparam logic [19:0] ADDRESS_LINK_CTRL = 20'h00010;
  localparam logic [19:0] ADDRESS_LINK_STATUS = 20'h00018;

  // windows of the address map
  localparam logic [19:0] ADDRESS_GLOBAL_LAST = 20'h0001F;
  localparam logic [19:0] ADDRESS_UNIT = 20'h00100;
  localparam int MAX_COND = 40;
  localparam int UNIT_REGISTERS = 6;
  localparam logic [2:0] UNIT_OFFSET_COUNT = 3'd5;
  localparam logic [19:0] ADDRESS_LOCAL = 20'h00800;
  localparam logic [19:0] ADDRESS_SEQUENCER = 20'h00900;
  localparam logic [1:0] SEQUENCER_OFFSET_CTRL = 2'd0;
  localparam logic [1:0] SEQUENCER_OFFSET_START = 2'd1;
  localparam logic [1:0] SEQUENCER_OFFSET_STATE = 2'd2;
  localparam logic [19:0] ADDRESS_CAPTURE = 20'h00A00;
  localparam logic [3:0] CAPTURE_OFFSET_CTRL = 4'd0;
  localparam logic [3:0] CAPTURE_OFFSET_STATUS = 4'd2;
  localparam logic [3:0] CAPTURE_OFFSET_TRIG_PTR = 4'd3;
  localparam logic [3:0] CAPTURE_OFFSET_LANE = 4'd8;
  localparam logic [19:0] ADDRESS_PROGRAM = 20'h04000;
  localparam logic [19:0] ADDRESS_CAPTURE_DATA = 20'h10000;

  // block sizes
  localparam int SEQUENCERS = 4;
  localparam int LINKS = 3;
  localparam int VECTOR_WIDTH = 256;
  localparam int LOCAL_WIDTH = 64;
  localparam int PROGRAM_WIDTH = 256;

  // program word layout
  localparam int LITERALS = 8;
  localparam int LITERAL_WIDTH = 10;
  localparam int LITERAL_INVERT = 8;
  localparam int LITERAL_ENABLE = 9;
  localparam int BRANCH0_COMBINE = 80;
  localparam int BRANCH0_NEXT_LSB = 81;
  localparam int BRANCH0_TRIGGER_LSB = 87;
  localparam int BRANCH0_CAPTURE = 91;
  localparam int BRANCH0_HALT = 92;
  localparam int BRANCH1_COMBINE = 93;
  localparam int BRANCH1_NEXT_LSB = 94;
  localparam int BRANCH1_TRIGGER_LSB = 100;
  localparam int BRANCH1_CAPTURE = 104;
  localparam int BRANCH1_HALT = 105;

  // sequencer control bits
  localparam int SEQUENCER_CTRL_RUN = 0;
  localparam int SEQUENCER_CTRL_HALT = 1;
  localparam int SEQUENCER_STATE_RUNNING = 8;

  // training frame
  localparam logic [63:0] TRAINING_FRAME = 64'h3C87_E12D_5A1E_B4C3;

endpackage
