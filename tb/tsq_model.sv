package tsq_model_pkg;

  localparam int NUM_LANES = 16;
  localparam int NUM_SEQ = 4;
  localparam int NUM_LINKS = 3;
  localparam int NUM_STATES = 64;
  localparam int NUM_SELECTS = 64;
  localparam int CAPTURE_DEPTH = 1024;
  localparam int MAX_COND = 40;

  // opcodes and statuses
  localparam bit [3:0] OP_WRITE = 4'd1;
  localparam bit [3:0] OP_READ = 4'd2;
  localparam bit [3:0] ST_OK = 4'd0;
  localparam bit [3:0] ST_STOPPED = 4'd1;
  localparam bit [3:0] ST_BUSY = 4'd2;
  localparam bit [3:0] ST_RESET = 4'd3;
  localparam bit [3:0] ST_ADDRESS = 4'd4;
  localparam bit [3:0] ST_FORMAT = 4'd5;

  // address map
  localparam bit [19:0] A_ID = 20'h00000;
  localparam bit [19:0] A_GATES = 20'h00001;
  localparam bit [19:0] A_GROUP_POS = 20'h00002;
  localparam bit [19:0] A_GROUP_LATENCY = 20'h00003;
  localparam bit [19:0] A_STATUS = 20'h00004;
  localparam bit [19:0] A_PARAMS = 20'h00005;
  localparam bit [19:0] A_LINK_CTRL = 20'h00010;
  localparam bit [19:0] A_LINK_STATUS = 20'h00018;
  localparam bit [19:0] A_UNIT = 20'h00100;
  localparam bit [19:0] A_SELECT = 20'h00800;
  localparam bit [19:0] A_SEQ = 20'h00900;
  localparam bit [19:0] A_CAPTURE = 20'h00A00;
  localparam bit [19:0] A_PROGRAM = 20'h04000;
  localparam bit [19:0] A_CAPTURE_DATA = 20'h10000;

  localparam bit [31:0] ID_VALUE = 32'h5453_5102;

  // unit register offsets
  localparam int U_CTRL = 0;
  localparam int U_MASK = 1;
  localparam int U_LOW = 2;
  localparam int U_HIGH = 3;
  localparam int U_THRESHOLD = 4;
  localparam int U_COUNT = 5;

  // sequencer and capture register offsets
  localparam int S_CTRL = 0;
  localparam int S_START = 1;
  localparam int S_STATE = 2;
  localparam int C_CTRL = 0;
  localparam int C_POST = 1;
  localparam int C_STATUS = 2;
  localparam int C_TRIG_PTR = 3;
  localparam int C_LANE = 8;

  // training frames, beat 0 in the low bits
  localparam bit [63:0] FIXED_FRAME = {16'h3C87, 16'hE12D, 16'h5A1E, 16'hB4C3};
  localparam bit [63:0] NUMBERED_FRAME = {16'h3C78, 16'hE12D, 16'h5A1E, 16'hB400};

  // the training frame of step s, numbered with s mod 256 unless fixed
  function automatic bit [63:0] training_frame(bit fixed, int s);
    if (fixed)
      return FIXED_FRAME;
    return NUMBERED_FRAME | 64'(s & 255);
  endfunction

  // program word fields
  function automatic bit [9:0] literal(bit [7:0] index, bit invert, bit enable);
    return {enable, invert, index};
  endfunction

  function automatic bit [12:0] branch(bit combine, bit [5:0] next, bit [3:0] trigger, bit capture, bit halt);
    return {halt, capture, trigger, next, combine};
  endfunction

  function automatic bit [255:0] program_word(bit [9:0] literals [8], bit [12:0] branch0, bit [12:0] branch1,
                                              bit [149:0] spare);
    bit [255:0] word;
    word = '0;
    for (int i = 0; i < 8; i++)
      word[10*i +: 10] = literals[i];
    word[92:80] = branch0;
    word[105:93] = branch1;
    word[255:106] = spare;
    return word;
  endfunction

  function automatic bit [31:0] header(bit [3:0] opcode, int count, bit [19:0] address);
    bit [7:0] count_field;
    count_field = 8'(count);
    return {opcode, count_field, address};
  endfunction

  function automatic string status_name(bit [3:0] status);
    case (status)
      ST_OK: return "OK";
      ST_STOPPED: return "STOPPED";
      ST_BUSY: return "BUSY";
      ST_RESET: return "RESET";
      ST_ADDRESS: return "ADDRESS";
      ST_FORMAT: return "FORMAT";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  // a configuration write as the datapath takes it, once its data word has moved
  localparam int EFFECT_COMMIT = 1;
  localparam int EFFECT_CLEAR = 2;
  localparam int EFFECT_SELECT = 3;
  localparam int EFFECT_LINK = 4;
  localparam int EFFECT_GROUP_POS = 5;
  localparam int EFFECT_GATES = 6;
  localparam int EFFECT_CAP_LANE = 7;
  localparam int EFFECT_CAP_CTRL = 8;

  class tsq_effect;
    int kind;
    int index;
    bit [31:0] value;
    bit [31:0] mask;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] threshold;
    // pkt_clk edge at which the data word moved, and the step from which it applies
    int moved;
    int step;
  endclass

  // one request as it crosses the port
  class tsq_packet;
    bit [31:0] words[$];
    bit last[$];
    // per word: a SEQ_CTRL command (4q + run/halt bits) that the word carries, else -1
    int command[$];
    // per word: the write's effect on the datapath, else null
    tsq_effect effect[$];

    function void add(bit [31:0] word, bit is_last);
      words.push_back(word);
      last.push_back(is_last);
    endfunction
  endclass

  // one request handed to the port master
  class tsq_transfer;
    tsq_packet request;
    tsq_packet response;
    bit check_data;
    bit check_status;
    bit aborted;
    bit done;
  endclass

  class tsq_model;
    int num_cond;

    // global registers
    bit [2:0] gates;
    bit [1:0] group_pos;
    bit [4:0] group_latency;
    bit link_enable[NUM_LINKS];
    bit link_training[NUM_LINKS];
    bit link_fixed[NUM_LINKS];
    bit [1:0] link_pos[NUM_LINKS];

    // condition units
    bit unit_enable[MAX_COND];
    bit [3:0] unit_lane[MAX_COND];
    bit [31:0] unit_mask[MAX_COND];
    bit [31:0] unit_low[MAX_COND];
    bit [31:0] unit_high[MAX_COND];
    bit [31:0] unit_threshold[MAX_COND];
    bit [31:0] unit_count[MAX_COND];
    bit shadow_enable[MAX_COND];
    bit [3:0] shadow_lane[MAX_COND];
    bit [31:0] shadow_mask[MAX_COND];
    bit [31:0] shadow_low[MAX_COND];
    bit [31:0] shadow_high[MAX_COND];
    bit [31:0] shadow_threshold[MAX_COND];
    bit [6:0] select[NUM_SELECTS];

    // settings in use by the datapath, which follow the registers at the steps that the
    // specification gives for each
    bit [6:0] active_select[NUM_SELECTS];
    bit frame_link_enable[NUM_LINKS];
    bit frame_link_training[NUM_LINKS];
    bit frame_link_fixed[NUM_LINKS];
    bit [1:0] vector_group_pos;
    bit vector_link_enable[NUM_LINKS];
    bit [1:0] vector_link_pos[NUM_LINKS];

    // gate setting in effect from each step on, since the last rst_fast_n
    int gate_step[$];
    bit [2:0] gate_value[$];

    // sequencers
    bit seq_running[NUM_SEQ];
    bit [5:0] seq_start[NUM_SEQ];
    bit [5:0] seq_state[NUM_SEQ];
    bit [255:0] program_mem[NUM_SEQ][NUM_STATES];
    bit [31:0] staged[NUM_SEQ][7];
    bit qtr_in_reset;

    // capture ring
    bit [3:0] cap_lane[8];
    bit [3:0] active_cap_lane[8];
    bit [9:0] cap_post;
    bit cap_running;
    bit cap_triggered;
    bit cap_wrapped;
    bit [9:0] cap_wptr;
    bit [9:0] cap_trig_ptr;
    int cap_post_left;
    bit [255:0] cap_mem[CAPTURE_DEPTH];

    function new(int num_cond);
      this.num_cond = num_cond;
      for (int q = 0; q < NUM_SEQ; q++)
        for (int a = 0; a < NUM_STATES; a++)
          program_mem[q][a] = '0;
      reset_fast();
    endfunction

    // reset outcomes
    function void reset_fast();
      gates = 3'b111;
      gate_step.delete();
      gate_value.delete();
      qtr_in_reset = 0;
      reset_half();
      reset_qtr();
    endfunction

    function void reset_half();
      group_pos = 0;
      group_latency = 0;
      vector_group_pos = 0;
      for (int k = 0; k < NUM_LINKS; k++) begin
        link_enable[k] = 0;
        link_training[k] = 0;
        link_fixed[k] = 0;
        link_pos[k] = 0;
        frame_link_enable[k] = 0;
        frame_link_training[k] = 0;
        frame_link_fixed[k] = 0;
        vector_link_enable[k] = 0;
        vector_link_pos[k] = 0;
      end
      for (int u = 0; u < MAX_COND; u++) begin
        unit_enable[u] = 0;
        unit_lane[u] = 0;
        unit_mask[u] = 0;
        unit_low[u] = '1;
        unit_high[u] = 0;
        unit_threshold[u] = '1;
        unit_count[u] = 0;
        shadow_enable[u] = 0;
        shadow_lane[u] = 0;
        shadow_mask[u] = 0;
        shadow_low[u] = '1;
        shadow_high[u] = 0;
        shadow_threshold[u] = '1;
      end
      for (int j = 0; j < NUM_SELECTS; j++) begin
        select[j] = 0;
        active_select[j] = 0;
      end
      for (int k = 0; k < 8; k++) begin
        cap_lane[k] = 0;
        active_cap_lane[k] = 0;
      end
      cap_post = 0;
      cap_running = 0;
      cap_triggered = 0;
      cap_wrapped = 0;
      cap_wptr = 0;
      cap_trig_ptr = 0;
      cap_post_left = -1;
    endfunction

    function void reset_qtr();
      for (int q = 0; q < NUM_SEQ; q++) begin
        seq_running[q] = 0;
        seq_start[q] = 0;
        seq_state[q] = 0;
      end
    endfunction

    // gates
    function void gates_from(int s, bit [2:0] value);
      while (gate_step.size() > 0 && gate_step[$] >= s) begin
        void'(gate_step.pop_back());
        void'(gate_value.pop_back());
      end
      gate_step.push_back(s);
      gate_value.push_back(value);
    endfunction

    function bit [2:0] gates_in(int s);
      bit [2:0] value;
      value = 3'b111;
      foreach (gate_step[i])
        if (gate_step[i] <= s)
          value = gate_value[i];
      return value;
    endfunction

    // sample k of step s needs the probe branch at its beats and the data branch where
    // it enters the sample register
    function bit sample_taken(int s, int k);
      return gates_in(s + k)[0] && gates_in(s + 1)[1];
    endfunction

    // The local bits of step s reach the links and the own slot only if the data branch
    // ran in steps s to s + 3. The history starts empty at every rst_fast_n release.
    function bit bits_live(int s);
      if (s < 2)
        return 0;
      for (int i = 0; i < 4; i++)
        if (!gates_in(s + i)[1])
          return 0;
      return 1;
    endfunction

    // condition units
    function bit unit_match(int u, bit [511:0] sample);
      bit [31:0] lane;
      lane = sample[32*unit_lane[u] +: 32] & unit_mask[u];
      return (unit_low[u] <= lane) && (lane <= unit_high[u]);
    endfunction

    // one step of every unit: bit 2u is matched, bit 2u+1 reached
    function bit [2*MAX_COND-1:0] step_units(bit [511:0] sample0, bit valid0, bit [511:0] sample1, bit valid1);
      bit [2*MAX_COND-1:0] bits;
      bits = '0;
      for (int u = 0; u < num_cond; u++) begin
        bit match0;
        bit match1;
        bit [32:0] sum;
        if (!unit_enable[u])
          continue;
        match0 = valid0 && unit_match(u, sample0);
        match1 = valid1 && unit_match(u, sample1);
        sum = {1'b0, unit_count[u]} + 33'(match0) + 33'(match1);
        unit_count[u] = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        bits[2*u] = match0 | match1;
        bits[2*u+1] = unit_count[u] >= unit_threshold[u];
      end
      return bits;
    endfunction

    function bit [63:0] local_bits(bit [2*MAX_COND-1:0] unit_bits, bit [3:0] trig);
      bit [63:0] bits;
      bits = '0;
      for (int j = 0; j < NUM_SELECTS; j++) begin
        int index;
        index = active_select[j];
        if (index == 0)
          bits[j] = 0;
        else if (index <= 2 * num_cond)
          bits[j] = unit_bits[index-1];
        else if (index <= 2 * num_cond + 4)
          bits[j] = trig[index-1-2*num_cond];
        else
          bits[j] = 0;
      end
      return bits;
    endfunction

    // links and exchange
    function bit [63:0] tx_frame(int k, int s, bit [63:0] local_value, bit live);
      if (!frame_link_enable[k])
        return '0;
      if (frame_link_training[k])
        return training_frame(frame_link_fixed[k], s);
      return live ? local_value : 64'h0;
    endfunction

    // The hold that loads at E(s) + 19 + L is compared with the training frame that the
    // partner sends in step s, by the receiver's own count, with the link settings of the
    // frame of step s.
    function bit hold_aligned(bit [2:0] setting, int s, bit [63:0] hold);
      bit enable;
      bit training;
      bit fixed;
      {fixed, training, enable} = setting;
      return enable && training && hold == training_frame(fixed, s);
    endfunction

    function bit [2:0] frame_setting(int k);
      return {frame_link_fixed[k], frame_link_training[k], frame_link_enable[k]};
    endfunction

    function bit [255:0] vector(bit [63:0] local_value, bit live, bit [63:0] rx_frame [NUM_LINKS]);
      bit [255:0] value;
      value = '0;
      if (live)
        value[64*vector_group_pos +: 64] = local_value;
      for (int k = 0; k < NUM_LINKS; k++)
        if (vector_link_enable[k])
          value[64*vector_link_pos[k] +: 64] |= rx_frame[k];
      return value;
    endfunction

    function int local_delay_steps();
      return 2 + (int'(group_latency) + 3) / 4;
    endfunction

    // sequencers
    function bit branch_fires(bit [255:0] word, int b, bit [255:0] value);
      bit combine;
      bit result;
      combine = word[80 + 13*b];
      result = combine ? 1'b0 : 1'b1;
      for (int i = 4*b; i < 4*b + 4; i++) begin
        bit [9:0] lit;
        bit term;
        lit = word[10*i +: 10];
        if (!lit[9])
          continue;
        term = value[lit[7:0]] ^ lit[8];
        result = combine ? (result | term) : (result & term);
      end
      return result;
    endfunction

    // a sequencer in hold takes a command at this edge instead of its transition
    function void step_sequencers(bit [255:0] value, bit [NUM_SEQ-1:0] hold, output bit [3:0] trigger,
                                  output bit capture);
      trigger = 0;
      capture = 0;
      for (int q = 0; q < NUM_SEQ; q++) begin
        bit [255:0] word;
        bit [12:0] taken;
        if (!seq_running[q] || hold[q])
          continue;
        word = program_mem[q][seq_state[q]];
        if (branch_fires(word, 0, value))
          taken = word[92:80];
        else if (branch_fires(word, 1, value))
          taken = word[105:93];
        else
          continue;
        seq_state[q] = taken[6:1];
        trigger |= taken[10:7];
        capture |= taken[11];
        if (taken[12])
          seq_running[q] = 0;
      end
    endfunction

    // capture ring
    function bit [255:0] capture_entry(bit [511:0] sample);
      bit [255:0] entry;
      for (int k = 0; k < 8; k++)
        entry[32*k +: 32] = sample[32*active_cap_lane[k] +: 32];
      return entry;
    endfunction

    function void capture_sample(bit [511:0] sample);
      if (!cap_running)
        return;
      cap_mem[cap_wptr] = capture_entry(sample);
      if (cap_wptr == 10'd1023)
        cap_wrapped = 1;
      cap_wptr = cap_wptr + 1;
      if (cap_post_left > 0)
        cap_post_left--;
      if (cap_post_left == 0) begin
        cap_running = 0;
        cap_post_left = -1;
      end
    endfunction

    // the trigger takes the next stored sample as the trigger sample
    function void capture_trigger();
      if (!cap_running || cap_triggered)
        return;
      cap_triggered = 1;
      cap_trig_ptr = cap_wptr;
      cap_post_left = int'(cap_post) + 1;
    endfunction

    // packet port decode
    function bit [3:0] access_status(bit [19:0] address, bit is_write, output int kind);
      kind = 0;
      if (address == A_ID || address == A_STATUS || address == A_PARAMS)
        return is_write ? ST_ADDRESS : ST_OK;
      if (address >= A_GATES && address <= A_GROUP_LATENCY)
        return ST_OK;
      if (address >= A_LINK_CTRL && address < A_LINK_CTRL + NUM_LINKS)
        return ST_OK;
      if (address >= A_LINK_STATUS && address < A_LINK_STATUS + NUM_LINKS)
        return is_write ? ST_ADDRESS : ST_OK;
      if (address >= A_UNIT && address < A_UNIT + 8 * num_cond) begin
        int offset;
        offset = address[2:0];
        if (offset > U_COUNT)
          return ST_ADDRESS;
        if (offset == U_COUNT && !gates[1])
          return ST_STOPPED;
        return ST_OK;
      end
      if (address >= A_SELECT && address < A_SELECT + NUM_SELECTS)
        return ST_OK;
      if (address >= A_SEQ && address < A_SEQ + 16 * NUM_SEQ) begin
        int offset;
        offset = address[3:0];
        kind = 1;
        if (offset > S_STATE)
          return ST_ADDRESS;
        if (offset == S_STATE && is_write)
          return ST_ADDRESS;
        if (!gates[2])
          return ST_STOPPED;
        if (qtr_in_reset)
          return ST_RESET;
        return ST_OK;
      end
      if (address >= A_CAPTURE && address < A_CAPTURE + 16) begin
        int offset;
        offset = address[3:0];
        if (offset > C_TRIG_PTR && offset < C_LANE)
          return ST_ADDRESS;
        if ((offset == C_STATUS || offset == C_TRIG_PTR) && is_write)
          return ST_ADDRESS;
        if (offset == C_CTRL && is_write && !gates[1])
          return ST_STOPPED;
        return ST_OK;
      end
      if (address >= A_PROGRAM && address < A_PROGRAM + 512 * NUM_SEQ) begin
        int q;
        q = (address - A_PROGRAM) / 512;
        kind = 2;
        if (!gates[2])
          return ST_STOPPED;
        if (qtr_in_reset)
          return ST_RESET;
        if (seq_running[q])
          return ST_BUSY;
        return ST_OK;
      end
      if (address >= A_CAPTURE_DATA && address < A_CAPTURE_DATA + 8 * CAPTURE_DEPTH) begin
        kind = 3;
        if (is_write)
          return ST_ADDRESS;
        if (!gates[1])
          return ST_STOPPED;
        if (cap_running)
          return ST_BUSY;
        return ST_OK;
      end
      return ST_ADDRESS;
    endfunction

    // the window that a burst must stay within
    function bit window(bit [19:0] address, output int base, output int size);
      base = address;
      size = 1;
      if (address < 20'h00020) begin
        base = 0;
        size = 32;
      end else if (address >= A_UNIT && address < A_UNIT + 8 * MAX_COND) begin
        base = address & ~20'h7;
        size = 8;
      end else if (address >= A_SELECT && address < A_SELECT + NUM_SELECTS) begin
        base = A_SELECT;
        size = NUM_SELECTS;
      end else if (address >= A_SEQ && address < A_SEQ + 16 * NUM_SEQ) begin
        base = address & ~20'hF;
        size = 16;
      end else if (address >= A_CAPTURE && address < A_CAPTURE + 16) begin
        base = A_CAPTURE;
        size = 16;
      end else if (address >= A_PROGRAM && address < A_PROGRAM + 512 * NUM_SEQ) begin
        base = address & ~20'h1FF;
        size = 512;
      end else if (address >= A_CAPTURE_DATA && address < A_CAPTURE_DATA + 8 * CAPTURE_DEPTH) begin
        base = A_CAPTURE_DATA;
        size = 8 * CAPTURE_DEPTH;
      end else
        return 0;
      return 1;
    endfunction

    function bit [31:0] read_register(bit [19:0] address);
      if (address == A_ID)
        return ID_VALUE;
      if (address == A_GATES)
        return {29'h0, gates};
      if (address == A_GROUP_POS)
        return {30'h0, group_pos};
      if (address == A_GROUP_LATENCY)
        return {27'h0, group_latency};
      if (address == A_STATUS) begin
        bit [31:0] value;
        value = {29'h0, gates};
        value[4] = qtr_in_reset;
        for (int q = 0; q < NUM_SEQ; q++)
          value[8+q] = seq_running[q];
        return value;
      end
      if (address == A_PARAMS)
        return 32'(num_cond);
      if (address >= A_LINK_CTRL && address < A_LINK_CTRL + NUM_LINKS) begin
        int k;
        k = address - A_LINK_CTRL;
        return {26'h0, link_pos[k], 1'b0, link_fixed[k], link_training[k], link_enable[k]};
      end
      if (address >= A_UNIT && address < A_UNIT + 8 * num_cond) begin
        int u;
        u = (address - A_UNIT) / 8;
        case (int'(address[2:0]))
          U_CTRL: return {24'h0, shadow_lane[u], 3'b000, shadow_enable[u]};
          U_MASK: return shadow_mask[u];
          U_LOW: return shadow_low[u];
          U_HIGH: return shadow_high[u];
          U_THRESHOLD: return shadow_threshold[u];
          U_COUNT: return unit_count[u];
          default: return 0;
        endcase
      end
      if (address >= A_SELECT && address < A_SELECT + NUM_SELECTS)
        return {25'h0, select[address - A_SELECT]};
      if (address >= A_SEQ && address < A_SEQ + 16 * NUM_SEQ) begin
        int q;
        q = (address - A_SEQ) / 16;
        case (int'(address[3:0]))
          S_START: return {26'h0, seq_start[q]};
          S_STATE: return {23'h0, seq_running[q], 2'b00, seq_state[q]};
          default: return 0;
        endcase
      end
      if (address >= A_CAPTURE && address < A_CAPTURE + 16) begin
        int offset;
        offset = address[3:0];
        if (offset == C_POST)
          return {22'h0, cap_post};
        if (offset == C_STATUS)
          return {6'h0, cap_wptr, 13'h0, cap_wrapped, cap_triggered, cap_running};
        if (offset == C_TRIG_PTR)
          return {22'h0, cap_trig_ptr};
        if (offset >= C_LANE)
          return {28'h0, cap_lane[offset-C_LANE]};
        return 0;
      end
      if (address >= A_PROGRAM && address < A_PROGRAM + 512 * NUM_SEQ) begin
        int q;
        int a;
        q = (address - A_PROGRAM) / 512;
        a = ((address - A_PROGRAM) % 512) / 8;
        return program_mem[q][a][32*address[2:0] +: 32];
      end
      if (address >= A_CAPTURE_DATA && address < A_CAPTURE_DATA + 8 * CAPTURE_DEPTH)
        return cap_mem[(address - A_CAPTURE_DATA) / 8][32*address[2:0] +: 32];
      return 0;
    endfunction

    function tsq_effect new_effect(int kind, int index, bit [31:0] value);
      tsq_effect effect;
      effect = new();
      effect.kind = kind;
      effect.index = index;
      effect.value = value;
      return effect;
    endfunction

    // the register takes the value at once; what the datapath uses changes with the effect
    function tsq_effect write_register(bit [19:0] address, bit [31:0] data);
      tsq_effect effect;
      effect = null;
      if (address == A_GATES) begin
        gates = data[2:0];
        effect = new_effect(EFFECT_GATES, 0, data);
      end else if (address == A_GROUP_POS) begin
        group_pos = data[1:0];
        effect = new_effect(EFFECT_GROUP_POS, 0, data);
      end else if (address == A_GROUP_LATENCY)
        group_latency = data[4:0];
      else if (address >= A_LINK_CTRL && address < A_LINK_CTRL + NUM_LINKS) begin
        int k;
        k = address - A_LINK_CTRL;
        link_enable[k] = data[0];
        link_training[k] = data[1];
        link_fixed[k] = data[2];
        link_pos[k] = data[5:4];
        effect = new_effect(EFFECT_LINK, k, data);
      end else if (address >= A_UNIT && address < A_UNIT + 8 * num_cond) begin
        int u;
        u = (address - A_UNIT) / 8;
        case (int'(address[2:0]))
          U_CTRL: begin
            shadow_enable[u] = data[0];
            shadow_lane[u] = data[7:4];
            effect = new_effect(EFFECT_COMMIT, u, data);
            effect.mask = shadow_mask[u];
            effect.low = shadow_low[u];
            effect.high = shadow_high[u];
            effect.threshold = shadow_threshold[u];
          end
          U_MASK: shadow_mask[u] = data;
          U_LOW: shadow_low[u] = data;
          U_HIGH: shadow_high[u] = data;
          U_THRESHOLD: shadow_threshold[u] = data;
          U_COUNT: effect = new_effect(EFFECT_CLEAR, u, data);
          default: ;
        endcase
      end else if (address >= A_SELECT && address < A_SELECT + NUM_SELECTS) begin
        select[address - A_SELECT] = data[6:0];
        effect = new_effect(EFFECT_SELECT, address - A_SELECT, data);
      end else if (address >= A_SEQ && address < A_SEQ + 16 * NUM_SEQ) begin
        int q;
        q = (address - A_SEQ) / 16;
        case (int'(address[3:0]))
          S_START: seq_start[q] = data[5:0];
          default: ;
        endcase
      end else if (address >= A_CAPTURE && address < A_CAPTURE + 16) begin
        int offset;
        offset = address[3:0];
        if (offset == C_CTRL) begin
          effect = new_effect(EFFECT_CAP_CTRL, 0, data);
          if (data[1]) begin
            cap_running = 0;
            cap_post_left = -1;
          end else if (data[0]) begin
            cap_running = 1;
            cap_triggered = 0;
            cap_wrapped = 0;
            cap_wptr = 0;
            cap_trig_ptr = 0;
            cap_post_left = -1;
          end
        end else if (offset == C_POST)
          cap_post = data[9:0];
        else if (offset >= C_LANE) begin
          cap_lane[offset-C_LANE] = data[3:0];
          effect = new_effect(EFFECT_CAP_LANE, offset - C_LANE, data);
        end
      end else if (address >= A_PROGRAM && address < A_PROGRAM + 512 * NUM_SEQ) begin
        int q;
        int a;
        int w;
        q = (address - A_PROGRAM) / 512;
        a = ((address - A_PROGRAM) % 512) / 8;
        w = address[2:0];
        if (w < 7)
          staged[q][w] = data;
        else begin
          bit [255:0] line;
          for (int i = 0; i < 7; i++)
            line[32*i +: 32] = staged[q][i];
          line[255:224] = data;
          program_mem[q][a] = line;
        end
      end
      return effect;
    endfunction

    // effects, each applied by the bench at the step that the specification gives
    function void apply_unit(tsq_effect effect);
      int u;
      u = effect.index;
      if (effect.kind == EFFECT_CLEAR) begin
        unit_count[u] = 0;
        return;
      end
      unit_enable[u] = effect.value[0];
      unit_lane[u] = effect.value[7:4];
      unit_mask[u] = effect.mask;
      unit_low[u] = effect.low;
      unit_high[u] = effect.high;
      unit_threshold[u] = effect.threshold;
    endfunction

    function void apply_cap_lane(tsq_effect effect);
      active_cap_lane[effect.index] = effect.value[3:0];
    endfunction

    function void apply_select(tsq_effect effect);
      active_select[effect.index] = effect.value[6:0];
    endfunction

    function void apply_frame_link(tsq_effect effect);
      frame_link_enable[effect.index] = effect.value[0];
      frame_link_training[effect.index] = effect.value[1];
      frame_link_fixed[effect.index] = effect.value[2];
    endfunction

    function void apply_vector(tsq_effect effect);
      if (effect.kind == EFFECT_GROUP_POS)
        vector_group_pos = effect.value[1:0];
      else begin
        vector_link_enable[effect.index] = effect.value[0];
        vector_link_pos[effect.index] = effect.value[5:4];
      end
    endfunction

    // a SEQ_CTRL command, applied at the clk_qtr edge at which it reaches the sequencer
    function void seq_command(int q, bit [1:0] data);
      if (data[1])
        seq_running[q] = 0;
      else if (data[0]) begin
        seq_running[q] = 1;
        seq_state[q] = seq_start[q];
      end
    endfunction

    // expected response to one request; writes other than SEQ_CTRL take effect in the model
    function void request(tsq_packet packet, output tsq_packet response);
      bit [31:0] head;
      bit [3:0] opcode;
      int count;
      bit [19:0] address;
      bit [3:0] status;
      int base;
      int size;
      int data_words;
      bit is_write;
      bit stopped;
      bit in_reset;
      bit busy;
      bit unmapped;

      response = new();
      head = packet.words[0];
      opcode = head[31:28];
      count = int'(head[27:20]) + 1;
      address = head[19:0];
      data_words = packet.words.size() - 1;
      is_write = opcode == OP_WRITE;
      packet.command.delete();
      packet.effect.delete();
      foreach (packet.words[i]) begin
        packet.command.push_back(-1);
        packet.effect.push_back(null);
      end

      // decided at the header for the whole burst
      unmapped = 0;
      stopped = 0;
      in_reset = 0;
      busy = 0;
      for (int i = 0; i < count; i++) begin
        int kind;
        bit [3:0] word_status;
        word_status = access_status(address + 20'(i), is_write, kind);
        unmapped |= word_status == ST_ADDRESS;
        stopped |= word_status == ST_STOPPED;
        in_reset |= word_status == ST_RESET;
        busy |= word_status == ST_BUSY;
      end
      if (!is_write && opcode != OP_READ)
        status = ST_FORMAT;
      else if (!window(address, base, size))
        status = ST_ADDRESS;
      else if (int'(address) + count > base + size)
        status = ST_FORMAT;
      else if (unmapped)
        status = ST_ADDRESS;
      else if (stopped)
        status = ST_STOPPED;
      else if (in_reset)
        status = ST_RESET;
      else if (busy)
        status = ST_BUSY;
      else
        status = ST_OK;
      if (packet.last[0] == is_write)
        status = ST_FORMAT;

      // a length error is seen as the words arrive: the words received are written
      if (is_write && status == ST_OK) begin
        for (int i = 0; i < count && i < data_words; i++) begin
          bit [19:0] target;
          target = address + 20'(i);
          if (target >= A_SEQ && target < A_SEQ + 16 * NUM_SEQ && target[3:0] == 4'(S_CTRL))
            packet.command[1+i] = 4 * int'((target - A_SEQ) / 16) + int'(packet.words[1+i][1:0]);
          else
            packet.effect[1+i] = write_register(target, packet.words[1+i]);
        end
      end
      if (is_write && data_words != count)
        status = ST_FORMAT;

      response.add({opcode, status, 4'h0, address}, 1);
      if (status != ST_OK || is_write)
        return;
      response.last[0] = 0;
      for (int i = 0; i < count; i++)
        response.add(read_register(address + 20'(i)), i == count - 1);
    endfunction

  endclass

endpackage
