`timescale 1ns/1ps

module napier_tsq_tb;

  import tsq_model_pkg::*;

  // design ports
  logic clk_fast = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic rst_fast_n = 0;
  logic rst_half_n = 0;
  logic rst_qtr_n = 0;
  logic [255:0] probe_data = '0;
  logic probe_valid = 0;
  logic [15:0] link_rx0 = '0;
  logic [15:0] link_rx1 = '0;
  logic [15:0] link_rx2 = '0;
  wire [15:0] link_tx0;
  wire [15:0] link_tx1;
  wire [15:0] link_tx2;
  wire pkt_clk;
  wire trig_clk;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_valid = 0;
  logic pkt_in_last = 0;
  logic pkt_out_ready = 0;
  wire pkt_in_ready;
  wire pkt_out_valid;
  wire pkt_out_last;
  wire [31:0] pkt_out_data;
  logic [3:0] trig_in = '0;
  wire [3:0] trig_out;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  napier_tsq dut (
    .clk_fast(clk_fast),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_fast_n(rst_fast_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .probe_data(probe_data),
    .probe_valid(probe_valid),
    .link_rx0(link_rx0),
    .link_rx1(link_rx1),
    .link_rx2(link_rx2),
    .link_tx0(link_tx0),
    .link_tx1(link_tx1),
    .link_tx2(link_tx2),
    .pkt_clk(pkt_clk),
    .pkt_in_data(pkt_in_data),
    .pkt_in_valid(pkt_in_valid),
    .pkt_in_last(pkt_in_last),
    .pkt_out_ready(pkt_out_ready),
    .pkt_in_ready(pkt_in_ready),
    .pkt_out_data(pkt_out_data),
    .pkt_out_valid(pkt_out_valid),
    .pkt_out_last(pkt_out_last),
    .trig_clk(trig_clk),
    .trig_in(trig_in),
    .trig_out(trig_out),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real period_ns = 0.8333;
  real drive_ns;
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng = 32'h1234_5678;
  int errors = 0;
  int checks = 0;
  tsq_model model;
  int num_cond = 0;

  localparam int NEVER = 32'h3fff_ffff;

  // random numbers
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s: %s", now(), message);
  endfunction

  function automatic void expect_equal(string what, longint unsigned seen, longint unsigned wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s: got %0h, expected %0h", what, seen, wanted));
  endfunction

  // clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    drive_ns = period_ns / 4.0;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd17);
    for (int i = 0; i < 8; i++)
      void'(rand32());
    forever #(period_ns / 2.0) clk_fast = ~clk_fast;
  end

  bit scan_phase = 0;
  bit trace = 0;
  int watchdog_cycles = 200000;
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace = $test$plusargs("trace");
    #1;
    #(period_ns * watchdog_cycles);
    $display("ERROR %s: watchdog expired in test %s", now(), test_name);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // timebase: edge 0 is the first clk_fast edge that samples rst_fast_n high
  int edge_count = -1;
  int reset_edges = 0;
  int fast_assert_edge_total = 0;
  int total_edges = 0;
  int epoch = 0;

  function automatic int current_step();
    return edge_count < 4 ? -1 : (edge_count - 4) / 4;
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_fast);
    #(drive_ns / 2.0);
  endtask

  task automatic wait_until_step(int s);
    while (current_step() < s) begin
      @(posedge clk_fast);
      #(drive_ns / 2.0);
    end
  endtask

  task automatic wait_steps(int n);
    int target;
    target = current_step() + n;
    wait_until_step(target);
  endtask

  // values just before each clk_fast rising edge
  logic neg_ready;
  logic neg_out_valid;
  logic neg_out_last;
  logic [31:0] neg_out_data;
  logic neg_in_valid = 0;
  logic neg_out_ready = 0;
  logic [3:0] neg_trig_out;

  always @(negedge clk_fast) if (!scan_phase) begin
    neg_ready = pkt_in_ready;
    neg_out_valid = pkt_out_valid;
    neg_out_last = pkt_out_last;
    neg_out_data = pkt_out_data;
    neg_in_valid = pkt_in_valid;
    neg_out_ready = pkt_out_ready;
    neg_trig_out = trig_out;
  end

  // forwarded clock edges, counted separately to catch glitches
  int pkt_posedges = 0;
  int trig_posedges = 0;
  int pkt_rises = 0;
  int trig_rises = 0;
  int edge_slip_pkt = 0;
  int edge_slip_trig = 0;
  // counted once the power-on reset has stopped the divided clocks
  always @(posedge pkt_clk)
    if (total_edges > 20)
      pkt_posedges++;
  always @(posedge trig_clk)
    if (total_edges > 20)
      trig_posedges++;

  // trig_clk follows qtr_run step by step
  // A GATES write whose data word moves at pkt_clk edge w is in effect from step n, the
  // first with E(n) > w + 4, so trig_clk rises at E(n - 1) and not at E(n) when it clears
  // qtr_run. The check holds from the first step whose setting the model knows exactly,
  // and stops when a GATES write passes that the model does not follow.
  int gates_known_step = 0;
  int qtr_stop_cycles = 0;

  function automatic bit gates_known(int s);
    return gates_known_step != NEVER && s >= gates_known_step;
  endfunction

  function automatic void gates_unknown();
    gates_known_step = NEVER;
  endfunction

  function automatic bit qtr_stop_checked();
    return !scan_phase && edge_count >= 8 && gates_known(current_step()) && !model.gates_in(current_step())[2];
  endfunction

  always @(posedge clk_fast) begin
    #(drive_ns);
    if (qtr_stop_checked()) begin
      qtr_stop_cycles++;
      checks++;
      if (trig_clk !== 1'b0)
        fail($sformatf("trig_clk %b while qtr_run is 0, in step %0d", trig_clk, current_step()));
    end
  end

  // Reset windows seen from the pins. Edge H1 is the first pkt_clk rise after a pin
  // changes, Q1 the first trig_clk rise after H3 of rst_qtr_n.
  bit half_pin_low = 1;
  bit qtr_pin_low = 1;
  real half_change_ns = 0;
  real qtr_change_ns = 0;
  int half_rises = 0;
  int qtr_half_rises = 0;
  real qtr_h3_ns = 0;
  int qtr_rises = NEVER;

  // clk_half logic: in reset from H4 of the fall to H3 of the rise
  function automatic bit half_logic_in_reset_at_rise();
    if (edge_count >= 0 && edge_count <= 10 || edge_count < 0 && reset_edges >= 8)
      return 1;
    return half_pin_low ? half_rises >= 4 : half_rises <= 3;
  endfunction

  // clk_qtr logic: in reset from Q3 of the fall to Q2 of the rise
  function automatic bit qtr_logic_in_reset_at_rise();
    if (edge_count >= 0 && edge_count <= 8)
      return 1;
    return qtr_pin_low ? qtr_rises != NEVER && qtr_rises >= 3 : qtr_rises == NEVER || qtr_rises <= 2;
  endfunction

  // probe source
  bit probe_on = 0;
  int valid_percent = 100;
  int pool_percent = 0;
  bit [31:0] pool[8];
  bit [511:0] sample_now[2];
  bit valid_low_now[2];
  bit valid_high_now[2];
  bit [511:0] forced_sample;
  int forced_step = -1;
  bit probe_zero = 0;
  bit first_sample_value = 0;

  function automatic bit [511:0] new_sample();
    bit [511:0] value;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (probe_zero)
        value[32*l +: 32] = 0;
      else if (chance(pool_percent))
        value[32*l +: 32] = pool[rand32() % 8];
      else
        value[32*l +: 32] = rand32();
    end
    return value;
  endfunction

  // per-step records
  typedef struct {
    bit [1:0][511:0] sample;
    bit [1:0] valid;
    bit [2*MAX_COND-1:0] unit_bits;
    bit [63:0] local_value;
    bit live;
    bit [NUM_LINKS-1:0][63:0] frame;
  } step_record_t;

  step_record_t steps[int];
  bit [63:0] observed_frame[NUM_LINKS][int];
  bit [3:0] trig_drive = 0;
  bit [3:0] trig_sampled = 0;
  bit [3:0] trig_register = 0;

  // configuration effects, in the order their data words moved, for each consumer
  tsq_effect unit_effects[$];
  tsq_effect select_effects[$];
  tsq_effect frame_effects[$];
  tsq_effect vector_effects[$];
  tsq_effect lane_effects[$];

  function automatic int floor_div(int a, int b);
    return a >= 0 ? a / b : -((b - 1 - a) / b);
  endfunction

  // LINK_CTRL writes: the edge A at which the register takes the value, the first step
  // whose frame carries it, and the setting (fixed, training, enable)
  int link_written[NUM_LINKS] = '{0, 0, 0};
  int link_first_step[NUM_LINKS] = '{0, 0, 0};
  bit [2:0] link_new_setting[NUM_LINKS];
  bit [2:0] link_setting[NUM_LINKS][int];

  // partners sending the fixed frame, from their step partner_train_step in training;
  // a following partner starts in the first step of the block's next training write
  bit partner_fixed[NUM_LINKS] = '{0, 0, 0};
  int partner_train_step[NUM_LINKS] = '{0, 0, 0};
  bit partner_follows[NUM_LINKS] = '{0, 0, 0};

  // beats driven on link_rx, and the status values allowed after each hold (see status_predict)
  bit [15:0] rx_ring[NUM_LINKS][8];
  bit [3:0] status_pred[NUM_LINKS][int];

  // a data word moved at pkt_clk edge w, and its register takes the value at w + 4
  function automatic void effect_moved(tsq_effect effect, int w);
    effect.moved = w;
    case (effect.kind)
      EFFECT_COMMIT, EFFECT_CLEAR: begin
        // from the first step that starts at or after w
        effect.step = (w - 4 + 3) / 4;
        unit_effects.push_back(effect);
      end
      EFFECT_SELECT: select_effects.push_back(effect);
      EFFECT_LINK: begin
        frame_effects.push_back(effect);
        vector_effects.push_back(effect);
        link_written[effect.index] = w + 4;
        link_first_step[effect.index] = floor_div(w - 13, 4) + 1;
        link_new_setting[effect.index] = effect.value[2:0];
        if (partner_follows[effect.index] && effect.value[1:0] == 2'b11)
          partner_train_step[effect.index] = link_first_step[effect.index];
      end
      EFFECT_GROUP_POS: vector_effects.push_back(effect);
      EFFECT_CAP_LANE: lane_effects.push_back(effect);
      EFFECT_CAP_CTRL: begin
        if (effect.value[1])
          capture_stop_edge = w + 4;
        else if (effect.value[0]) begin
          capture_start_edge = w + 4;
          capture_stop_edge = NEVER;
        end
      end
      EFFECT_GATES: begin
        // from the first step that starts after w + 4
        effect.step = w / 4 + 1;
        model.gates_from(effect.step, effect.value[2:0]);
        if (gates_known_step == NEVER)
          gates_known_step = effect.step;
        if (trace)
          $display("trace %s: GATES %b from step %0d", now(), effect.value[2:0], effect.step);
      end
      default: ;
    endcase
  endfunction

  function automatic void effects_clear();
    unit_effects.delete();
    select_effects.delete();
    frame_effects.delete();
    vector_effects.delete();
    lane_effects.delete();
  endfunction

  // steps whose expectations are unknown because a reset or random traffic intervened
  int unknown_low[$];
  int unknown_high[$];
  int unknown_open = 0;

  function automatic bit step_known(int s);
    if (!steps.exists(s))
      return 0;
    foreach (unknown_low[i])
      if (s >= unknown_low[i] && s <= unknown_high[i])
        return 0;
    return 1;
  endfunction

  function automatic void unknown_begin();
    for (int i = unknown_high.size() - 1; i >= 0; i--)
      if (unknown_high[i] < current_step() - 64) begin
        unknown_low.delete(i);
        unknown_high.delete(i);
      end
    unknown_low.push_back(current_step() - 14);
    unknown_high.push_back(NEVER);
    unknown_open++;
  endfunction

  function automatic void unknown_end(int settle);
    for (int i = unknown_high.size() - 1; i >= 0; i--)
      if (unknown_high[i] == NEVER) begin
        unknown_high[i] = current_step() + settle;
        break;
      end
    unknown_open--;
  endfunction

  // partner chips
  int link_latency = 0;
  int partner_offset[NUM_LINKS] = '{0, 0, 0};
  int partner_mode[NUM_LINKS] = '{0, 0, 0};
  int partner_density = 50;
  bit [63:0] partner_frame[NUM_LINKS][int];
  int go_link = -1;
  int go_step = NEVER;
  int pulse_link = -1;
  int pulse_step = -1;
  bit [63:0] pulse_bits = 0;

  localparam int P_ZERO = 0;
  localparam int P_TRAINING = 1;
  localparam int P_DATA = 2;
  localparam int P_PULSE = 3;

  function automatic bit [63:0] partner_new_frame(int k, int s);
    bit [63:0] frame;
    case (partner_mode[k])
      P_TRAINING: frame = s >= partner_train_step[k] ? training_frame(partner_fixed[k], s) : 64'h0;
      P_DATA: begin
        frame = 0;
        for (int i = 0; i < 64; i++)
          frame[i] = chance(partner_density);
      end
      P_PULSE: frame = (k == pulse_link && s == pulse_step) ? pulse_bits : 64'h0;
      default: frame = 0;
    endcase
    if (k == go_link && s < go_step)
      frame[63] = 0;
    return frame;
  endfunction

  // sequencer tracking
  bit seq_tracking = 0;
  bit [3:0] trig_expected[int];
  bit trig_checkable[int];
  bit cap_trigger_seen = 0;
  int cap_trigger_cycle = -1;

  function automatic int align_steps();
    return (int'(model.group_latency) + 3) / 4;
  endfunction

  // Capture history: the entry of every valid sample while logging, made with the lanes in
  // use for the cycle c of its low beat. The ring keeps the samples with c + 3 from the
  // start's edge A to the stop's A - 4.
  bit capture_logging = 0;
  bit [255:0] capture_history[$];
  int capture_history_step[$];
  int capture_history_half[$];
  int capture_history_cycle[$];
  int capture_start_edge = 0;
  int capture_stop_edge = NEVER;

  // outputs seen in the current cycle
  bit pkt_level = 0;
  bit trig_level = 0;
  bit [15:0] tx_now[NUM_LINKS];
  int tx_checks = 0;
  int trig_checks = 0;
  bit tx_zero_required = 0;

  function automatic bit [15:0] link_rx_value(int k);
    int t;
    int s;
    int b;
    if (edge_count < 0)
      return 16'h0;
    t = edge_count - 18 - link_latency - partner_offset[k];
    if (t < 0)
      return 16'h0;
    s = t / 4;
    b = t % 4;
    if (b == 0 || !partner_frame[k].exists(s))
      partner_frame[k][s] = partner_new_frame(k, s);
    return partner_frame[k][s][16*b +: 16];
  endfunction

  // one step's expectations, once both samples are on the pins
  function automatic void step_done(int s);
    bit [2*MAX_COND-1:0] unit_bits;
    bit valid0;
    bit valid1;
    step_record_t record;
    record = steps[s];
    while (unit_effects.size() > 0 && unit_effects[0].step <= s)
      model.apply_unit(unit_effects.pop_front());
    valid0 = record.valid[0] && model.sample_taken(s, 0);
    valid1 = record.valid[1] && model.sample_taken(s, 1);
    unit_bits = model.step_units(record.sample[0], valid0, record.sample[1], valid1);
    record.unit_bits = unit_bits;
    steps[s] = record;
    for (int i = 0; i < 2; i++) begin
      int cycle;
      cycle = 4 + 4 * s + 1 + 2 * i;
      while (lane_effects.size() > 0 && lane_effects[0].moved + 4 < cycle + 5)
        model.apply_cap_lane(lane_effects.pop_front());
      if (capture_logging && (valid0 && i == 0 || valid1 && i == 1)) begin
        capture_history.push_back(model.capture_entry(record.sample[i]));
        capture_history_step.push_back(s);
        capture_history_half.push_back(i);
        capture_history_cycle.push_back(cycle);
      end
    end
  endfunction

  // The local bits of step s take the trig_in register of clk_qtr edge E_s+8, and the
  // selects that the register held before E_s+12.
  function automatic void step_local(int s);
    step_record_t record;
    while (select_effects.size() > 0 && select_effects[0].moved + 4 < 4 + 4 * s + 12)
      model.apply_select(select_effects.pop_front());
    if (!steps.exists(s))
      return;
    record = steps[s];
    record.local_value = model.local_bits(record.unit_bits, trig_register);
    steps[s] = record;
  endfunction

  // The frame of step s loads at E_s+13 with the link settings held before that edge. It
  // carries the local bits only if the data branch ran in steps s to s+3.
  function automatic void step_frames(int s);
    step_record_t record;
    while (frame_effects.size() > 0 && frame_effects[0].moved + 4 < 4 + 4 * s + 13)
      model.apply_frame_link(frame_effects.pop_front());
    for (int k = 0; k < NUM_LINKS; k++)
      link_setting[k][s] = model.frame_setting(k);
    if (!steps.exists(s))
      return;
    record = steps[s];
    record.live = model.bits_live(s);
    for (int k = 0; k < NUM_LINKS; k++)
      record.frame[k] = model.tx_frame(k, s, record.local_value, record.live);
    steps[s] = record;
  endfunction

  // SEQ_CTRL commands waiting for the clk_qtr edge at which they reach their sequencer
  int command_edge[$];
  int command_code[$];

  // a command word that moves at pkt_clk edge w reaches the sequencer at the first clk_qtr edge after w + 6
  function automatic void command_moved(int code, int w);
    command_edge.push_back((w + 6) % 4 == 0 ? w + 10 : w + 8);
    command_code.push_back(code);
  endfunction

  // commands for the clk_qtr edge t replace the transitions of their sequencers there
  function automatic bit [NUM_SEQ-1:0] commands_at(int t);
    bit [NUM_SEQ-1:0] hold;
    hold = 0;
    for (int i = 0; i < command_edge.size(); i++)
      if (command_edge[i] <= t) begin
        if (command_edge[i] < t)
          fail($sformatf("SEQ_CTRL command for clk_fast edge %0d modelled late, at %0d", command_edge[i], t));
        hold[command_code[i] / 4] = 1;
        model.seq_command(command_code[i] / 4, 2'(command_code[i] % 4));
        if (trace)
          $display("trace %s: SEQ_CTRL %0d to sequencer %0d at edge %0d", now(), command_code[i] % 4,
                   command_code[i] / 4, t);
        command_edge.delete(i);
        command_code.delete(i);
        i--;
      end
    return hold;
  endfunction

  // the sequencer step that uses vector(s), at the clk_qtr edge that loads it
  function automatic void sequencer_step(int s, bit [NUM_SEQ-1:0] hold);
    bit [63:0] rx[NUM_LINKS];
    bit [255:0] value;
    bit [3:0] trig;
    bit capture;
    if (!seq_tracking) begin
      trig_checkable[s] = 0;
      return;
    end
    if (!step_known(s)) begin
      seq_tracking = 0;
      trig_checkable[s] = 0;
      $display("note %s: sequencer tracking stopped at step %0d", now(), s);
      return;
    end

    // the vector loads at the start of step t - 1 and the transition is at the start of step t
    begin
      int t;
      t = s + 6 + align_steps();
      if (!model.gates_in(t - 1)[2] || !model.gates_in(t)[2]) begin
        seq_tracking = 0;
        trig_checkable[s] = 0;
        $display("note %s: sequencer tracking stopped at step %0d, qtr_run cleared", now(), s);
        return;
      end
    end
    for (int k = 0; k < NUM_LINKS; k++)
      rx[k] = partner_frame[k].exists(s) ? partner_frame[k][s] : 64'h0;
    value = model.vector(steps[s].local_value, steps[s].live, rx);
    if (trace)
      $display("trace %s: step %0d slots: own %0d live %b, links %b%b%b at %0d %0d %0d", now(), s, model.vector_group_pos,
               steps[s].live, model.vector_link_enable[0], model.vector_link_enable[1], model.vector_link_enable[2],
               model.vector_link_pos[0], model.vector_link_pos[1], model.vector_link_pos[2]);
    if (trace)
      $display("trace %s: step %0d vector %h states %0d %0d %0d %0d running %b%b%b%b", now(), s, value,
               model.seq_state[0], model.seq_state[1], model.seq_state[2], model.seq_state[3], model.seq_running[0],
               model.seq_running[1], model.seq_running[2], model.seq_running[3]);
    if (trace)
      for (int q = 0; q < NUM_SEQ; q++)
        if (!model.seq_running[q]) begin
          bit [255:0] word;
          word = model.program_mem[q][model.seq_state[q]];
          $display("trace: halted sequencer %0d in state %0d would give %h", q, model.seq_state[q],
                   model.branch_fires(word, 0, value) ? word[90:87] : model.branch_fires(word, 1, value) ? word[103:100] : 4'h0);
        end
    model.step_sequencers(value, hold, trig, capture);
    trig_expected[s] = trig;
    trig_checkable[s] = 1;
    if (capture && !cap_trigger_seen) begin
      cap_trigger_seen = 1;
      cap_trigger_cycle = edge_count + 4;
    end
  endfunction

  // Forwarded clock changes are judged at the middle of each clk_fast phase, once the
  // edge that made them has settled. Changes at time zero are the initial values.
  real fast_rise_ns = 0;
  real fast_fall_ns = 0;
  int pkt_changes = 0;
  int trig_changes = 0;
  real pkt_change_ns = 0;
  real trig_change_ns = 0;
  logic pkt_phase_level = 1'b0;
  logic trig_phase_level = 1'b0;

  always @(posedge clk_fast)
    fast_rise_ns = $realtime;

  always @(pkt_clk)
    if ($realtime > 0) begin
      pkt_changes++;
      pkt_change_ns = $realtime;
    end

  always @(trig_clk)
    if ($realtime > 0) begin
      trig_changes++;
      trig_change_ns = $realtime;
    end

  // a forwarded clock over the clk_fast phase that ends here: low in every low phase, and
  // changed once, at the clk_fast edge that began the phase, or not at all
  function automatic void forwarded_phase(string name, logic level, logic previous, int changes, real change_ns,
                                          real edge_ns, bit high);
    string edge_name;
    edge_name = "falling";
    if (high)
      edge_name = "rising";
    checks++;
    if (!high && level !== 1'b0)
      fail($sformatf("%s %b in the low phase of clk_fast", name, level));
    if (level === previous ? changes != 0 : changes != 1 || change_ns != edge_ns)
      fail($sformatf("%s went from %b to %b with %0d changes around the %s edge of clk_fast, the last %0.3f ns after it",
                     name, previous, level, changes, edge_name, change_ns - edge_ns));
  endfunction

  task automatic forwarded_phases(real edge_ns, bit high);
    forwarded_phase("pkt_clk", pkt_clk, pkt_phase_level, pkt_changes, pkt_change_ns, edge_ns, high);
    forwarded_phase("trig_clk", trig_clk, trig_phase_level, trig_changes, trig_change_ns, edge_ns, high);
    pkt_phase_level = pkt_clk;
    trig_phase_level = trig_clk;
    pkt_changes = 0;
    trig_changes = 0;
  endtask

  // middle of the low phase
  always @(negedge clk_fast) begin
    fast_fall_ns = $realtime;
    #(drive_ns);
    if (!scan_phase && total_edges > 0) begin
      forwarded_phases(fast_fall_ns, 0);
      pkt_level = pkt_clk;
      trig_level = trig_clk;
    end
  end

  // clock checks for the cycle that starts at this edge
  task automatic clock_checks();
    bit pkt_now;
    bit trig_now;
    bit pkt_rise;
    bit trig_rise;
    forwarded_phases(fast_rise_ns, 1);
    pkt_now = pkt_clk;
    trig_now = trig_clk;
    pkt_rise = pkt_now && !pkt_level;
    trig_rise = trig_now && !trig_level;
    if (pkt_rise && total_edges > 20)
      pkt_rises++;
    if (trig_rise && total_edges > 20)
      trig_rises++;
    if (pkt_posedges - pkt_rises != edge_slip_pkt || trig_posedges - trig_rises != edge_slip_trig) begin
      fail($sformatf("forwarded clock rising edges without a level change at a clk_fast edge (pkt_clk %0d, trig_clk %0d) at clk_fast edge %0d, %0d edges into a reset",
                     pkt_posedges - pkt_rises - edge_slip_pkt, trig_posedges - trig_rises - edge_slip_trig, edge_count, reset_edges));
      edge_slip_pkt = pkt_posedges - pkt_rises;
      edge_slip_trig = trig_posedges - trig_rises;
    end
    if (trig_rise && !pkt_rise && total_edges > 2)
      fail("trig_clk rose without a pkt_clk rising edge");
    if (edge_count >= 0) begin
      bit want_pkt;
      bit want_trig;
      want_pkt = edge_count >= 8 && edge_count % 2 == 0;
      want_trig = edge_count >= 8 && edge_count % 4 == 0;
      checks++;
      if (pkt_now !== want_pkt || trig_now === 1'b1 && !want_trig || trig_now === 1'bx)
        fail($sformatf("forwarded clocks at edge %0d after release: pkt_clk %b trig_clk %b, expected %b %b",
                       edge_count, pkt_now, trig_now, want_pkt, want_trig));
    end

    // trig_clk at the start of each step, with the gate setting of that step
    if (edge_count >= 8 && edge_count % 4 == 0 && gates_known(current_step())) begin
      bit qtr_run;
      qtr_run = model.gates_in(current_step())[2];
      checks++;
      if (trig_rise && !qtr_run)
        fail($sformatf("trig_clk rose while qtr_run is 0, at the start of step %0d", current_step()));
      if (!trig_rise && qtr_run)
        fail($sformatf("trig_clk did not rise at the start of step %0d, with qtr_run in effect", current_step()));
    end

    // handshake and trigger outputs while the logic behind is in reset
    if (pkt_rise) begin
      real edge_ns;
      edge_ns = $realtime - drive_ns;
      if (edge_ns > half_change_ns && half_rises != NEVER)
        half_rises++;
      if (edge_ns > qtr_change_ns && qtr_half_rises != NEVER) begin
        qtr_half_rises++;
        if (qtr_half_rises == 3) begin
          qtr_h3_ns = edge_ns;
          qtr_rises = 0;
        end
      end
      checks++;
      if (half_logic_in_reset_at_rise() && (neg_ready || neg_out_valid))
        fail($sformatf("pkt_in_ready %b pkt_out_valid %b at a pkt_clk edge while clk_half logic is in reset (edge H%0d after rst_half_n %s, clk_fast edge %0d)",
                       neg_ready, neg_out_valid, half_rises, half_pin_low ? "fell" : "rose", edge_count));

      // the port works again at H4 of the rise, where pkt_in_ready rises
      if (!half_pin_low && half_rises == 5 && edge_count >= 14) begin
        checks++;
        if (neg_ready !== 1'b1 || neg_out_valid !== 1'b0)
          fail($sformatf("pkt_in_ready %b pkt_out_valid %b after H4 of the rst_half_n release, expected 1 and 0",
                         neg_ready, neg_out_valid));
      end
    end
    if (trig_rise) begin
      if (qtr_rises != NEVER && $realtime - drive_ns > qtr_h3_ns)
        qtr_rises++;
      checks++;
      if (qtr_logic_in_reset_at_rise() && neg_trig_out != 0)
        fail($sformatf("trig_out %h at a trig_clk edge while clk_qtr logic is in reset (edge Q%0d after rst_qtr_n %s, clk_fast edge %0d)",
                       neg_trig_out, qtr_rises, qtr_pin_low ? "fell" : "rose", edge_count));
      trig_register = qtr_logic_in_reset_at_rise() ? 4'h0 : trig_sampled;
    end

    // Divided clocks drain and stop low during rst_fast_n. The port registers are cleared
    // by the drain, but after power-up they may hold any value until the first release.
    if (edge_count < 0 && reset_edges > 16) begin
      checks++;
      if (pkt_now !== 1'b0 || trig_now !== 1'b0)
        fail("divided clocks still running 16 cycles into rst_fast_n");
      if (epoch > 0 && (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0 || trig_out !== 4'h0))
        fail("handshake or trigger outputs high while the divided clocks are stopped in reset");
    end

    // port registers in reset from edge 6 (clk_half) and edge 4 (clk_qtr) after a release
    if (edge_count >= 6 && edge_count < 12) begin
      checks++;
      if (pkt_in_ready !== 1'b0 || pkt_out_valid !== 1'b0 || pkt_out_last !== 1'b0 || pkt_out_data !== 32'h0)
        fail($sformatf("packet port outputs not cleared at edge %0d after the rst_fast_n release", edge_count));
    end
    if (edge_count >= 4 && edge_count < 12) begin
      checks++;
      if (trig_out !== 4'h0)
        fail($sformatf("trig_out %h at edge %0d after the rst_fast_n release", trig_out, edge_count));
    end

    // The forwarded clocks may rise at the edge that first samples rst_fast_n low, and not
    // after it. At power-up that is the first edge.
    if (edge_count < 0 && reset_edges >= 2 && (pkt_clk !== 1'b0 || trig_clk !== 1'b0))
      fail($sformatf("pkt_clk %b trig_clk %b at edge R + %0d of rst_fast_n", pkt_clk, trig_clk, reset_edges - 1));
    pkt_level = pkt_now;
    trig_level = trig_now;
  endtask

  // link transmit checks: beat b of step s is on the pins in cycle E_s+14+b
  task automatic link_checks();
    tx_now[0] = link_tx0;
    tx_now[1] = link_tx1;
    tx_now[2] = link_tx2;
    if (edge_count < 0) begin
      if (reset_edges > 16 && fast_assert_edge_total > 0)
        for (int k = 0; k < NUM_LINKS; k++)
          expect_equal($sformatf("link_tx%0d %0d edges into rst_fast_n", k, reset_edges), tx_now[k], 0);
      return;
    end

    // the model is reset with the pin, one edge before the block samples it
    if (rst_fast_n !== 1'b1)
      return;
    if (edge_count < 18) begin
      for (int k = 0; k < NUM_LINKS; k++)
        expect_equal($sformatf("link_tx%0d before the first frame", k), tx_now[k], 0);
      return;
    end
    begin
      int t;
      int s;
      int b;
      t = edge_count - 18;
      s = t / 4;
      b = t % 4;
      if (b == 0)
        step_frames(s);
      for (int k = 0; k < NUM_LINKS; k++) begin
        if (b == 0)
          observed_frame[k][s] = 0;
        observed_frame[k][s][16*b +: 16] = tx_now[k];
        if (tx_zero_required)
          expect_equal($sformatf("link_tx%0d beat %0d of step %0d must be zero", k, b, s), tx_now[k], 0);
        if (step_known(s)) begin
          bit [15:0] want;
          want = steps[s].frame[k][16*b +: 16];
          tx_checks++;
          checks++;
          if (tx_now[k] != want)
            fail($sformatf("link_tx%0d beat %0d of step %0d: got %h, expected %h", k, b, s, tx_now[k], want));
        end
      end
    end
  endtask

  // trigger output of step s is held from V_s+4 for one clk_qtr cycle
  task automatic trigger_checks();
    int t;
    int s;
    if (edge_count < 0)
      return;
    t = edge_count - 28 - 4 * align_steps();
    if (t < 0)
      return;
    s = t / 4;
    if (trig_checkable.exists(s) && trig_checkable[s]) begin
      trig_checks++;
      checks++;
      if (trig_out !== trig_expected[s])
        fail($sformatf("trig_out for step %0d: got %h, expected %h", s, trig_out, trig_expected[s]));
    end
  endtask

  task automatic drive_probe();
    int p;
    int s;
    int k;
    if (edge_count < 5) begin
      probe_data = rand256();
      probe_valid = edge_count < 0 ? chance(50) : 1'b0;
      return;
    end
    p = (edge_count - 5) % 4;
    s = (edge_count - 5) / 4;
    k = p / 2;
    if (p % 2 == 0) begin
      if (s == forced_step && k == 0)
        sample_now[k] = forced_sample;
      else if (first_sample_value && k == 0)
        sample_now[k] = {NUM_LANES{pool[0]}};
      else
        sample_now[k] = new_sample();
      valid_low_now[k] = probe_on && chance(valid_percent);
      valid_high_now[k] = probe_on && (valid_percent == 100 || chance(valid_percent + (100 - valid_percent) / 2));
      probe_data = sample_now[k][255:0];
      probe_valid = valid_low_now[k];
    end else begin
      probe_data = sample_now[k][511:256];
      probe_valid = valid_high_now[k];
      if (k == 1) begin
        step_record_t record;
        record.sample[0] = sample_now[0];
        record.sample[1] = sample_now[1];
        record.valid[0] = valid_low_now[0] && valid_high_now[0];
        record.valid[1] = valid_low_now[1] && valid_high_now[1];
        steps[s] = record;
        step_done(s);
      end
    end
  endtask

  task automatic drive_links();
    link_rx0 = link_rx_value(0);
    link_rx1 = link_rx_value(1);
    link_rx2 = link_rx_value(2);
  endtask

  // per-cycle work, a quarter period after each clk_fast rising edge
  initial begin
    forever begin
      @(posedge clk_fast);
      total_edges++;
      if (rst_fast_n === 1'b1) begin
        if (edge_count < 0) begin
          edge_count = 0;
          new_timebase();
        end else
          edge_count++;
        reset_edges = 0;
      end else begin
        if (edge_count >= 0 || total_edges == 1) begin
          fast_assert_edge_total = total_edges;
        end
        edge_count = -1;
        reset_edges++;
      end
      #(drive_ns);
      if (scan_phase)
        continue;
      clock_checks();
      link_checks();
      trigger_checks();
      drive_probe();
      drive_links();
      status_predict();
      if (edge_count >= 12 && (edge_count - 12) % 4 == 0)
        step_local((edge_count - 12) / 4);
      if (edge_count >= 24 && (edge_count - 24) % 4 == 0) begin
        int s;
        bit [NUM_SEQ-1:0] hold;
        hold = commands_at(edge_count + 4);
        while (vector_effects.size() > 0 && vector_effects[0].moved + 4 < edge_count - 4)
          model.apply_vector(vector_effects.pop_front());
        s = (edge_count - 24) / 4 - align_steps();
        if (s >= 0)
          sequencer_step(s, hold);
      end
    end
  end

  function automatic void new_timebase();
    epoch++;
    model.gate_step.delete();
    model.gate_value.delete();
    gates_known_step = 0;
    steps.delete();
    trig_expected.delete();
    command_edge.delete();
    command_code.delete();
    trig_checkable.delete();
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_frame[k].delete();
      observed_frame[k].delete();
      link_setting[k].delete();
      status_pred[k].delete();
      link_written[k] = 0;
      link_first_step[k] = 0;
    end
    unknown_low.delete();
    unknown_high.delete();
    unknown_open = 0;
    seq_tracking = 0;
    effects_clear();
  endfunction

  // trigger inputs, launched from trig_clk
  initial begin
    forever begin
      @(posedge trig_clk);
      trig_sampled = trig_in;
      #(drive_ns / 2.0);
      trig_in = trig_drive;
    end
  end

  // packet port master, launched from pkt_clk
  bit [31:0] tx_words[$];
  bit tx_last[$];
  int tx_command[$];
  tsq_effect tx_effect[$];
  int tx_gap_percent = 0;
  int rx_stall_percent = 0;
  tsq_packet rx_current;
  tsq_packet rx_done[$];
  int pkt_epoch = 0;
  int submitted = 0;
  int received = 0;
  bit rx_discard = 0;
  bit hold_valid = 0;
  int words_in = 0;
  int words_out = 0;
  int first_accept_edge = -1;
  int last_accept_edge = -1;
  int last_response_edge = -1;

  initial begin
    rx_current = new();
    forever begin
      @(posedge pkt_clk);
      #(drive_ns);
      if (scan_phase)
        continue;
      if (neg_in_valid && neg_ready) begin
        words_in++;
        if (first_accept_edge < 0)
          first_accept_edge = edge_count;
        last_accept_edge = edge_count;
        if (tx_words.size() > 0) begin
          void'(tx_words.pop_front());
          void'(tx_last.pop_front());
          if (tx_command[0] >= 0)
            command_moved(tx_command[0], edge_count);
          if (tx_effect[0] != null)
            effect_moved(tx_effect[0], edge_count);
          void'(tx_command.pop_front());
          void'(tx_effect.pop_front());
        end else
          fail("packet word taken while the master offered none");
      end
      if (neg_out_valid && neg_out_ready) begin
        words_out++;
        if (neg_out_last)
          last_response_edge = edge_count;
        if (!rx_discard) begin
          rx_current.add(neg_out_data, neg_out_last);
          if (neg_out_last) begin
            if (received >= submitted)
              fail($sformatf("response %h with no request outstanding", rx_current.words[0]));
            else
              rx_done.push_back(rx_current);
            received++;
            rx_current = new();
          end
        end
      end
      if (tx_words.size() > 0 && (hold_valid || !chance(tx_gap_percent))) begin
        pkt_in_valid = 1;
        pkt_in_data = tx_words[0];
        pkt_in_last = tx_last[0];
      end else begin
        pkt_in_valid = 0;
        pkt_in_data = rand32();
        pkt_in_last = chance(50);
      end
      pkt_out_ready = !chance(rx_stall_percent);
    end
  end

  // drop everything in flight: the network discards partial packets after a reset
  function automatic void pkt_abort();
    pkt_epoch++;
    tx_words.delete();
    tx_last.delete();
    tx_command.delete();
    tx_effect.delete();
    rx_done.delete();
    rx_current = new();
    submitted = 0;
    received = 0;
    pkt_in_valid = 0;
    neg_in_valid = 0;
    rx_discard = 1;
  endfunction

  // a write that covers GATES
  function automatic bit writes_gates(tsq_packet request);
    bit [31:0] head;
    head = request.words[0];
    return head[31:28] == OP_WRITE && head[19:0] <= A_GATES && int'(head[19:0]) + int'(head[27:20]) >= int'(A_GATES);
  endfunction

  function automatic void submit(tsq_packet request, output int ticket);
    if (writes_gates(request) && (request.effect.size() < 2 || request.effect[1] == null))
      gates_unknown();
    foreach (request.words[i]) begin
      tx_words.push_back(request.words[i]);
      tx_last.push_back(request.last[i]);
      tx_command.push_back(request.command.size() > i ? request.command[i] : -1);
      tx_effect.push_back(request.effect.size() > i ? request.effect[i] : null);
    end
    ticket = submitted;
    submitted++;
    if (hold_valid && tx_words.size() > 0) begin
      pkt_in_valid = 1;
      pkt_in_data = tx_words[0];
      pkt_in_last = tx_last[0];
    end
  endfunction

  task automatic collect(int ticket, int ticket_epoch, output tsq_packet response, output bit aborted);
    int waited;
    waited = 0;
    aborted = 0;
    response = null;
    while (pkt_epoch == ticket_epoch && rx_done.size() == 0) begin
      @(posedge clk_fast);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no response to request %0d: %0d words taken, %0d queued, valid %b, %0d submitted, %0d received",
                       ticket, words_in, tx_words.size(), pkt_in_valid, submitted, received));
        aborted = 1;
        return;
      end
    end
    #(drive_ns);
    if (pkt_epoch != ticket_epoch) begin
      aborted = 1;
      return;
    end
    response = rx_done.pop_front();
  endtask

  // a read that covers an event counter
  function automatic bit reads_count(tsq_packet request);
    bit [31:0] head;
    head = request.words[0];
    if (head[31:28] != OP_READ)
      return 0;
    for (int i = 0; i <= int'(head[27:20]); i++) begin
      bit [19:0] address;
      address = head[19:0] + 20'(i);
      if (address >= A_UNIT && address < A_UNIT + 20'(8 * MAX_COND) && address[2:0] == 3'(U_COUNT))
        return 1;
    end
    return 0;
  endfunction

  function automatic void compare_response(tsq_packet request, tsq_packet response, tsq_packet expected,
                                           bit check_data, bit check_status);
    bit [31:0] head;
    head = request.words[0];
    checks++;
    if (response.words[0][31:28] != expected.words[0][31:28] || response.words[0][23:0] != expected.words[0][23:0])
      fail($sformatf("response header %h to request %h, expected %h", response.words[0], head, expected.words[0]));
    if (check_status && response.words[0][27:24] != expected.words[0][27:24])
      fail($sformatf("status %s to request %h at %h, expected %s", status_name(response.words[0][27:24]), head,
                     head[19:0], status_name(expected.words[0][27:24])));
    if (response.words[0][27:24] != ST_OK || head[31:28] != OP_READ) begin
      if (response.words.size() != 1)
        fail($sformatf("response to %h has %0d words, expected the header alone", head, response.words.size()));
      return;
    end
    if (response.words.size() != int'(head[27:20]) + 2) begin
      fail($sformatf("read response to %h has %0d words", head, response.words.size()));
      return;
    end
    if (check_data && expected.words.size() == response.words.size())
      for (int i = 1; i < response.words.size(); i++) begin
        checks++;
        if (response.words[i] != expected.words[i])
          fail($sformatf("read %h word %0d: got %h, expected %h", head[19:0] + 20'(i - 1), i - 1,
                         response.words[i], expected.words[i]));
      end
  endfunction

  // requests are carried out by one process, so the callers stay small
  tsq_transfer transfer_queue[$];

  task automatic transact(tsq_packet request, output tsq_packet response, output bit aborted,
                          input bit check_data = 1, input bit check_status = 1);
    tsq_transfer job;
    job = new();
    job.request = request;
    job.check_data = check_data;
    job.check_status = check_status;
    transfer_queue.push_back(job);
    while (!job.done)
      @(posedge clk_fast);
    #(drive_ns / 2.0);
    response = job.response;
    aborted = job.aborted;
  endtask

  initial begin
    forever begin
      tsq_transfer job;
      tsq_packet expected;
      int ticket;
      int ticket_epoch;
      while (transfer_queue.size() == 0)
        @(posedge clk_fast);
      job = transfer_queue.pop_front();

      // a counter is read once the clears and commits before it have reached the model
      if (reads_count(job.request))
        while (unit_effects.size() > 0)
          @(posedge clk_fast);
      model.request(job.request, expected);
      ticket_epoch = pkt_epoch;
      submit(job.request, ticket);
      collect(ticket, ticket_epoch, job.response, job.aborted);
      if (!job.aborted)
        compare_response(job.request, job.response, expected, job.check_data, job.check_status);
      job.done = 1;
    end
  end

  task automatic write_words(bit [19:0] address, bit [31:0] data[$], output bit [3:0] status);
    tsq_packet request;
    tsq_packet response;
    bit aborted;
    request = new();
    request.add(header(OP_WRITE, data.size() - 1, address), 0);
    foreach (data[i])
      request.add(data[i], i == data.size() - 1);
    transact(request, response, aborted);
    status = aborted ? 4'hF : response.words[0][27:24];
  endtask

  task automatic write_reg(bit [19:0] address, bit [31:0] data);
    bit [31:0] words[$];
    bit [3:0] status;
    words.push_back(data);
    write_words(address, words, status);
  endtask

  task automatic read_words(bit [19:0] address, int count, output bit [31:0] data[$], output bit [3:0] status,
                            input bit check_data = 1);
    tsq_packet request;
    tsq_packet response;
    bit aborted;
    request = new();
    request.add(header(OP_READ, count - 1, address), 1);
    transact(request, response, aborted, check_data);
    data.delete();
    status = aborted ? 4'hF : response.words[0][27:24];
    if (!aborted)
      for (int i = 1; i < response.words.size(); i++)
        data.push_back(response.words[i]);
  endtask

  task automatic read_reg(bit [19:0] address, output bit [31:0] data, input bit check_data = 1);
    bit [31:0] words[$];
    bit [3:0] status;
    read_words(address, 1, words, status, check_data);
    data = words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
  endtask

  task automatic check_reg(bit [19:0] address);
    bit [31:0] data;
    read_reg(address, data, 1);
  endtask

  // a request whose status alone is checked against the model
  task automatic expect_status(bit [3:0] opcode, bit [19:0] address, int count, bit [3:0] wanted);
    tsq_packet request;
    tsq_packet response;
    tsq_packet expected;
    bit aborted;
    request = new();
    request.add(header(opcode, count - 1, address), opcode != OP_WRITE);
    if (opcode == OP_WRITE)
      for (int i = 0; i < count; i++)
        request.add(rand32(), i == count - 1);
    transact(request, response, aborted, 0);
    if (!aborted)
      expect_equal($sformatf("status of %s %h", opcode == OP_WRITE ? "write" : "read", address),
                   response.words[0][27:24], wanted);
  endtask

  // resets
  task automatic fast_reset(int edges);
    pkt_abort();
    rst_fast_n = 0;
    model.reset_fast();
    repeat (edges) @(posedge clk_fast);
    #(drive_ns);
    rst_fast_n = 1;
    rx_discard = 0;
  endtask

  // reset pins change between clk_fast edges, so that the edge that first samples them is known
  real last_edge_ns = 0;
  always @(posedge clk_fast)
    last_edge_ns = $realtime;

  task automatic off_edge();
    real phase;
    phase = $realtime - last_edge_ns;
    if (phase < 0.05 || phase > period_ns - 0.05)
      #(0.1);
  endtask

  task automatic half_reset_assert();
    off_edge();
    pkt_abort();
    seq_tracking = 0;
    unknown_begin();
    rst_half_n = 0;
    half_pin_changed(1);
  endtask

  function automatic void half_pin_changed(bit low);
    half_pin_low = low;
    half_change_ns = $realtime;
    half_rises = 0;
  endfunction

  function automatic void qtr_pin_changed(bit low);
    qtr_pin_low = low;
    qtr_change_ns = $realtime;
    qtr_half_rises = 0;
    qtr_rises = NEVER;
  endfunction

  task automatic half_reset_release();
    off_edge();
    rst_half_n = 1;
    half_pin_changed(0);
    effects_clear();
    model.reset_half();
    rx_discard = 0;
    unknown_end(6);
  endtask

  task automatic qtr_reset_assert();
    off_edge();
    rst_qtr_n = 0;
    qtr_pin_changed(1);
    model.qtr_in_reset = 1;
    seq_tracking = 0;
  endtask

  task automatic qtr_reset_release();
    off_edge();
    rst_qtr_n = 1;
    qtr_pin_changed(0);
    model.reset_qtr();
    command_edge.delete();
    command_code.delete();
  endtask

  // power-on: every reset low, then released with the group
  task automatic power_on();
    rst_fast_n = 0;
    rst_half_n = 0;
    rst_qtr_n = 0;
    repeat (24) @(posedge clk_fast);
    #(drive_ns);
    rst_half_n = 1;
    rst_qtr_n = 1;
    half_pin_changed(0);
    qtr_pin_changed(0);
    repeat (2) @(posedge clk_fast);
    #(drive_ns);
    rst_fast_n = 1;
    model.reset_fast();
    model.qtr_in_reset = 0;
    wait_until_step(3);
  endtask

  task automatic read_params();
    bit [31:0] value;
    read_reg(A_PARAMS, value, 0);
    num_cond = value[7:0];
    if (num_cond < 16 || num_cond > 40)
      fail($sformatf("PARAMS gives NUM_COND %0d, outside 16 to 40", num_cond));
    model.num_cond = num_cond;
    $display("note %s: NUM_COND %0d", now(), num_cond);
  endtask

  // probe pause and resume around unit programming
  task automatic probe_pause();
    probe_on = 0;
    wait_steps(3);
  endtask

  task automatic probe_resume();
    wait_steps(2);
    probe_on = 1;
  endtask

  // configuration helpers
  task automatic program_unit(int u, bit enable, int lane, bit [31:0] mask, bit [31:0] low, bit [31:0] high,
                              bit [31:0] threshold);
    bit [31:0] words[$];
    bit [3:0] status;
    words = '{mask, low, high, threshold, 32'h0};
    write_words(A_UNIT + 20'(8 * u + U_MASK), words, status);
    write_reg(A_UNIT + 20'(8 * u + U_CTRL), {24'h0, 4'(lane), 3'b000, enable});
  endtask

  task automatic set_link(int k, bit enable, bit training, int position);
    write_reg(A_LINK_CTRL + 20'(k), {26'h0, 2'(position), 2'b00, training, enable});
  endtask

  // shared buffers for whole programs and select tables
  bit [255:0] program_lines[NUM_STATES];
  bit [6:0] select_values[NUM_SELECTS];

  task automatic write_selects();
    bit [31:0] words[$];
    bit [3:0] status;
    for (int j = 0; j < NUM_SELECTS; j++)
      words.push_back({25'h0, select_values[j]});
    write_words(A_SELECT, words, status);
  endtask

  // a setting read back after a write that a reset may have cut, or after random traffic
  function automatic void gates_read(bit [2:0] value);
    model.gates = value;
    model.gates_from(current_step(), value);
    if (gates_known_step == NEVER)
      gates_known_step = current_step() + 1;
  endfunction

  task automatic write_gates(bit [2:0] value);
    bit [31:0] words[$];
    bit [3:0] status;
    words.push_back({29'h0, value});
    write_words(A_GATES, words, status);
    wait_steps(3);
  endtask

  task automatic write_program_line(int q, int state, bit [255:0] line, output bit [3:0] status);
    bit [31:0] words[$];
    for (int w = 0; w < 8; w++)
      words.push_back(line[32*w +: 32]);
    write_words(A_PROGRAM + 20'(512 * q + 8 * state), words, status);
  endtask

  task automatic write_program(int q);
    bit [31:0] words[$];
    bit [3:0] status;
    for (int half = 0; half < 2; half++) begin
      words.delete();
      for (int a = 32 * half; a < 32 * half + 32; a++)
        for (int w = 0; w < 8; w++)
          words.push_back(program_lines[a][32*w +: 32]);
      write_words(A_PROGRAM + 20'(512 * q + 256 * half), words, status);
      expect_equal($sformatf("program write status of sequencer %0d", q), status, ST_OK);
    end
  endtask

  task automatic check_program(int q);
    bit [31:0] words[$];
    bit [3:0] status;
    for (int half = 0; half < 2; half++)
      read_words(A_PROGRAM + 20'(512 * q + 256 * half), 256, words, status, 1);
  endtask

  // program words
  function automatic bit [9:0] random_literal(int slot_bias);
    bit [7:0] index;
    index = rand32();
    if (slot_bias >= 0 && chance(50))
      index[7:6] = 2'(slot_bias);
    return literal(index, chance(50), chance(80));
  endfunction

  function automatic bit [255:0] random_word(int slot_bias, int halt_percent);
    bit [9:0] literals[8];
    bit [12:0] branch0;
    bit [12:0] branch1;
    for (int i = 0; i < 8; i++)
      literals[i] = random_literal(slot_bias);
    branch0 = branch(chance(50), 6'(rand32()), 4'(rand32()), chance(10), chance(halt_percent));
    branch1 = branch(chance(50), 6'(rand32()), 4'(rand32()), chance(10), chance(halt_percent));
    return program_word(literals, branch0, branch1, {rand64(), rand64(), 22'(rand32())});
  endfunction

  // the start state waits for the go bit and moves to state 1
  function automatic bit [255:0] start_word(int go_index, int next);
    bit [9:0] literals[8];
    for (int i = 0; i < 8; i++)
      literals[i] = literal(8'(rand32()), chance(50), 0);
    literals[0] = literal(8'(go_index), 0, 1);
    return program_word(literals, branch(0, 6'(next), 4'h0, 0, 0), branch(1, 6'(rand32()), 4'hF, 0, 0), '0);
  endfunction

  bit [3:0] status_scratch;

  // start every sequencer in its start state; they leave it together at go_step
  task automatic sequencers_go(int link, int lead_steps);
    int go_index;
    go_link = link;
    go_step = NEVER;
    go_index = 64 * model.link_pos[link] + 63;
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++)
        program_lines[a] = model.program_mem[q][a];
      program_lines[model.seq_start[q]] = start_word(go_index, urange(0, 63));
      model.program_mem[q][model.seq_start[q]] = program_lines[model.seq_start[q]];
      write_program_line(q, model.seq_start[q], program_lines[model.seq_start[q]], status_scratch);
    end
    wait_steps(4);
    for (int q = 0; q < NUM_SEQ; q++)
      write_reg(A_SEQ + 20'(16 * q + S_CTRL), 32'h1);
    wait_steps(2);
    seq_tracking = 1;
    go_step = current_step() + 2;
  endtask
  task automatic sequencers_halt();
    for (int q = 0; q < NUM_SEQ; q++)
      write_reg(A_SEQ + 20'(16 * q + S_CTRL), 32'h2);
    seq_tracking = 0;
    wait_steps(2);
  endtask

  // tests
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] words[$];
    bit [3:0] status;
    tsq_packet request;
    tsq_packet response;
    bit aborted;

    // reset values
    check_reg(A_ID);
    check_reg(A_GATES);
    check_reg(A_GROUP_POS);
    check_reg(A_GROUP_LATENCY);
    check_reg(A_STATUS);
    for (int k = 0; k < NUM_LINKS; k++) begin
      check_reg(A_LINK_CTRL + 20'(k));
      check_reg(A_LINK_STATUS + 20'(k));
    end
    for (int u = 0; u < num_cond; u++)
      read_words(A_UNIT + 20'(8 * u), 6, words, status);
    read_words(A_SELECT, NUM_SELECTS, words, status);
    for (int q = 0; q < NUM_SEQ; q++) begin
      check_reg(A_SEQ + 20'(16 * q + S_START));
      check_reg(A_SEQ + 20'(16 * q + S_STATE));
    end
    read_words(A_CAPTURE + 20'(C_POST), 3, words, status);
    read_words(A_CAPTURE + 20'(C_LANE), 8, words, status);

    // random writes read back, single and burst, with gaps and back-pressure
    tx_gap_percent = 30;
    rx_stall_percent = 30;
    write_reg(A_GROUP_POS, {30'h0, 2'(rand32())});
    write_reg(A_GROUP_LATENCY, {27'h0, 5'(rand32())});
    for (int k = 0; k < NUM_LINKS; k++)
      set_link(k, chance(50), chance(50), urange(0, 3));
    for (int u = 0; u < num_cond; u++) begin
      write_reg(A_UNIT + 20'(8 * u + U_CTRL), {24'h0, 4'(rand32()), 3'b000, 1'b0});
      words = '{rand32(), rand32(), rand32(), rand32()};
      write_words(A_UNIT + 20'(8 * u + U_MASK), words, status);
    end
    for (int u = 0; u < num_cond; u++)
      read_words(A_UNIT + 20'(8 * u), 5, words, status);
    for (int u = 0; u < num_cond; u++)
      if (chance(50))
        write_reg(A_UNIT + 20'(8 * u + U_CTRL), {24'h0, 4'(rand32()), 3'b000, 1'b0});
    for (int u = 0; u < num_cond; u++)
      read_words(A_UNIT + 20'(8 * u), 5, words, status);
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(rand32());
      write_selects();
    end
    read_words(A_SELECT, NUM_SELECTS, words, status);
    read_words(A_SELECT + 20'(17), 9, words, status);
    write_reg(A_CAPTURE + 20'(C_POST), {22'h0, 10'(rand32())});
    words.delete();
    for (int k = 0; k < 8; k++)
      words.push_back({28'h0, 4'(rand32())});
    write_words(A_CAPTURE + 20'(C_LANE), words, status);
    read_words(A_CAPTURE + 20'(C_LANE), 8, words, status);
    check_reg(A_CAPTURE + 20'(C_POST));
    for (int q = 0; q < NUM_SEQ; q++) begin
      write_reg(A_SEQ + 20'(16 * q + S_START), {26'h0, 6'(rand32())});
      check_reg(A_SEQ + 20'(16 * q + S_START));
    end
    for (int k = 0; k < NUM_LINKS; k++)
      check_reg(A_LINK_CTRL + 20'(k));
    check_reg(A_GROUP_POS);
    check_reg(A_GROUP_LATENCY);

    // program memory: whole lines, staged words and a lone word 7
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++)
        program_lines[a] = rand256();
      write_program(q);
      check_program(q);
    end
    for (int trial = 0; trial < 6; trial++) begin
      int q;
      int a;
      q = urange(0, 3);
      a = urange(0, 63);
      for (int w = 0; w < 7; w++)
        if (chance(50))
          write_reg(A_PROGRAM + 20'(512 * q + 8 * a + w), rand32());
      read_words(A_PROGRAM + 20'(512 * q + 8 * a), 8, words, status);
      write_reg(A_PROGRAM + 20'(512 * q + 8 * a + 7), rand32());
      read_words(A_PROGRAM + 20'(512 * q + 8 * a), 8, words, status);
      read_reg(A_PROGRAM + 20'(512 * q + 8 * urange(0, 63) + urange(0, 7)), data);
    end

    // address and format errors
    expect_status(OP_WRITE, A_ID, 1, ST_ADDRESS);
    expect_status(OP_WRITE, A_STATUS, 1, ST_ADDRESS);
    expect_status(OP_WRITE, A_PARAMS, 1, ST_ADDRESS);
    expect_status(OP_WRITE, A_LINK_STATUS, 1, ST_ADDRESS);
    expect_status(OP_READ, 20'h00008, 1, ST_ADDRESS);
    expect_status(OP_READ, A_UNIT + 20'(8 * num_cond), 1, ST_ADDRESS);
    expect_status(OP_WRITE, A_UNIT + 20'(8 * num_cond + U_LOW), 1, ST_ADDRESS);
    expect_status(OP_READ, A_UNIT + 20'(6), 1, ST_ADDRESS);
    expect_status(OP_READ, A_SEQ + 20'(16 * NUM_SEQ), 1, ST_ADDRESS);
    expect_status(OP_READ, 20'h03000, 1, ST_ADDRESS);
    expect_status(OP_WRITE, 20'h12000, 1, ST_ADDRESS);
    expect_status(OP_WRITE, A_CAPTURE_DATA + 20'(5), 1, ST_ADDRESS);
    expect_status(OP_READ, A_PROGRAM + 20'(512 * 0 + 510), 3, ST_FORMAT);
    expect_status(OP_WRITE, A_PROGRAM + 20'(512 * 2 + 509), 4, ST_FORMAT);
    expect_status(OP_READ, A_CAPTURE_DATA + 20'(8 * CAPTURE_DEPTH - 2), 4, ST_FORMAT);
    expect_status(OP_READ, A_SELECT + 20'(60), 4, ST_OK);
    begin
      bit [3:0] opcodes[3] = '{4'd0, 4'd3, 4'd15};
      foreach (opcodes[i]) begin
        request = new();
        request.add(header(opcodes[i], 0, A_ID), 1);
        transact(request, response, aborted, 0);
      end
    end

    // data words fewer or more than the count, last on the wrong word
    request = new();
    request.add(header(OP_WRITE, 3, A_SELECT + 20'(4)), 0);
    request.add(32'h1, 0);
    request.add(32'h2, 1);
    transact(request, response, aborted, 0);
    request = new();
    request.add(header(OP_WRITE, 1, A_SELECT + 20'(8)), 0);
    request.add(32'h5, 0);
    request.add(32'h6, 0);
    request.add(32'h7, 1);
    transact(request, response, aborted, 0);
    request = new();
    request.add(header(OP_READ, 0, A_GROUP_POS), 0);
    request.add(32'h3, 1);
    transact(request, response, aborted, 0);
    read_words(A_SELECT, 16, words, status);
    check_reg(A_GROUP_POS);

    // a COUNT write clears the counter
    write_reg(A_UNIT + 20'(U_COUNT), 32'h1234);
    check_reg(A_UNIT + 20'(U_COUNT));

    // several requests queued at once, answered in order
    begin
      tsq_packet requests[$];
      tsq_packet expected[$];
      int tickets[$];
      int ticket_epoch;
      ticket_epoch = pkt_epoch;
      for (int i = 0; i < 24; i++) begin
        tsq_packet r;
        tsq_packet e;
        int t;
        bit [19:0] address;
        r = new();
        address = A_SELECT + 20'(urange(0, 60));
        if (chance(50)) begin
          r.add(header(OP_WRITE, 1, address), 0);
          r.add({25'h0, 7'(rand32())}, 0);
          r.add({25'h0, 7'(rand32())}, 1);
        end else
          r.add(header(OP_READ, 2, address), 1);
        model.request(r, e);
        submit(r, t);
        requests.push_back(r);
        expected.push_back(e);
      end
      foreach (requests[i]) begin
        collect(i, ticket_epoch, response, aborted);
        if (!aborted)
          compare_response(requests[i], response, expected[i], 1, 1);
      end
    end
    tx_gap_percent = 0;
    rx_stall_percent = 0;

    // program access while running gives BUSY, capture read while running gives BUSY
    begin
      bit [9:0] literals[8];
      bit [255:0] line;
      for (int i = 0; i < 8; i++)
        literals[i] = literal(8'(rand32()), 0, 0);
      line = program_word(literals, branch(0, model.seq_start[1], 4'h0, 0, 0), branch(1, 0, 4'h0, 0, 0), '0);
      write_program_line(1, model.seq_start[1], line, status);
    end
    write_reg(A_SEQ + 20'(16 * 1 + S_CTRL), 32'h1);
    expect_status(OP_READ, A_PROGRAM + 20'(512 * 1), 1, ST_BUSY);
    expect_status(OP_WRITE, A_PROGRAM + 20'(512 * 1 + 7), 1, ST_BUSY);
    read_reg(A_SEQ + 20'(16 * 1 + S_STATE), data, 0);
    expect_equal("running bit of sequencer 1", data[8], 1);
    read_reg(A_STATUS, data, 0);
    expect_equal("STATUS running sequencers", data[11:8], 4'b0010);
    expect_equal("STATUS gates", data[2:0], 3'b111);
    write_reg(A_SEQ + 20'(16 * 1 + S_CTRL), 32'h2);
    wait_steps(2);
    read_reg(A_SEQ + 20'(16 * 1 + S_STATE), data, 0);
    expect_equal("running bit of sequencer 1 after halt", data[8], 0);
    expect_status(OP_READ, A_PROGRAM + 20'(512 * 1), 1, ST_OK);
    write_reg(A_CAPTURE + 20'(C_CTRL), 32'h1);
    wait_steps(2);
    expect_status(OP_READ, A_CAPTURE_DATA, 1, ST_BUSY);
    write_reg(A_CAPTURE + 20'(C_CTRL), 32'h2);
    wait_steps(2);
    expect_status(OP_READ, A_CAPTURE_DATA, 8, ST_OK);
    check_reg(A_ID);
  endtask

  // random unit programs against the model, frames checked on every link
  task automatic random_units(int steps_per_round, int rounds);
    for (int round = 0; round < rounds; round++) begin
      probe_pause();
      for (int i = 0; i < 8; i++)
        pool[i] = chance(30) ? 32'h0 : rand32();
      pool_percent = urange(40, 90);
      valid_percent = urange(70, 100);
      for (int u = 0; u < num_cond; u++) begin
        bit [31:0] mask;
        bit [31:0] low;
        bit [31:0] high;
        bit [31:0] centre;
        mask = chance(50) ? 32'hFFFF_FFFF : rand32();
        centre = pool[rand32() % 8] & mask;
        case (urange(0, 3))
          0: begin
            low = centre;
            high = centre;
          end
          1: begin
            low = centre - 32'(urange(0, 100));
            high = centre + 32'(urange(0, 100));
          end
          2: begin
            low = rand32();
            high = rand32();
          end
          default: begin
            low = 0;
            high = centre;
          end
        endcase
        program_unit(u, chance(85), urange(0, 15), mask, low, high, 32'(urange(0, 40)));
      end
      for (int u = 0; u < num_cond; u++)
        write_reg(A_UNIT + 20'(8 * u + U_COUNT), 0);
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = chance(10) ? 7'(rand32()) : 7'(urange(0, 2 * num_cond + 4));
      write_selects();
      if (round % 2 == 1) begin
        int u;
        u = urange(0, num_cond - 1);
        write_reg(A_UNIT + 20'(8 * u + U_LOW), 32'h0);
        write_reg(A_UNIT + 20'(8 * u + U_HIGH), 32'hFFFF_FFFF);
      end
      probe_resume();
      for (int i = 0; i < steps_per_round; i++) begin
        if (i % 9 == 0)
          trig_drive = 4'(rand32());
        if (round % 2 == 0 && i == steps_per_round / 2)
          shadow_writes();
        wait_steps(1);
      end
      probe_pause();
      wait_steps(4);
      for (int u = 0; u < num_cond; u++)
        check_reg(A_UNIT + 20'(8 * u + U_COUNT));
    end
  endtask

  // shadow values that would match everything, written without UNIT_CTRL, change no step
  task automatic shadow_writes();
    bit [31:0] words[$];
    bit [3:0] status;
    for (int u = 0; u < num_cond; u++) begin
      words = '{rand32(), 32'h0, 32'hFFFF_FFFF, 32'h0};
      write_words(A_UNIT + 20'(8 * u + U_MASK), words, status);
    end
  endtask

  // every unit matches every sample, and each reached bit rises at its own threshold
  task automatic reached_sweep();
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, u % 16, 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'(2 + 2 * (u % 12)));
    for (int u = 0; u < num_cond; u++)
      write_reg(A_UNIT + 20'(8 * u + U_COUNT), 0);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = 7'(2 + 2 * j);
    for (int j = num_cond; j < NUM_SELECTS; j++)
      select_values[j] = 7'(1 + 2 * (j - num_cond));
    write_selects();
    pool_percent = 0;
    valid_percent = 100;
    probe_resume();
    wait_steps(20);
    probe_pause();
    wait_steps(4);
    for (int u = 0; u < num_cond; u++)
      check_reg(A_UNIT + 20'(8 * u + U_COUNT));

    // only the first sample of each step matches, and every matched bit shows it
    pool[0] = rand32();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, urange(0, 15), 32'hFFFF_FFFF, pool[0], pool[0], 32'(urange(1, 30)));
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = 7'(1 + 2 * j);
    for (int j = num_cond; j < NUM_SELECTS; j++)
      select_values[j] = 7'(2 + 2 * (j - num_cond));
    write_selects();
    first_sample_value = 1;
    probe_resume();
    wait_steps(12);
    probe_pause();
    first_sample_value = 0;
    wait_steps(4);
    for (int u = 0; u < num_cond; u++)
      check_reg(A_UNIT + 20'(8 * u + U_COUNT));
  endtask

  // single-word writes queued together, answered in order
  task automatic write_queue(bit [19:0] addresses[$], bit [31:0] values[$]);
    tsq_packet requests[$];
    tsq_packet expected[$];
    tsq_packet response;
    bit aborted;
    int ticket;
    int ticket_epoch;
    ticket_epoch = pkt_epoch;
    foreach (addresses[i]) begin
      tsq_packet request;
      tsq_packet wanted;
      request = new();
      request.add(header(OP_WRITE, 0, addresses[i]), 0);
      request.add(values[i], 1);
      model.request(request, wanted);
      submit(request, ticket);
      requests.push_back(request);
      expected.push_back(wanted);
    end
    foreach (requests[i]) begin
      collect(i, ticket_epoch, response, aborted);
      if (!aborted)
        compare_response(requests[i], response, expected[i], 1, 1);
    end
  endtask

  // the clk_fast edge that starts clk_half cycle half of a step
  task automatic align_half(int half);
    while (edge_count < 4 || (edge_count - 4) % 4 != 2 * half) begin
      @(posedge clk_fast);
      #(drive_ns / 2.0);
    end
  endtask

  // shadow writes change no step until UNIT_CTRL commits them, from either clk_half cycle
  task automatic commit_timing();
    bit [31:0] words[$];
    bit [3:0] status;
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, u % 16, 32'h0, 32'h1, 32'h1, 32'hFFFF_FFFF);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = j < num_cond ? 7'(2 + 2 * j) : 7'(1 + 2 * (j - num_cond));
    write_selects();
    pool_percent = 0;
    valid_percent = 100;
    probe_resume();
    for (int pass = 0; pass < 2; pass++) begin
      for (int u = 0; u < num_cond; u++) begin
        words = pass == 0 ? '{32'h0, 32'h0, 32'h0, 32'h0} : '{32'h0, 32'h1, 32'h1, 32'hFFFF_FFFF};
        align_half((u + pass) % 2);
        write_words(A_UNIT + 20'(8 * u + U_MASK), words, status);
      end
      wait_steps(8);
      for (int u = 0; u < num_cond; u++) begin
        align_half((u + pass) % 2);
        write_reg(A_UNIT + 20'(8 * u + U_CTRL), {24'h0, 4'(u % 16), 3'b000, 1'b1});
      end
      wait_steps(8);
    end
  endtask

  // One UNIT_CTRL write with no other traffic, its data word in either clk_half cycle of
  // a step. The new set applies from the first step that starts at or after the edge at
  // which the data word moves, and the old one before it.
  task automatic single_commits();
    bit [31:0] words[$];
    bit [3:0] status;
    int data_phase_count[2];
    data_phase_count = '{0, 0};
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, u % 16, 32'h0, 32'h1, 32'h1, 32'hFFFF_FFFF);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = j < num_cond ? 7'(2 + 2 * j) : 7'(1 + 2 * (j - num_cond));
    write_selects();
    pool_percent = 0;
    valid_percent = 100;
    probe_resume();
    wait_steps(4);
    for (int pass = 0; pass < 2; pass++)
      for (int u = 0; u < num_cond; u++) begin
        bit [1:0] old_bits;
        bit [1:0] new_bits;
        int data_step;
        int response_step;
        int switch_step;
        int first_new;
        int data_phase;
        old_bits = pass == 0 ? 2'b00 : 2'b11;
        new_bits = ~old_bits;

        // shadow set only, then the unit is left alone
        words = pass == 0 ? '{32'h0, 32'h0, 32'h0, 32'h0} : '{32'h0, 32'h1, 32'h1, 32'hFFFF_FFFF};
        write_words(A_UNIT + 20'(8 * u + U_MASK), words, status);
        wait_steps(1);

        // the commit
        align_half((u + pass) % 2);
        write_reg(A_UNIT + 20'(8 * u + U_CTRL), {24'h0, 4'(u % 16), 3'b000, 1'b1});
        first_new = (last_accept_edge - 4 + 3) / 4;
        data_step = (last_accept_edge - 4) / 4;
        data_phase = ((last_accept_edge - 4) % 4) / 2;
        response_step = (last_response_edge - 4) / 4;
        data_phase_count[data_phase]++;

        // the last beat of the frame of step response_step + 3 is on the pins at E + 17
        while (edge_count < 4 + 4 * (response_step + 3) + 18)
          wait_cycles(1);

        // reached of unit u is local bit u, its matched bit is local bit num_cond + u
        switch_step = NEVER;
        for (int s = data_step - 1; s <= response_step + 3; s++) begin
          bit [1:0] seen;
          bit [1:0] want;
          seen[0] = observed_frame[0][s][u];
          seen[1] = num_cond + u < NUM_SELECTS ? observed_frame[0][s][num_cond + u] : seen[0];
          want = switch_step == NEVER ? old_bits : new_bits;
          checks++;
          if (seen == new_bits && switch_step == NEVER && s >= data_step)
            switch_step = s;
          else if (seen != want)
            fail($sformatf("unit %0d, UNIT_CTRL data word in clk_half cycle %0d of step %0d: step %0d gives reached %b matched %b, expected the %s set (%b %b)",
                           u, data_phase, data_step, s, seen[0], seen[1], switch_step == NEVER ? "old" : "new",
                           want[0], want[1]));
        end
        checks++;
        if (switch_step != first_new)
          fail($sformatf("unit %0d, UNIT_CTRL data word at edge %0d, in clk_half cycle %0d of step %0d: the new set applies from step %s, expected step %0d",
                         u, last_accept_edge, data_phase, data_step,
                         switch_step == NEVER ? "none" : $sformatf("%0d", switch_step), first_new));
      end
    $display("note %s: single unit commits with the data word in clk_half cycle 0: %0d, cycle 1: %0d", now(),
             data_phase_count[0], data_phase_count[1]);
    checks++;
    if (data_phase_count[0] == 0 || data_phase_count[1] == 0)
      fail("single unit commits did not use both clk_half cycles of a step");

    // the counters ran on different sets in the switching steps
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      write_reg(A_UNIT + 20'(8 * u + U_COUNT), 0);
  endtask

  // single-bit thresholds with the counters at 0, every bit in every unit
  task automatic threshold_sweep(int rounds);
    bit [19:0] addresses[$];
    bit [31:0] values[$];
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, 0, 32'h0, 32'h0, 32'h0, 32'h0);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = j < num_cond ? 7'(2 + 2 * j) : 7'(1 + 2 * (j - num_cond));
    write_selects();
    wait_steps(6);
    for (int round = 0; round < rounds; round++) begin
      addresses.delete();
      values.delete();
      for (int u = 0; u < num_cond; u++) begin
        addresses.push_back(A_UNIT + 20'(8 * u + U_THRESHOLD));
        values.push_back(32'h1 << ((u + round) % 32));
      end
      write_queue(addresses, values);
      addresses.delete();
      values.delete();
      for (int u = 0; u < num_cond; u++) begin
        addresses.push_back(A_UNIT + 20'(8 * u + U_CTRL));
        values.push_back(32'h1);
      end
      write_queue(addresses, values);
    end
    wait_steps(10);
  endtask

  // measured latencies, -1 when not seen
  int probe_cycles = -1;
  int remote_cycles = -1;

  // one matching beat, then the first cycle its bit completes on the east pins
  task automatic probe_latency();
    int inject_cycle;
    int seen_cycle;
    int s;
    probe_pause();
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 0, 0, 0, 32'hFFFF_FFFF, 0, 32'hFFFF_FFFF);
    program_unit(0, 1, 3, 32'hFFFF_FFFF, 32'hC0DE_0017, 32'hC0DE_0017, 32'hFFFF_FFFF);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = 0;
    select_values[0] = 7'd1;
    write_selects();
    for (int k = 0; k < NUM_LINKS; k++)
      set_link(k, 1, 0, k == 0 ? 1 : k == 1 ? 2 : 3);
    pool_percent = 0;
    valid_percent = 100;
    probe_resume();
    wait_steps(6);
    s = current_step() + 2;
    forced_sample = new_sample();
    forced_sample[32*3 +: 32] = 32'hC0DE_0017;
    forced_step = s;
    inject_cycle = 4 + 4 * s + 1;
    seen_cycle = -1;
    probe_cycles = -1;
    while (edge_count < inject_cycle + 40) begin
      @(posedge clk_fast);
      #(drive_ns);
      if (seen_cycle < 0 && edge_count > inject_cycle && link_tx0[0] === 1'b1)
        seen_cycle = edge_count;
    end
    forced_step = -1;
    if (seen_cycle < 0)
      fail("the injected match never reached link_tx0");
    else begin
      int latency;
      latency = seen_cycle + 3 - inject_cycle;
      $display("FIGURE probe_to_east_cycles %0d", latency);
      probe_cycles = latency;
      checks++;
      if (latency > 17)
        fail($sformatf("probe to east pins takes %0d clk_fast cycles, limit 17", latency));
    end
  endtask

  task automatic links_data(int own_position);
    int position;
    position = 0;
    write_reg(A_GROUP_POS, {30'h0, 2'(own_position)});
    for (int k = 0; k < NUM_LINKS; k++) begin
      if (position == own_position)
        position++;
      set_link(k, 1, 0, position);
      position++;
    end
  endtask

  task automatic test_conditions();
    links_data(urange(0, 3));
    random_units(40, 6);
    probe_latency();
    random_units(30, 2);
    reached_sweep();
    commit_timing();
    single_commits();
    threshold_sweep(32);
  endtask

  // exchange at one group latency, partners at the other positions
  task automatic exchange_at(int latency, bit check_misaligned);
    int own_position;
    int positions[NUM_LINKS];
    bit [31:0] data;
    own_position = urange(0, 3);
    begin
      int order[$];
      for (int p = 0; p < 4; p++)
        if (p != own_position)
          order.push_back(p);
      order.shuffle();
      for (int k = 0; k < NUM_LINKS; k++)
        positions[k] = order[k];
    end
    seq_tracking = 0;
    sequencers_halt();
    for (int k = 0; k < NUM_LINKS; k++) begin
      set_link(k, 0, 0, positions[k]);
      partner_mode[k] = P_ZERO;
    end
    wait_steps(2);

    // a disabled link clears seen
    for (int k = 0; k < NUM_LINKS; k++) begin
      read_reg(A_LINK_STATUS + 20'(k), data, 0);
      expect_equal($sformatf("LINK_STATUS%0d of a disabled link", k), data[1:0], 2'b00);
    end
    unknown_begin();
    link_latency = latency;
    unknown_end(20);
    write_reg(A_GROUP_LATENCY, {27'h0, 5'(latency)});
    write_reg(A_GROUP_POS, {30'h0, 2'(own_position)});
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_TRAINING;
      set_link(k, 1, 1, positions[k]);
    end
    wait_steps(8 + latency / 4);
    for (int k = 0; k < NUM_LINKS; k++) begin
      read_reg(A_LINK_STATUS + 20'(k), data, 0);
      expect_equal($sformatf("LINK_STATUS%0d aligned at latency %0d", k, latency), data[1:0], 2'b11);
    end
    if (check_misaligned) begin
      partner_offset[1] = 1;
      wait_steps(6);
      read_reg(A_LINK_STATUS + 20'(1), data, 0);
      expect_equal("aligned bit with a partner one cycle late", data[0], 0);
      read_reg(A_LINK_STATUS + 20'(0), data, 0);
      expect_equal("aligned bit of an aligned partner", data[0], 1);
      partner_offset[1] = 0;
      wait_steps(6);
      read_reg(A_LINK_STATUS + 20'(1), data, 0);
      expect_equal("aligned bit after the partner is back in step", data[0], 1);
    end

    // data, random programs on every slot
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_DATA;
      set_link(k, 1, 0, positions[k]);
    end
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++)
        program_lines[a] = random_word(chance(50) ? own_position : -1, 1);
      write_program(q);
    end

    // in data mode aligned drops and seen is kept
    for (int k = 0; k < NUM_LINKS; k++) begin
      read_reg(A_LINK_STATUS + 20'(k), data, 0);
      expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), data[1:0], 2'b10);
    end
    sequencers_go(0, 2);
    wait_steps(40);
    check_states_after_halt();

    // remote latency: one bit in beat 0 of one partner's frame
    remote_latency(latency, positions, own_position);
  endtask

  task automatic check_states_after_halt();
    bit [31:0] data;
    for (int q = 0; q < NUM_SEQ; q++)
      if (!model.seq_running[q] && seq_tracking) begin
        read_reg(A_SEQ + 20'(16 * q + S_STATE), data, 0);
        expect_equal($sformatf("state of halted sequencer %0d", q), data[8:0], {1'b0, 2'b00, model.seq_state[q]});
      end
  endtask

  task automatic remote_latency(int latency, int positions[NUM_LINKS], int own_position);
    int k;
    int bit_index;
    int beat_cycle;
    int seen_cycle;
    int pad;
    bit [255:0] line;
    bit [9:0] literals[8];
    k = urange(0, 2);
    bit_index = urange(0, 15);
    sequencers_halt();
    for (int i = 0; i < 8; i++)
      literals[i] = literal(0, 0, 0);
    literals[0] = literal(8'(64 * positions[k] + bit_index), 0, 1);
    line = program_word(literals, branch(0, 0, 4'h1, 0, 0), branch(1, 0, 4'h0, 0, 0), '0);
    for (int j = 0; j < NUM_LINKS; j++)
      partner_mode[j] = P_PULSE;
    model.program_mem[0][0] = line;
    write_program_line(0, 0, line, status_scratch);
    write_reg(A_SEQ + 20'(S_START), 0);
    write_reg(A_SEQ + 20'(S_CTRL), 1);
    wait_steps(4);
    pulse_link = k;
    pulse_bits = 64'(1) << bit_index;
    pulse_step = current_step() + 8;
    beat_cycle = 4 + 4 * pulse_step + 14 + latency;
    seen_cycle = -1;
    remote_cycles = -1;
    while (edge_count < beat_cycle + 40) begin
      @(posedge clk_fast);
      #(drive_ns);
      if (seen_cycle < 0 && edge_count > beat_cycle && trig_out[0] === 1'b1)
        seen_cycle = edge_count;
    end
    pad = 4 * ((latency + 3) / 4) - latency;
    if (seen_cycle < 0)
      fail($sformatf("remote bit at latency %0d never reached the sequencer", latency));
    else begin
      $display("FIGURE remote_to_state_cycles_latency%0d %0d", latency, seen_cycle - beat_cycle);
      remote_cycles = seen_cycle - beat_cycle;
      checks++;
      if (seen_cycle - beat_cycle > 14 + pad)
        fail($sformatf("remote beat to sequencer state takes %0d cycles at latency %0d, limit %0d",
                       seen_cycle - beat_cycle, latency, 14 + pad));
    end
    write_reg(A_SEQ + 20'(S_CTRL), 2);
    for (int j = 0; j < NUM_LINKS; j++)
      partner_mode[j] = P_DATA;
    pulse_link = -1;
  endtask

  task automatic test_exchange();
    int latencies[6] = '{0, 1, 6, 11, 16, 31};
    probe_on = 1;
    pool_percent = 60;
    for (int i = 0; i < 8; i++)
      pool[i] = rand32();
    program_unit(0, 1, 2, 32'h0, 32'h0, 32'h0, 32'h3);
    program_unit(1, 1, 5, 32'hFFFF_FFFF, pool[1], pool[1], 32'h2);
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(urange(0, 4));
      write_selects();
    end
    foreach (latencies[i])
      exchange_at(latencies[i], i == 1 || i == 4);
  endtask

  task automatic test_sequencer();
    int own_position;
    bit [31:0] data;
    own_position = urange(0, 3);
    links_data(own_position);
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_DATA;
    link_latency = 3;
    write_reg(A_GROUP_LATENCY, 3);
    probe_on = 1;
    pool_percent = 50;
    for (int i = 0; i < 8; i++)
      pool[i] = rand32();
    for (int u = 0; u < 4; u++)
      program_unit(u, 1, urange(0, 15), 32'hFF, pool[u] & 32'hFF, pool[u] & 32'hFF, 32'(urange(1, 9)));
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(urange(0, 8));
      write_selects();
    end
    for (int round = 0; round < 4; round++) begin
      partner_density = round == 2 ? 10 : 50;
      for (int q = 0; q < NUM_SEQ; q++) begin
        write_reg(A_SEQ + 20'(16 * q + S_START), {26'h0, 6'(rand32())});
        for (int a = 0; a < NUM_STATES; a++)
          program_lines[a] = random_word(chance(30) ? own_position : -1, round == 3 ? 8 : 2);
        write_program(q);
        if (round == 0)
          check_program(q);
      end
      sequencers_go(urange(0, 2), 2);
      wait_steps(10);
      read_reg(A_STATUS, data, 0);

      // slots moved while the sequencers run, each data word in either clk_half cycle
      if (round % 2 == 1) begin
        align_half(urange(0, 1));
        write_reg(A_GROUP_POS, 32'(urange(0, 3)));
        wait_steps(urange(0, 3));
        align_half(urange(0, 1));
        set_link(urange(0, 2), chance(70), 0, urange(0, 3));
      end
      wait_steps(50);
      for (int q = 0; q < NUM_SEQ; q++)
        if (model.seq_running[q])
          expect_status(OP_WRITE, A_PROGRAM + 20'(512 * q + 7), 1, ST_BUSY);
      check_states_after_halt();
      sequencers_halt();

      // distinct slots again, so that only the go link carries the go bit
      if (round % 2 == 1)
        links_data(own_position);
    end
    check_program(urange(0, 3));
  endtask

  // capture: lanes, wrap, stop, trigger with post count
  task automatic capture_check(int post, bit triggered);
    bit [31:0] status_word;
    bit [31:0] trig_ptr;
    bit [31:0] words[$];
    bit [3:0] status;
    int total;
    int first;
    int stored;
    // the samples that the start and stop let in
    for (int i = capture_history.size() - 1; i >= 0; i--)
      if (capture_history_cycle[i] + 3 < capture_start_edge || capture_history_cycle[i] + 3 > capture_stop_edge - 4) begin
        capture_history.delete(i);
        capture_history_step.delete(i);
        capture_history_half.delete(i);
        capture_history_cycle.delete(i);
      end
    read_reg(A_CAPTURE + 20'(C_STATUS), status_word, 0);
    read_reg(A_CAPTURE + 20'(C_TRIG_PTR), trig_ptr, 0);
    expect_equal("capture running after stop", status_word[0], 0);
    expect_equal("capture triggered bit", status_word[1], triggered);
    total = capture_history.size();
    if (triggered) begin
      int estimate;
      int index;

      // taken at the clk_half edge after the transition: the first sample written there or later
      estimate = capture_history.size();
      for (int i = capture_history.size() - 1; i >= 0; i--)
        if (4 + 4 * capture_history_step[i] + 8 + 2 * capture_history_half[i] >= cap_trigger_cycle + 2)
          estimate = i;
      index = estimate - (estimate % 1024) + int'(trig_ptr[9:0]);
      if (index > estimate + 512)
        index -= 1024;
      if (index < estimate - 512)
        index += 1024;
      $display("FIGURE capture_trigger_offset_samples %0d", index - estimate);
      checks++;
      if (index != estimate)
        fail($sformatf("capture trigger at sample %0d, expected %0d", index, estimate));
      total = index + 1 + post;
      if (total > capture_history.size()) begin
        fail($sformatf("capture stored %0d samples, more than the %0d driven", total, capture_history.size()));
        total = capture_history.size();
      end
    end
    expect_equal("capture write pointer", status_word[25:16], total % 1024);
    expect_equal("capture wrapped bit", status_word[2], total >= 1024);
    stored = total < 1024 ? total : 1024;
    first = total - stored;
    begin
      int e;
      e = 0;
      while (e < stored) begin
        int count;
        int entry0;
        entry0 = (first + e) % 1024;
        count = stored - e < 32 ? stored - e : 32;
        if (entry0 + count > 1024)
          count = 1024 - entry0;
        read_words(A_CAPTURE_DATA + 20'(8 * entry0), 8 * count, words, status, 0);
        expect_equal("capture read status", status, ST_OK);
        for (int i = 0; i < count && 8 * i < words.size(); i++) begin
          bit [255:0] want;
          want = capture_history[first + e + i];
          for (int w = 0; w < 8; w++) begin
            checks++;
            if (words[8*i+w] != want[32*w +: 32])
              fail($sformatf("capture entry %0d word %0d: got %h, expected %h", entry0 + i, w, words[8*i+w],
                             want[32*w +: 32]));
          end
        end
        e += count;
      end
    end
  endtask

  task automatic capture_start();
    probe_pause();
    wait_steps(2);
    write_reg(A_CAPTURE + 20'(C_CTRL), 1);
    wait_steps(3);
    capture_history.delete();
    capture_history_step.delete();
    capture_history_half.delete();
    capture_history_cycle.delete();
    capture_logging = 1;
    cap_trigger_seen = 0;
    cap_trigger_cycle = -1;
  endtask

  task automatic capture_stop();
    probe_on = 0;
    wait_steps(6);
    capture_logging = 0;
    write_reg(A_CAPTURE + 20'(C_CTRL), 2);
    wait_steps(3);
  endtask

  task automatic test_capture();
    bit [31:0] words[$];
    bit [3:0] status;
    links_data(0);
    for (int round = 0; round < 3; round++) begin
      words.delete();
      for (int k = 0; k < 8; k++)
        words.push_back({28'h0, 4'(rand32())});
      write_words(A_CAPTURE + 20'(C_LANE), words, status);
      write_reg(A_CAPTURE + 20'(C_POST), {22'h0, 10'(rand32())});
      valid_percent = round == 1 ? 100 : 75;
      pool_percent = 0;
      capture_start();
      probe_resume();
      wait_steps(round == 1 ? 600 : urange(30, 120));
      expect_status(OP_READ, A_CAPTURE_DATA, 1, ST_BUSY);
      capture_stop();
      capture_check(0, 0);
    end

    // start, lane writes and stop while samples arrive, each data word in either clk_half
    // cycle of a step
    for (int round = 0; round < 2; round++) begin
      valid_percent = 80;
      probe_on = 1;
      wait_steps(4);
      capture_history.delete();
      capture_history_step.delete();
      capture_history_half.delete();
      capture_history_cycle.delete();
      capture_logging = 1;
      cap_trigger_seen = 0;
      wait_steps(2);
      align_half(round);
      write_reg(A_CAPTURE + 20'(C_CTRL), 1);
      wait_steps(urange(2, 8));
      for (int i = 0; i < 3; i++) begin
        align_half(urange(0, 1));
        write_reg(A_CAPTURE + 20'(C_LANE + urange(0, 7)), 32'(urange(0, 15)));
        wait_steps(urange(0, 2));
      end
      align_half(1 - round);
      write_reg(A_CAPTURE + 20'(C_CTRL), 2);
      wait_steps(4);
      capture_logging = 0;
      probe_on = 0;
      capture_check(0, 0);
    end

    // trigger from a sequencer, then the post count
    begin
      bit [255:0] line;
      bit [9:0] literals[8];
      int post;
      post = urange(20, 300);
      write_reg(A_CAPTURE + 20'(C_POST), 32'(post));
      for (int k = 0; k < NUM_LINKS; k++)
        partner_mode[k] = P_ZERO;
      for (int i = 0; i < 8; i++)
        literals[i] = literal(0, 0, 0);
      literals[0] = literal(8'(64 * model.link_pos[0] + 5), 0, 1);
      line = program_word(literals, branch(0, 1, 4'h2, 1, 1), branch(1, 0, 4'h0, 0, 0), '0);
      model.program_mem[2][0] = line;
      write_program_line(2, 0, line, status_scratch);
      write_reg(A_SEQ + 20'(16 * 2 + S_START), 0);
      write_reg(A_SEQ + 20'(16 * 2 + S_CTRL), 1);
      valid_percent = 90;
      capture_start();
      probe_resume();
      wait_steps(5);
      seq_tracking = 1;
      wait_steps(urange(40, 200));
      partner_mode[0] = P_PULSE;
      pulse_link = 0;
      pulse_bits = 64'h20;
      pulse_step = current_step() + 1;
      wait_steps(post / 2 + 40);
      capture_stop();
      expect_equal("capture trigger reached the model", cap_trigger_seen, 1);
      capture_check(post, 1);
      pulse_link = -1;
    end
  endtask

  // idle: links up, every other branch stopped
  task automatic test_idle();
    bit [31:0] data;
    bit [255:0] line;
    bit [9:0] literals[8];
    int own_position;
    int bit_index;
    own_position = urange(0, 3);
    links_data(own_position);
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_DATA;
    probe_on = 1;
    pool_percent = 0;
    valid_percent = 100;
    program_unit(0, 1, 0, 32'h0, 32'h0, 32'h0, 32'h10);
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(urange(0, 2));
      write_selects();
    end
    bit_index = urange(0, 63);
    wait_steps(6);

    // sequencers 0 and 1 follow the block's own slot bit
    for (int i = 0; i < 8; i++)
      literals[i] = literal(0, 0, 0);
    literals[0] = literal(8'(64 * own_position + bit_index), 0, 1);
    line = program_word(literals, branch(0, 0, 4'h1, 0, 0), branch(1, 0, 4'h0, 0, 0), '0);
    model.program_mem[0][0] = line;
    write_program_line(0, 0, line, status_scratch);
    literals[0] = literal(8'(64 * own_position + bit_index), 1, 1);
    line = program_word(literals, branch(0, 0, 4'h2, 0, 0), branch(1, 0, 4'h0, 0, 0), '0);
    model.program_mem[1][0] = line;
    write_program_line(1, 0, line, status_scratch);
    write_reg(A_SEQ + 20'(S_CTRL), 1);
    write_reg(A_SEQ + 20'(16 + S_CTRL), 1);
    wait_steps(4);
    own_slot_watch = 1;
    own_slot_bit = bit_index;

    // stopped ingress gives no samples
    write_gates(3'b110);
    wait_steps(4);
    read_reg(A_UNIT + 20'(U_COUNT), data);
    wait_steps(20);
    begin
      bit [31:0] later;
      read_reg(A_UNIT + 20'(U_COUNT), later);
      expect_equal("count with the ingress stopped", later, data);
    end
    write_gates(3'b111);
    wait_steps(10);

    // data branch stopped: zeros on links and in the own slot
    write_gates(3'b101);
    wait_steps(4);
    tx_zero_required = 1;
    expect_status(OP_READ, A_CAPTURE_DATA, 1, ST_STOPPED);
    expect_status(OP_READ, A_UNIT + 20'(U_COUNT), 1, ST_STOPPED);
    wait_steps(12);
    tx_zero_required = 0;
    write_gates(3'b111);
    wait_steps(12);
    half_run_steps();

    // idle
    own_slot_watch = 0;
    write_gates(3'b000);
    wait_steps(4);
    tx_zero_required = 1;
    read_reg(A_STATUS, data, 0);
    expect_equal("STATUS gates in idle", data[2:0], 3'b000);
    check_reg(A_GATES);
    expect_status(OP_READ, A_CAPTURE_DATA + 20'(8), 2, ST_STOPPED);
    expect_status(OP_WRITE, A_CAPTURE + 20'(C_CTRL), 1, ST_STOPPED);
    expect_status(OP_WRITE, A_PROGRAM + 20'(512 * 2 + 7), 1, ST_STOPPED);
    expect_status(OP_READ, A_PROGRAM + 20'(512 * 3), 1, ST_STOPPED);
    expect_status(OP_READ, A_SEQ + 20'(16 * 2 + S_STATE), 1, ST_STOPPED);
    expect_status(OP_WRITE, A_SEQ + 20'(16 * 2 + S_START), 1, ST_STOPPED);
    expect_status(OP_READ, A_UNIT + 20'(8 + U_COUNT), 1, ST_STOPPED);
    write_reg(A_UNIT + 20'(8 * 3 + U_MASK), 32'h5A5A_0F0F);
    check_reg(A_UNIT + 20'(8 * 3 + U_MASK));
    check_reg(A_ID);
    wait_steps(30);
    tx_zero_required = 0;

    // every branch opened again: the refused requests now succeed
    write_gates(3'b111);
    wait_steps(6);
    own_slot_watch = 1;
    expect_status(OP_READ, A_CAPTURE_DATA + 20'(8), 2, ST_OK);
    expect_status(OP_WRITE, A_CAPTURE + 20'(C_CTRL), 1, ST_OK);
    write_reg(A_CAPTURE + 20'(C_CTRL), 2);
    begin
      bit [3:0] status;
      line = rand256();
      write_program_line(2, 9, line, status);
      expect_equal("program write after idle", status, ST_OK);
    end
    begin
      bit [31:0] words[$];
      bit [3:0] status;
      read_words(A_PROGRAM + 20'(512 * 2 + 8 * 9), 8, words, status);
    end
    check_reg(A_SEQ + 20'(16 * 2 + S_STATE));
    wait_steps(20);
    own_slot_watch = 0;
    expect_equal("own slot compared with the frames", own_slot_checks > 40, 1);

    // Idle with sequencers 0 and 1 still running, then rst_qtr_n of minimum length. The
    // reset runs the clk_qtr branch behind its closed gate, and trig_clk must stay low.
    begin
      bit [3:0] held;
      int watched;
      int first_edge;
      expect_equal("sequencers 0 and 1 firing before idle", trig_out[1:0] != 2'b00, 1);
      write_gates(3'b000);
      held = trig_out;
      wait_steps(4);
      expect_equal("trig_out held in idle", trig_out, held);
      watched = qtr_stop_cycles;
      first_edge = edge_count;
      qtr_pulse(16);
      wait_steps(8);
      expect_equal("trig_out after rst_qtr_n in idle", trig_out, 4'h0);
      expect_equal("clk_fast cycles with trig_clk checked across rst_qtr_n", qtr_stop_cycles - watched,
                   edge_count - first_edge);
      model.qtr_in_reset = 0;
      check_reg(A_STATUS);

      // restart: the receiver sees the cleared trig_out, and the sequencers stay halted
      fork
        write_gates(3'b111);
        for (int i = 1; i <= 8; i++) begin
          @(posedge trig_clk);
          expect_equal($sformatf("trig_out at trig_clk edge %0d after idle", i), neg_trig_out, 4'h0);
        end
      join
      check_reg(A_STATUS);
      for (int q = 0; q < NUM_SEQ; q++)
        check_reg(A_SEQ + 20'(16 * q + S_STATE));
    end
  endtask

  // GATES writes that stop and restart the data branch, their data words in either
  // clk_half cycle of a step. Every local bit is the matched bit of unit 0, which matches
  // every sample, so a frame is all ones when it carries its local bits and zero when not.
  // With the branch stopped from step n and running again from step m, the frames of
  // steps up to n - 4 and from m on carry them.
  task automatic half_run_steps();
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = 7'd1;
    write_selects();
    for (int pass = 0; pass < 4; pass++) begin
      int stop_step;
      int start_step;
      wait_steps(6);
      align_half(pass % 2);
      write_reg(A_GATES, 32'h5);
      stop_step = last_accept_edge / 4 + 1;
      wait_steps(urange(0, 6));
      align_half(pass / 2);
      write_reg(A_GATES, 32'h7);
      start_step = last_accept_edge / 4 + 1;

      // the last beat of the frame of step start_step + 2 is on the pins at E + 17
      while (edge_count < 4 + 4 * (start_step + 2) + 18)
        wait_cycles(1);
      for (int s = stop_step - 6; s <= start_step + 2; s++) begin
        bit carried;
        carried = s <= stop_step - 4 || s >= start_step;
        for (int k = 0; k < NUM_LINKS; k++) begin
          checks++;
          if (observed_frame[k][s] != (carried ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0))
            fail($sformatf("half_run off from step %0d, on again from step %0d: frame of step %0d on link %0d is %h, expected %s",
                           stop_step, start_step, s, k, observed_frame[k][s], carried ? "all ones" : "zero"));
        end
      end
    end
  endtask

  // the own slot bit follows exactly what the partners received for the same step
  bit own_slot_watch = 0;
  int own_slot_bit = 0;
  int own_slot_checks = 0;
  initial begin
    forever begin
      @(posedge clk_fast);
      #(drive_ns * 1.5);
      if (own_slot_watch && edge_count >= 0) begin
        int t;
        int s;
        t = edge_count - 28 - 4 * align_steps();
        if (t >= 0 && t % 4 == 1) begin
          s = t / 4;
          if (observed_frame[0].exists(s) && observed_frame[0].exists(s + 1)) begin
            own_slot_checks++;
            checks++;
            if (trig_out[1:0] != {!observed_frame[0][s][own_slot_bit], observed_frame[0][s][own_slot_bit]})
              fail($sformatf("own slot bit %0d of step %0d: trig_out %b, partners saw %b", own_slot_bit, s,
                             trig_out[1:0], observed_frame[0][s][own_slot_bit]));
          end
        end
      end
    end
  end

  // workload: every unit matches every sample, every sequencer advances every step
  bit [63:0] de_bruijn;

  // prefer-one sequence: every six-bit window of the 64-bit cycle is distinct
  function automatic void make_de_bruijn();
    bit seen[64];
    bit [5:0] window;
    for (int i = 0; i < 64; i++)
      seen[i] = 0;
    de_bruijn = 0;
    window = 0;
    seen[0] = 1;
    for (int i = 6; i < 64; i++) begin
      bit [5:0] one;
      one = {window[4:0], 1'b1};
      if (!seen[one]) begin
        window = one;
        de_bruijn[i] = 1;
      end else
        window = {window[4:0], 1'b0};
      seen[window] = 1;
    end
  endfunction

  int transitions[NUM_SEQ];
  bit [5:0] window_bits[NUM_SEQ];
  int decoded_state[NUM_SEQ];
  bit counting = 0;
  int counted_steps = 0;

  // decode each sequencer's state from the last six trigger bits
  initial begin
    forever begin
      @(posedge clk_fast);
      #(drive_ns * 1.5);
      if (counting && edge_count >= 0 && (edge_count - 28 - 4 * align_steps()) % 4 == 1) begin
        counted_steps++;
        for (int q = 0; q < NUM_SEQ; q++) begin
          int state;
          window_bits[q] = {window_bits[q][4:0], trig_out[q]};
          state = -1;
          for (int i = 0; i < 64; i++) begin
            bit [5:0] pattern;
            for (int j = 0; j < 6; j++)
              pattern[5-j] = de_bruijn[(i + j) % 64];
            if (pattern == window_bits[q])
              state = (i + 5) % 64;
          end
          if (counted_steps > 6 && decoded_state[q] >= 0 && state == (decoded_state[q] + 1) % 64)
            transitions[q]++;
          decoded_state[q] = state;
        end
      end
    end
  end

  task automatic test_workload();
    int window;
    int idle_window;
    real full_start;
    real full_end;
    real idle_start;
    real idle_end;
    bit [31:0] data;
    int slowest_unit;
    int slowest_sequencer;
    window = 1500;
    idle_window = 1500;
    make_de_bruijn();
    links_data(urange(0, 3));
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_DATA;
    pool_percent = 0;
    valid_percent = 100;
    for (int u = 0; u < num_cond; u++)
      program_unit(u, 1, urange(0, 15), 32'hFFFF_FFFF, 32'h0, 32'hFFFF_FFFF, 32'(urange(0, 2 * window)));
    for (int u = 0; u < num_cond; u++)
      write_reg(A_UNIT + 20'(8 * u + U_COUNT), 0);
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(urange(1, 2 * num_cond));
      write_selects();
    end
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++) begin
        bit [9:0] literals[8];
        int index;
        index = urange(0, 255);
        literals[0] = literal(8'(index), 0, 1);
        literals[1] = literal(8'(index), 1, 1);
        for (int i = 2; i < 8; i++)
          literals[i] = literal(8'(rand32()), chance(50), 1);
        program_lines[a] = program_word(literals, branch(1, 6'((a + 1) % 64), 4'(de_bruijn[a]) << q, 0, 0),
                                branch(chance(50), 6'(rand32()), 4'hF, 0, 0), {rand64(), rand64(), 22'(rand32())});
      end
      write_program(q);
      write_reg(A_SEQ + 20'(16 * q + S_START), 0);
    end
    for (int k = 0; k < 8; k++)
      write_reg(A_CAPTURE + 20'(C_LANE + k), 32'(urange(0, 15)));
    write_reg(A_CAPTURE + 20'(C_CTRL), 1);
    for (int q = 0; q < NUM_SEQ; q++)
      write_reg(A_SEQ + 20'(16 * q + S_CTRL), 1);
    for (int q = 0; q < NUM_SEQ; q++) begin
      transitions[q] = 0;
      decoded_state[q] = -1;
    end
    wait_steps(8);

    // full-load window
    wait_steps(1);
    probe_on = 1;
    full_start = $realtime;
    counted_steps = 0;
    counting = 1;
    wait_steps(window);
    probe_on = 0;
    full_end = $realtime;
    wait_steps(12);
    counting = 0;
    wait_steps(4);
    slowest_unit = 0;
    data = 0;
    for (int u = 0; u < num_cond; u++) begin
      bit [31:0] count;
      read_reg(A_UNIT + 20'(8 * u + U_COUNT), count, 0);
      expect_equal($sformatf("samples counted by unit %0d", u), count, 2 * window);
      if (u == 0 || count < data)
        data = count;
    end
    slowest_sequencer = NEVER;
    for (int q = 0; q < NUM_SEQ; q++) begin
      if (transitions[q] < slowest_sequencer)
        slowest_sequencer = transitions[q];
    end
    $display("FIGURE samples_per_half_cycle %0.4f", real'(data) / real'(2 * window));
    $display("FIGURE steps_per_qtr_cycle %0.4f", real'(slowest_sequencer) / real'(counted_steps - 6));
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);
    checks++;
    if (slowest_sequencer < counted_steps - 6)
      fail($sformatf("slowest sequencer made %0d transitions in %0d steps", slowest_sequencer, counted_steps - 6));
    if (data != 2 * window)
      fail($sformatf("slowest unit counted %0d samples in %0d clk_half cycles", data, 2 * window));

    // idle window: links up, all else stopped
    write_reg(A_CAPTURE + 20'(C_CTRL), 2);
    probe_on = 1;
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_ZERO;
    write_gates(3'b000);
    wait_steps(8);
    tx_zero_required = 1;
    idle_start = $realtime;
    wait_steps(idle_window);
    idle_end = $realtime;
    tx_zero_required = 0;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    write_gates(3'b111);
    read_reg(A_STATUS, data, 0);
    expect_equal("gates after idle", data[2:0], 3'b111);
  endtask

  // resets
  task automatic traffic_setup();
    links_data(urange(0, 3));
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_DATA;
    probe_on = 1;
    pool_percent = 0;
    program_unit(0, 1, 1, 32'h0, 32'h0, 32'h0, 32'h5);
    program_unit(1, 1, 2, 32'h8000_0000, 32'h0, 32'h0, 32'h0);
    begin
      for (int j = 0; j < NUM_SELECTS; j++)
        select_values[j] = 7'(urange(0, 4));
      write_selects();
    end
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++)
        program_lines[a] = random_word(-1, 0);
      write_program(q);
    end
    sequencers_go(0, 2);
    wait_steps(10);
  endtask

  // the header is offered while the port is in reset and is taken at the first edge that accepts
  task automatic first_access_after(string what, int expect_edge_min);
    tsq_packet request;
    tsq_packet response;
    bit aborted;
    int accept_edge;
    request = new();
    request.add(header(OP_READ, 0, A_ID), 1);
    first_accept_edge = -1;
    hold_valid = 1;
    transact(request, response, aborted);
    hold_valid = 0;
    accept_edge = first_accept_edge;
    if (!aborted)
      expect_equal($sformatf("first read after %s", what), response.words.size() == 2 && response.words[1] == ID_VALUE,
                   1);
    if (expect_edge_min > 0 && accept_edge >= 0 && accept_edge < expect_edge_min)
      fail($sformatf("first request after %s taken at edge %0d, before %0d", what, accept_edge, expect_edge_min));
  endtask

  // a long write whose words come slowly, to be cut by a reset
  task automatic start_long_write();
    tsq_packet request;
    int ticket;
    request = new();
    request.add(header(OP_WRITE, 63, A_PROGRAM + 20'(512 * 3)), 0);
    for (int j = 0; j < 64; j++)
      request.add(rand32(), j == 63);
    tx_gap_percent = 60;
    submit(request, ticket);
  endtask

  // a long response, read slowly, to be cut by a reset
  task automatic start_long_read();
    tsq_packet request;
    int ticket;
    request = new();
    request.add(header(OP_READ, 255, A_CAPTURE_DATA + 20'(8 * 64)), 1);
    rx_stall_percent = 60;
    submit(request, ticket);
  endtask

  task automatic check_reset_values();
    bit [31:0] words[$];
    bit [3:0] status;
    check_reg(A_GROUP_POS);
    check_reg(A_GROUP_LATENCY);
    for (int k = 0; k < NUM_LINKS; k++) begin
      check_reg(A_LINK_CTRL + 20'(k));
      check_reg(A_LINK_STATUS + 20'(k));
    end
    read_words(A_UNIT, 6, words, status);
    read_words(A_UNIT + 20'(8 * (num_cond - 1)), 5, words, status);
    read_words(A_SELECT, NUM_SELECTS, words, status);
    read_words(A_CAPTURE + 20'(C_POST), 3, words, status);
    read_words(A_CAPTURE + 20'(C_LANE), 8, words, status);
  endtask

  // links on with no unit programmed: the local bits stay zero
  task automatic links_zero_after_reset();
    probe_on = 1;
    pool_percent = 50;
    for (int i = 0; i < 8; i++)
      pool[i] = 0;
    for (int k = 0; k < NUM_LINKS; k++)
      set_link(k, 1, 0, k + 1);
    wait_steps(8);
    tx_zero_required = 1;
    wait_steps(12);
    tx_zero_required = 0;
  endtask

  task automatic fast_reset_with_access(int edges);
    fork
      fast_reset(edges);
      begin
        wait_cycles(edges > 18 ? 18 : edges - 2);
        first_access_after("rst_fast_n", 12);
      end
    join
  endtask

  task automatic test_reset_fast();
    bit [31:0] data;
    for (int trial = 0; trial < 3; trial++) begin
      traffic_setup();
      wait_steps(urange(2, 12));
      if (trial == 0)
        start_long_write();
      else if (trial == 1)
        start_long_read();
      wait_cycles(urange(20, 60));
      tx_gap_percent = 0;
      rx_stall_percent = 0;
      for (int k = 0; k < NUM_LINKS; k++)
        partner_mode[k] = P_ZERO;
      fast_reset_with_access(trial == 0 ? 16 : urange(16, 40));
      check_reg(A_GATES);
      check_reg(A_STATUS);
      check_reset_values();
      for (int q = 0; q < NUM_SEQ; q++)
        check_reg(A_SEQ + 20'(16 * q + S_STATE));
      links_zero_after_reset();
    end

    // a partner released one cycle late is reported misaligned, a group reset mends it
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_TRAINING;
    partner_offset[2] = 1;
    link_latency = 5;
    fast_reset_with_access(20);
    write_reg(A_GROUP_LATENCY, 5);
    for (int k = 0; k < NUM_LINKS; k++)
      set_link(k, 1, 1, k + 1);
    wait_steps(10);
    read_reg(A_LINK_STATUS + 20'(2), data, 0);
    expect_equal("aligned bit with a partner released one cycle late", data[0], 0);
    read_reg(A_LINK_STATUS + 20'(0), data, 0);
    expect_equal("aligned bit of a partner released with the block", data[0], 1);
    partner_offset[2] = 0;
    fast_reset_with_access(16);
    write_reg(A_GROUP_LATENCY, 5);
    for (int k = 0; k < NUM_LINKS; k++)
      set_link(k, 1, 1, k + 1);
    wait_steps(10);
    for (int k = 0; k < NUM_LINKS; k++) begin
      read_reg(A_LINK_STATUS + 20'(k), data, 0);
      expect_equal($sformatf("LINK_STATUS%0d after the group reset", k), data[1:0], 2'b11);
    end
  endtask

  // rst_half_n released at a random point inside a clk_fast cycle
  task automatic half_pulse(int cycles);
    half_reset_assert();
    #(period_ns * (cycles + (rand32() % 100) / 100.0));
    half_reset_release();
  endtask

  task automatic qtr_pulse(int cycles);
    qtr_reset_assert();
    #(period_ns * (cycles + (rand32() % 100) / 100.0));
    qtr_reset_release();
  endtask

  // program line written in a transfer that a reset cuts: old or new, never mixed
  task automatic program_write_cut(bit half, int offset);
    bit [255:0] old_line;
    bit [255:0] new_line;
    bit [31:0] words[$];
    bit [3:0] status;
    tsq_packet request;
    tsq_packet expected;
    int ticket;
    int ticket_epoch;
    int state;
    int last_words;
    state = urange(0, 63);
    old_line = rand256();
    new_line = rand256();
    write_program_line(3, state, old_line, status);
    request = new();
    request.add(header(OP_WRITE, 7, A_PROGRAM + 20'(512 * 3 + 8 * state)), 0);
    for (int w = 0; w < 8; w++)
      request.add(new_line[32*w +: 32], w == 7);
    last_words = words_in + 9;
    ticket_epoch = pkt_epoch;
    submit(request, ticket);
    while (words_in < last_words)
      @(posedge clk_fast);
    repeat (offset) @(posedge clk_fast);
    #(drive_ns * ((rand32() % 3) + 0.5));
    if (half)
      half_pulse(8);
    else begin
      tsq_packet response;
      bit aborted;
      qtr_pulse(16);
      collect(ticket, ticket_epoch, response, aborted);
      if (!aborted && response.words[0][27:24] != ST_OK && response.words[0][27:24] != ST_RESET)
        fail($sformatf("program write cut by rst_qtr_n ended with %s", status_name(response.words[0][27:24])));
    end
    wait_steps(5);
    model.qtr_in_reset = 0;
    read_words(A_PROGRAM + 20'(512 * 3 + 8 * state), 8, words, status, 0);
    if (status == ST_OK && words.size() == 8) begin
      bit [255:0] line;
      foreach (words[i])
        line[32*i +: 32] = words[i];
      checks++;
      if (line != old_line && line != new_line)
        fail($sformatf("program line cut %0d cycles after its last word by %s is mixed", offset,
                       half ? "rst_half_n" : "rst_qtr_n"));
      model.program_mem[3][state] = line;
    end else
      fail($sformatf("program read after a cut write: %s", status_name(status)));
  endtask

  // rst_half_n of minimum length while UNIT_CTRL writes commit. The units leave reset
  // with the reset values of their registers and active sets, and no commit begun before
  // the reset takes effect after it.
  task automatic commit_reset_cut(int offset);
    int units[3];
    bit [31:0] words[$];
    bit [3:0] status;
    int ticket;
    int last_words;
    units[0] = urange(0, num_cond - 1);
    units[1] = urange(0, num_cond - 1);
    units[2] = 7;
    probe_on = 1;
    pool_percent = 0;
    valid_percent = 100;
    foreach (units[i]) begin
      words = '{32'h0, 32'h0, 32'h0, 32'h0};
      write_words(A_UNIT + 20'(8 * units[i] + U_MASK), words, status);
    end

    // the three writes are queued together, and the reset pin falls offset cycles after
    // the data word of the last one moves
    unknown_begin();
    last_words = words_in + 6;
    foreach (units[i]) begin
      tsq_packet request;
      request = new();
      request.add(header(OP_WRITE, 0, A_UNIT + 20'(8 * units[i] + U_CTRL)), 0);
      request.add({24'h0, 4'(units[i] % 16), 3'b000, 1'b1}, 1);
      submit(request, ticket);
    end
    while (words_in < last_words)
      @(posedge clk_fast);
    repeat (offset) @(posedge clk_fast);
    #(drive_ns);
    half_pulse(8);
    unknown_end(6);
    wait_steps(2);
    tx_zero_required = 1;
    foreach (units[i])
      read_words(A_UNIT + 20'(8 * units[i]), 6, words, status);

    // enabled with the reset set, then shadows that would match every sample: no bit is set
    links_data(urange(0, 3));
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = j < num_cond ? 7'(2 + 2 * j) : 7'(1 + 2 * (j - num_cond));
    write_selects();
    foreach (units[i])
      write_reg(A_UNIT + 20'(8 * units[i] + U_CTRL), {24'h0, 4'(units[i] % 16), 3'b000, 1'b1});
    foreach (units[i]) begin
      words = '{32'h0, 32'h0, 32'h0, 32'h0};
      write_words(A_UNIT + 20'(8 * units[i] + U_MASK), words, status);
    end
    wait_steps(8);
    foreach (units[i])
      read_words(A_UNIT + 20'(8 * units[i]), 6, words, status);
    tx_zero_required = 0;
  endtask

  task automatic test_reset_half();
    bit [31:0] data;
    for (int trial = 0; trial < 3; trial++) begin
      traffic_setup();
      write_gates(3'b110);
      if (trial == 0)
        start_long_write();
      else if (trial == 1)
        start_long_read();
      wait_cycles(urange(20, 60));
      half_reset_assert();
      #(period_ns * (8 + urange(0, 20) + (rand32() % 100) / 100.0));
      tx_gap_percent = 0;
      rx_stall_percent = 0;
      fork
        begin
          #(period_ns * 3.5);
          half_reset_release();
        end
        first_access_after("rst_half_n", 0);
      join
      read_reg(A_GATES, data, 0);
      expect_equal("GATES kept through rst_half_n", data[2:0], 3'b110);
      model.gates = 3'b110;
      for (int q = 0; q < NUM_SEQ; q++) begin
        read_reg(A_SEQ + 20'(16 * q + S_STATE), data, 0);
        if (model.seq_running[q])
          expect_equal($sformatf("sequencer %0d keeps running through rst_half_n", q), data[8], 1);
      end
      write_gates(3'b111);
      check_reset_values();
      links_zero_after_reset();
      sequencers_halt();
    end

    // rst_half_n with the data branch stopped: it is cleared all the same
    traffic_setup();
    wait_steps(20);
    write_gates(3'b001);
    half_pulse(8);
    wait_steps(4);
    write_gates(3'b111);
    check_reg(A_UNIT + 20'(U_COUNT));
    check_reset_values();
    links_zero_after_reset();

    // in each cycle of a program write crossing to clk_qtr
    sequencers_halt();
    for (int offset = 0; offset < 14; offset++)
      program_write_cut(1, offset);

    // in each cycle of a GATES write crossing to clk_fast
    for (int offset = 0; offset < 10; offset++) begin
      bit [2:0] gates_old;
      bit [2:0] gates_new;
      tsq_packet request;
      int ticket;
      int last_words;
      gates_old = chance(50) ? 3'b111 : 3'b101;
      gates_new = gates_old ^ 3'b010;
      write_gates(gates_old);
      request = new();
      request.add(header(OP_WRITE, 0, A_GATES), 0);
      request.add({29'h0, gates_new}, 1);
      last_words = words_in + 2;
      unknown_begin();
      submit(request, ticket);
      while (words_in < last_words)
        @(posedge clk_fast);
      repeat (offset) @(posedge clk_fast);
      #(drive_ns);
      half_pulse(8);
      wait_steps(4);
      read_reg(A_GATES, data, 0);
      checks++;
      if (data[2:0] != gates_old && data[2:0] != gates_new)
        fail($sformatf("GATES %b after a write cut by rst_half_n, expected %b or %b", data[2:0], gates_old, gates_new));
      gates_read(data[2:0]);
      unknown_end(4);
    end
    write_gates(3'b111);

    // in each cycle of a commit of unit settings
    for (int offset = 0; offset < 8; offset++)
      commit_reset_cut(offset);
  endtask

  task automatic test_reset_qtr();
    for (int trial = 0; trial < 3; trial++) begin
      traffic_setup();
      wait_steps(urange(2, 10));

      // reads of a sequencer register across the reset: RESET while in reset, then OK from state 0 halted
      fork
        begin
          wait_cycles(urange(2, 9));
          qtr_pulse(trial == 0 ? 16 : urange(16, 40));
        end
        begin
          bit seen_reset;
          bit seen_ok_after;
          seen_reset = 0;
          seen_ok_after = 0;
          for (int i = 0; i < 30; i++) begin
            tsq_packet request;
            tsq_packet response;
            tsq_packet expected;
            int ticket;
            int ticket_epoch;
            bit aborted;
            request = new();
            request.add(header(OP_READ, 0, A_SEQ + 20'(16 * trial + S_STATE)), 1);
            ticket_epoch = pkt_epoch;
            submit(request, ticket);
            collect(ticket, ticket_epoch, response, aborted);
            if (aborted)
              break;
            if (response.words[0][27:24] == ST_RESET) begin
              seen_reset = 1;
              if (seen_ok_after)
                fail("RESET status after an OK one following rst_qtr_n");
            end else if (response.words[0][27:24] == ST_OK) begin
              if (seen_reset && !seen_ok_after) begin
                seen_ok_after = 1;
                expect_equal("first sequencer state after rst_qtr_n", response.words[1][8:0], 0);
              end
            end else
              fail($sformatf("status %s reading a sequencer across rst_qtr_n",
                             status_name(response.words[0][27:24])));
          end
          expect_equal("RESET status seen during rst_qtr_n", seen_reset, 1);
          expect_equal("OK status seen after rst_qtr_n", seen_ok_after, 1);
        end
      join
      model.qtr_in_reset = 0;
      wait_steps(4);
      check_reg(A_STATUS);
      for (int q = 0; q < NUM_SEQ; q++)
        check_reg(A_SEQ + 20'(16 * q + S_STATE));
      check_program(trial);
    end

    // in each cycle of a program write crossing to clk_qtr
    for (int offset = 0; offset < 14; offset++)
      program_write_cut(0, offset);
  endtask

  // random start: garbage on the inputs, requests included when asked
  task automatic garbage(int cycles, bit packets);
    unknown_begin();
    gates_unknown();
    rx_discard = packets;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_fast);
      #(drive_ns / 2.0);
      if (packets && chance(10) && tx_words.size() < 40) begin
        bit [31:0] word;
        word = rand32();
        if (chance(50))
          word[19:0] = 20'(rand32() % 32'h00A10);
        tx_words.push_back(word);
        tx_last.push_back(chance(30));
        tx_command.push_back(-1);
        tx_effect.push_back(null);
      end
      trig_drive = 4'(rand32());
      probe_on = chance(80);
      if (packets) begin
        tx_gap_percent = urange(0, 50);
        rx_stall_percent = urange(0, 50);
      end
    end
    tx_gap_percent = 0;
    rx_stall_percent = 0;
    unknown_end(8);
  endtask

  task automatic reset_outcome(string what, bit check_sequencers);
    first_access_after(what, 0);
    check_reset_values();
    if (check_sequencers) begin
      check_reg(A_STATUS);
      for (int q = 0; q < NUM_SEQ; q++)
        check_reg(A_SEQ + 20'(16 * q + S_STATE));
    end
  endtask

  task automatic test_reset_all();
    bit [31:0] data;
    for (int trial = 0; trial < 6; trial++) begin
      int kind;
      kind = trial % 3;
      traffic_setup();
      garbage(urange(20, 200), 1);
      pkt_abort();

      // rst_fast_n with one or both others, each at its minimum length, from random starts
      fork
        begin
          #(period_ns * ((rand32() % 400) / 100.0));
          off_edge();
          rst_fast_n = 0;
          seq_tracking = 0;
          repeat (16) @(posedge clk_fast);
          #(drive_ns);
          rst_fast_n = 1;
        end
        if (kind != 0) begin
          #(period_ns * ((rand32() % 400) / 100.0));
          half_pulse(8);
        end
        if (kind != 1) begin
          #(period_ns * ((rand32() % 400) / 100.0));
          qtr_pulse(16);
        end
      join
      rx_discard = 0;
      model.reset_fast();
      for (int k = 0; k < NUM_LINKS; k++)
        partner_mode[k] = P_ZERO;
      wait_until_step(5);
      reset_outcome("resets together", 1);
      links_zero_after_reset();
    end

    // each alone at its minimum length from random activity
    for (int trial = 0; trial < 3; trial++) begin
      traffic_setup();
      garbage(urange(20, 200), trial != 2);
      if (trial == 0) begin
        pkt_abort();
        for (int k = 0; k < NUM_LINKS; k++)
          partner_mode[k] = P_ZERO;
        fast_reset_with_access(16);
        reset_outcome("rst_fast_n alone", 1);
      end else if (trial == 1) begin
        half_pulse(8);
        reset_outcome("rst_half_n alone", 0);
        read_reg(A_GATES, data, 0);
        gates_read(data[2:0]);
        write_gates(3'b111);
        sequencers_halt();
      end else begin
        qtr_pulse(16);
        wait_steps(5);
        model.qtr_in_reset = 0;
        first_access_after("rst_qtr_n alone", 0);
        for (int q = 0; q < NUM_SEQ; q++)
          check_reg(A_SEQ + 20'(16 * q + S_STATE));
        check_reg(A_STATUS);
      end
      if (trial != 2)
        links_zero_after_reset();
    end
  endtask

  // In test mode the bypass legs feed both forwarded clocks from scan_clk, each of which
  // changes once at every scan_clk edge.
  task automatic scan_clock_check();
    real scan_edge_ns;
    scan_phase = 1;
    #(period_ns * 2.0);
    test_mode = 1;
    #1.0;
    pkt_changes = 0;
    trig_changes = 0;
    for (int i = 0; i < 16; i++) begin
      scan_clk = ~scan_clk;
      scan_edge_ns = $realtime;
      #2.5;
      checks++;
      if (pkt_clk !== scan_clk || trig_clk !== scan_clk)
        fail($sformatf("test mode: pkt_clk %b trig_clk %b with scan_clk %b", pkt_clk, trig_clk, scan_clk));
      if (pkt_changes != 1 || trig_changes != 1 || pkt_change_ns != scan_edge_ns || trig_change_ns != scan_edge_ns)
        fail($sformatf("test mode: pkt_clk changed %0d times, trig_clk %0d times, at a scan_clk edge", pkt_changes,
                       trig_changes));
      pkt_changes = 0;
      trig_changes = 0;
      #2.5;
    end
    test_mode = 0;
  endtask

  // Alignment status for the update after each frame hold, from the beats driven on
  // link_rx. A hold whose update may come after a LINK_CTRL write, but whose step still
  // has the old frame setting, may be judged with either setting. Each entry holds the
  // values that aligned and seen may take: {seen 1, seen 0, aligned 1, aligned 0}.
  function automatic void status_predict();
    int t;
    int s;
    if (edge_count < 0)
      return;
    rx_ring[0][edge_count % 8] = link_rx0;
    rx_ring[1][edge_count % 8] = link_rx1;
    rx_ring[2][edge_count % 8] = link_rx2;
    t = edge_count - 23 - int'(model.group_latency);
    if (t < 0 || t % 4 != 0)
      return;
    s = t / 4;
    for (int k = 0; k < NUM_LINKS; k++) begin
      bit [63:0] hold;
      bit [2:0] settings[2];
      bit [1:0] seen_before;
      bit [3:0] allowed;
      for (int b = 0; b < 4; b++)
        hold[16*b +: 16] = rx_ring[k][(edge_count - 5 + b) % 8];
      settings[0] = link_setting[k].exists(s) ? link_setting[k][s] : 3'b000;
      settings[1] = settings[0];
      if (s < link_first_step[k] && edge_count + 4 >= link_written[k])
        settings[1] = link_new_setting[k];
      seen_before = status_pred[k].exists(s - 1) ? status_pred[k][s - 1][3:2] : 2'b01;
      allowed = 0;
      foreach (settings[i]) begin
        bit aligned;
        aligned = model.hold_aligned(settings[i], s, hold);
        allowed[aligned] = 1;
        for (int earlier = 0; earlier < 2; earlier++)
          if (seen_before[earlier])
            allowed[2 + (settings[i][0] && (aligned || earlier == 1))] = 1;
      end
      status_pred[k][s] = allowed;
    end
  endfunction

  // LINK_STATUS of every link in one burst. A register read while it changes gives its
  // value in one clk_half cycle of the request, so each value must be one that the updates
  // between the header's edge and the response's edge allow.
  int status_reads = 0;
  int status_header_edge = 0;
  int status_response_edge = 0;

  task automatic read_status(output bit [1:0] value[NUM_LINKS]);
    bit [31:0] words[$];
    bit [3:0] status;
    int latency;
    int low;
    int high;
    read_words(A_LINK_STATUS, NUM_LINKS, words, status, 0);
    status_header_edge = last_accept_edge;
    status_response_edge = last_response_edge;
    value = '{2'b00, 2'b00, 2'b00};
    if (status != ST_OK || words.size() != NUM_LINKS) begin
      fail($sformatf("LINK_STATUS read: status %s, %0d words", status_name(status), words.size()));
      return;
    end
    status_reads++;
    latency = model.group_latency;
    low = floor_div(status_header_edge - 27 - latency, 4);
    high = floor_div(status_response_edge - 24 - latency, 4);
    for (int k = 0; k < NUM_LINKS; k++) begin
      bit matched;
      string choices;
      value[k] = words[k][1:0];
      expect_equal($sformatf("LINK_STATUS%0d unused bits", k), words[k][31:2], 0);
      matched = 0;
      choices = "";
      for (int s = low; s <= high; s++) begin
        bit [3:0] allowed;
        allowed = status_pred[k].exists(s) ? status_pred[k][s] : 4'b0101;
        matched |= allowed[value[k][0]] && allowed[2 + value[k][1]];
        choices = {choices, $sformatf(" %0d:%b", s, allowed)};
      end
      checks++;
      if (!matched)
        fail($sformatf("LINK_STATUS%0d seen %b aligned %b, read from edge %0d to %0d, allowed for the holds of steps%s",
                       k, value[k][1], value[k][0], status_header_edge, status_response_edge, choices));
    end
  endtask

  // What each link must show while LINK_STATUS is read over and over:
  // STATUS_NEVER: aligned and seen stay 0.
  // STATUS_KEEP: aligned and seen stay 1.
  // STATUS_TRAIN: aligned 0 in reads that end by edge zero_until, aligned and seen 1 in reads
  // that begin at the deadline or later, and aligned kept once it is 1.
  localparam int STATUS_ANY = 0;
  localparam int STATUS_NEVER = 1;
  localparam int STATUS_KEEP = 2;
  localparam int STATUS_TRAIN = 3;

  int status_expect[NUM_LINKS];
  int zero_until[NUM_LINKS];
  int deadline[NUM_LINKS];

  task automatic watch_status(int last_step, string what);
    bit [1:0] value[NUM_LINKS];
    bit trained[NUM_LINKS];
    int after_deadline[NUM_LINKS];
    int first_margin[NUM_LINKS];
    for (int k = 0; k < NUM_LINKS; k++) begin
      trained[k] = 0;
      after_deadline[k] = 0;
      first_margin[k] = -1;
    end
    while (current_step() < last_step) begin
      read_status(value);
      for (int k = 0; k < NUM_LINKS; k++) begin
        string where;
        where = $sformatf("LINK_STATUS%0d, %s, read from edge %0d to %0d", k, what, status_header_edge,
                          status_response_edge);
        case (status_expect[k])
          STATUS_NEVER: expect_equal({where, ", must stay 0"}, value[k], 2'b00);
          STATUS_KEEP: expect_equal({where, ", must stay aligned"}, value[k], 2'b11);
          STATUS_TRAIN: begin
            if (status_response_edge <= zero_until[k])
              expect_equal($sformatf("%s, aligned before the first training frame is held at edge %0d", where,
                                     zero_until[k]), value[k][0], 0);
            if (status_header_edge >= deadline[k]) begin
              expect_equal($sformatf("%s, deadline edge %0d", where, deadline[k]), value[k], 2'b11);
              if (after_deadline[k] == 0)
                first_margin[k] = status_header_edge - deadline[k];
              after_deadline[k]++;
            end
            checks++;
            if (trained[k] && value[k][0] !== 1'b1)
              fail($sformatf("%s, aligned fell to 0 after it was 1", where));
            trained[k] |= value[k][0];
          end
          default: ;
        endcase
      end
    end
    for (int k = 0; k < NUM_LINKS; k++)
      if (status_expect[k] == STATUS_TRAIN) begin
        checks++;
        if (after_deadline[k] == 0)
          fail($sformatf("LINK_STATUS%0d, %s: no read after the deadline at edge %0d", k, what, deadline[k]));
        else if (trace)
          $display("trace %s: link %0d, %s, first read %0d edges after the deadline", now(), k, what,
                   first_margin[k]);
      end
  endtask

  // the partners are released with the block and send zeros
  task automatic group_reset(int latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_ZERO;
      partner_offset[k] = 0;
      partner_fixed[k] = 0;
      partner_follows[k] = 0;
      partner_train_step[k] = 0;
      status_expect[k] = STATUS_ANY;
    end
    link_latency = latency;
    fast_reset(16);
    wait_until_step(3);
  endtask

  task automatic set_link_frame(int k, bit enable, bit training, bit fixed, int position);
    write_reg(A_LINK_CTRL + 20'(k), {26'h0, 2'(position), 1'b0, fixed, training, enable});
  endtask

  // every link disabled, then the programmed latency
  task automatic links_off(int programmed);
    for (int k = 0; k < NUM_LINKS; k++)
      set_link_frame(k, 0, 0, 0, k + 1);
    wait_steps(2);
    write_reg(A_GROUP_POS, 32'h0);
    write_reg(A_GROUP_LATENCY, 32'(programmed));
    wait_steps(16);
  endtask

  // Training on link k, which the partner starts in the same step when it follows. The
  // first training frame is held at E(s) + 19 + L, with s the first step whose frame
  // carries the setting, and aligned must be 1 at most four edges later.
  task automatic train_link(int k, bit fixed, bit follows);
    partner_follows[k] = follows;
    if (follows)
      partner_train_step[k] = NEVER;
    set_link_frame(k, 1, 1, fixed, k + 1);
    zero_until[k] = follows ? 4 + 4 * link_first_step[k] + 19 + int'(model.group_latency) : link_written[k];
    deadline[k] = 4 + 4 * link_first_step[k] + 19 + int'(model.group_latency) + 4;
    partner_follows[k] = 0;
  endtask

  task automatic check_status(int k, bit [1:0] wanted, string what);
    bit [1:0] value[NUM_LINKS];
    read_status(value);
    expect_equal($sformatf("LINK_STATUS%0d %s", k, what), value[k], wanted);
  endtask

  task automatic test_id();
    bit [31:0] data;
    read_reg(A_ID, data);
    expect_equal("ID block", data[31:8], 24'h54_5351);
    expect_equal("ID revision of release 1.1", data[7:0], 8'h02);
  endtask

  // fixed_frame leaves reset at 0, reads back, and is cleared by rst_half_n; the frames
  // sent with each setting are compared by the link checks
  task automatic test_link_ctrl();
    for (int k = 0; k < NUM_LINKS; k++)
      check_reg(A_LINK_CTRL + 20'(k));
    for (int trial = 0; trial < 8; trial++) begin
      for (int k = 0; k < NUM_LINKS; k++) begin
        bit [31:0] value;
        value = rand32();
        value[2] = trial % 2 == 0 ? k % 2 : chance(50);
        write_reg(A_LINK_CTRL + 20'(k), value);
      end
      for (int k = 0; k < NUM_LINKS; k++)
        check_reg(A_LINK_CTRL + 20'(k));
      wait_steps(urange(2, 12));
    end
    for (int k = 0; k < NUM_LINKS; k++)
      set_link_frame(k, 1, 1, 1, k + 1);
    half_pulse(8);
    for (int k = 0; k < NUM_LINKS; k++)
      check_reg(A_LINK_CTRL + 20'(k));
    for (int k = 0; k < NUM_LINKS; k++)
      set_link_frame(k, 1, 1, k == 1, k + 1);
    wait_steps(20);
  endtask

  // L programmed 4, 8 and 12 cycles above and below the real latency
  task automatic test_wrong_latency();
    for (int i = 0; i < 6; i++) begin
      int offset;
      int real_latency;
      int programmed;
      offset = 4 * (1 + i / 2);
      real_latency = i % 2 == 0 ? urange(0, 31 - offset) : urange(offset, 31);
      programmed = i % 2 == 0 ? real_latency + offset : real_latency - offset;
      link_latency = real_latency;
      links_off(programmed);
      for (int k = 0; k < NUM_LINKS; k++) begin
        partner_mode[k] = P_TRAINING;
        train_link(k, 0, 0);
        status_expect[k] = STATUS_NEVER;
      end
      watch_status(current_step() + (i == 0 ? 300 : 80),
                   $sformatf("L programmed %0d, real latency %0d", programmed, real_latency));
    end
  endtask

  // partners released 1 to 15 steps after the block; link 2's partner is released with it
  task automatic test_late_partner();
    int latency;
    latency = urange(0, 31);
    for (int late = 1; late <= 15; late += 2) begin
      group_reset(latency);
      partner_offset[0] = 4 * late;
      partner_offset[1] = late < 15 ? 4 * (late + 1) : 4;
      links_off(latency);
      for (int k = 0; k < NUM_LINKS; k++) begin
        partner_mode[k] = P_TRAINING;
        train_link(k, 0, 1);
        status_expect[k] = k == 2 ? STATUS_TRAIN : STATUS_NEVER;
      end
      watch_status(current_step() + 40, $sformatf("partners %0d and %0d steps late, L %0d", late,
                                                  partner_offset[1] / 4, latency));
    end
  endtask

  // the right L, partners starting to train in the same step as the block
  task automatic test_right_latency();
    int latencies[5];
    latencies = '{0, 3, 4, 31, urange(0, 31)};
    foreach (latencies[i]) begin
      link_latency = latencies[i];
      links_off(latencies[i]);
      for (int k = 0; k < NUM_LINKS; k++) begin
        partner_mode[k] = P_TRAINING;
        train_link(k, 0, 1);
        status_expect[k] = STATUS_TRAIN;
      end
      watch_status(current_step() + 40 + latencies[i] / 4, $sformatf("L %0d", latencies[i]));
    end
  endtask

  // the step count after each reset alone
  task automatic train_all(string what, int steps_after);
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_TRAINING;
      train_link(k, 0, 0);
      status_expect[k] = STATUS_TRAIN;
    end
    watch_status(current_step() + steps_after, what);
  endtask

  task automatic test_reset_count();
    int latency;
    latency = urange(0, 31);

    // rst_fast_n with the partners: the counts restart together
    group_reset(latency);
    links_off(latency);
    train_all("first training", 30);
    group_reset(latency);
    links_off(latency);
    train_all("after rst_fast_n with the partners", 30);

    // rst_fast_n of the block alone: the partners keep counting, whole steps ahead
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_TRAINING;
      partner_offset[k] = -4 * urange(1, 255);
    end
    fast_reset(16);
    wait_until_step(3);
    links_off(latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      train_link(k, 0, 0);
      status_expect[k] = STATUS_NEVER;
    end
    watch_status(current_step() + 60, "after rst_fast_n of the block alone");

    // rst_half_n alone clears the link settings, and the links train again at the same L
    group_reset(latency);
    links_off(latency);
    train_all("before rst_half_n", 30);
    half_pulse(8);
    wait_steps(16);
    for (int k = 0; k < NUM_LINKS; k++)
      check_status(k, 2'b00, "after rst_half_n");
    check_reg(A_GROUP_LATENCY);
    links_off(latency);
    train_all("after rst_half_n", 30);

    // rst_qtr_n alone leaves the links aligned; disabled and enabled, they train again
    for (int k = 0; k < NUM_LINKS; k++)
      status_expect[k] = STATUS_KEEP;
    fork
      qtr_pulse(16);
      watch_status(current_step() + 12, "through rst_qtr_n");
    join
    wait_steps(5);
    model.qtr_in_reset = 0;
    watch_status(current_step() + 10, "after rst_qtr_n");
    for (int k = 0; k < NUM_LINKS; k++)
      set_link_frame(k, 0, 0, 0, k + 1);
    wait_steps(16);
    for (int k = 0; k < NUM_LINKS; k++)
      check_status(k, 2'b00, "disabled after rst_qtr_n");
    train_all("after rst_qtr_n", 30);
  endtask

  // fixed frames on both ends train as in release 1.0: a whole-step offset is not seen,
  // a phase offset is
  task automatic test_fixed_frame();
    int latency;
    int late;
    latency = urange(0, 31);
    late = urange(1, 15);
    group_reset(latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_TRAINING;
      partner_fixed[k] = 1;
    end
    partner_offset[1] = 4 * late;
    partner_offset[2] = urange(1, 3);
    links_off(latency);
    train_link(0, 1, 1);
    train_link(1, 1, 0);
    train_link(2, 1, 0);
    status_expect[0] = STATUS_TRAIN;
    status_expect[1] = STATUS_TRAIN;
    status_expect[2] = STATUS_NEVER;
    watch_status(current_step() + 40, $sformatf("fixed frames, partner 1 %0d steps late, partner 2 %0d cycles late, L %0d",
                                                late, partner_offset[2], latency));
  endtask

  // release 1.0 partners send the fixed frame only
  task automatic test_mixed_group();
    int latency;
    latency = urange(0, 31);
    group_reset(latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      partner_mode[k] = P_TRAINING;
      partner_fixed[k] = 1;
    end
    links_off(latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      train_link(k, 0, 0);
      status_expect[k] = STATUS_NEVER;
    end
    watch_status(current_step() + 100, "numbered frames against release 1.0 partners");
    for (int k = 0; k < NUM_LINKS; k++) begin
      train_link(k, 1, 0);
      status_expect[k] = STATUS_TRAIN;
    end
    watch_status(current_step() + 30, "fixed_frame set against release 1.0 partners");
  endtask

  // training, then data mode: seen kept, vectors and latencies as before
  task automatic test_training_to_data();
    int latency;
    int positions[NUM_LINKS];
    bit [1:0] value[NUM_LINKS];
    int compared;
    latency = urange(0, 31);
    group_reset(latency);
    links_off(latency);
    for (int k = 0; k < NUM_LINKS; k++) begin
      positions[k] = k + 1;
      partner_mode[k] = P_TRAINING;
      train_link(k, 0, 1);
      status_expect[k] = STATUS_TRAIN;
    end
    watch_status(current_step() + 12 + latency / 4, $sformatf("L %0d", latency));
    for (int k = 0; k < NUM_LINKS; k++) begin
      status_expect[k] = STATUS_ANY;
      partner_mode[k] = P_DATA;
      set_link(k, 1, 0, positions[k]);
    end
    wait_steps(12);
    read_status(value);
    for (int k = 0; k < NUM_LINKS; k++)
      expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), value[k], 2'b10);

    // vectors against the model, every sequencer on random programs
    probe_on = 1;
    pool_percent = 60;
    for (int i = 0; i < 8; i++)
      pool[i] = rand32();
    program_unit(0, 1, 2, 32'h0, 32'h0, 32'h0, 32'h3);
    program_unit(1, 1, 5, 32'hFFFF_FFFF, pool[1], pool[1], 32'h2);
    for (int j = 0; j < NUM_SELECTS; j++)
      select_values[j] = 7'(urange(0, 4));
    write_selects();
    for (int q = 0; q < NUM_SEQ; q++) begin
      for (int a = 0; a < NUM_STATES; a++)
        program_lines[a] = random_word(chance(50) ? 0 : -1, 1);
      write_program(q);
    end
    compared = trig_checks;
    sequencers_go(0, 2);
    wait_steps(40);
    check_states_after_halt();
    checks++;
    if (trig_checks - compared < 30)
      fail($sformatf("only %0d trigger cycles compared after training", trig_checks - compared));

    // latencies as the specification gives them
    remote_latency(latency, positions, 0);
    expect_equal($sformatf("remote beat to sequencer state at L %0d", latency), remote_cycles,
                 10 + 4 * ((latency + 3) / 4) - latency);
    for (int k = 0; k < NUM_LINKS; k++)
      partner_mode[k] = P_DATA;
    probe_latency();
    expect_equal("probe beat to east pins", probe_cycles, 16);
    read_status(value);
    for (int k = 0; k < NUM_LINKS; k++)
      expect_equal($sformatf("LINK_STATUS%0d after the data mode runs", k), value[k], 2'b10);
  endtask

  // release 1.1 tests: one name, or several separated by commas, each after a group reset
  string eco_names[$] = '{"id", "link_ctrl", "wrong_latency", "late_partner", "right_latency", "reset_count",
                          "fixed_frame", "mixed_group", "training_to_data"};

  function automatic void eco_list(output string names[$], output bit valid);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    valid = names.size() > 0;
    foreach (names[i]) begin
      bit found;
      found = 0;
      foreach (eco_names[j])
        found |= names[i] == eco_names[j];
      valid &= found;
    end
  endfunction

  // run: each test is its own process, so each compiles on its own
  bit started = 0;
  bit finished = 0;
  string known_tests = "workload registers conditions exchange sequencer capture idle reset_fast reset_half reset_qtr reset_all";

  initial begin
    model = new(MAX_COND);
    model.num_cond = 0;
    power_on();
    read_params();
    started = 1;
    while (!finished)
      @(posedge clk_fast);
    wait_steps(12);
    #(drive_ns);
    checks++;
    if (pkt_posedges - pkt_rises != edge_slip_pkt || trig_posedges - trig_rises != edge_slip_trig)
      fail($sformatf("forwarded clock edges %0d and %0d, but %0d and %0d seen at clk_fast edges", pkt_posedges,
                     trig_posedges, pkt_rises, trig_rises));
    scan_clock_check();
    $display("note: test %s seed %0d, %0d checks, %0d frame beats and %0d trigger cycles compared, %0d packet words in, %0d out",
             test_name, seed, checks, tx_checks, trig_checks, words_in, words_out);
    if (errors > 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  function automatic bit selected(string name);
    bit known;
    known = 0;
    known |= test_name == "workload";
    known |= test_name == "registers";
    known |= test_name == "conditions";
    known |= test_name == "exchange";
    known |= test_name == "sequencer";
    known |= test_name == "capture";
    known |= test_name == "idle";
    known |= test_name == "reset_fast";
    known |= test_name == "reset_half";
    known |= test_name == "reset_qtr";
    known |= test_name == "reset_all";
    begin
      string names[$];
      bit eco;
      eco_list(names, eco);
      known |= eco;
    end
    if (!known && name == "workload")
      fail($sformatf("unknown test %s", test_name));
    return test_name == name || !known && name == "workload";
  endfunction

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("workload")) begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("registers")) begin
      test_registers();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("conditions")) begin
      test_conditions();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("exchange")) begin
      test_exchange();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("sequencer")) begin
      test_sequencer();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("capture")) begin
      test_capture();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("idle")) begin
      test_idle();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("reset_fast")) begin
      test_reset_fast();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("reset_half")) begin
      test_reset_half();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("reset_qtr")) begin
      test_reset_qtr();
      finished = 1;
    end
  end

  initial begin
    while (!started)
      @(posedge clk_fast);
    if (selected("reset_all")) begin
      test_reset_all();
      finished = 1;
    end
  end

  initial begin
    string names[$];
    bit valid;
    while (!started)
      @(posedge clk_fast);
    eco_list(names, valid);
    if (valid) begin
      foreach (names[i]) begin
        if (i > 0)
          group_reset(0);
        $display("note %s: test %s", now(), names[i]);
        case (names[i])
          "id": test_id();
          "link_ctrl": test_link_ctrl();
          "wrong_latency": test_wrong_latency();
          "late_partner": test_late_partner();
          "right_latency": test_right_latency();
          "reset_count": test_reset_count();
          "fixed_frame": test_fixed_frame();
          "mixed_group": test_mixed_group();
          "training_to_data": test_training_to_data();
          default: fail($sformatf("test %s has no task", names[i]));
        endcase
      end
      $display("note %s: %0d LINK_STATUS reads judged", now(), status_reads);
      finished = 1;
    end
  end

endmodule
