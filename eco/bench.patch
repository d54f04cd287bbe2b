made with diff -ruN a/tb b/tb from tb/ of release 1.0 (a) and of release 1.1 (b); apply with patch -p1 in the folder that holds tb/
diff -ruN a/tb/napier_tsq_tb.sv b/tb/napier_tsq_tb.sv
--- a/tb/napier_tsq_tb.sv
+++ b/tb/napier_tsq_tb.sv
@@ -315,6 +315,27 @@
   tsq_effect vector_effects[$];
   tsq_effect lane_effects[$];
 
+  function automatic int floor_div(int a, int b);
+    return a >= 0 ? a / b : -((b - 1 - a) / b);
+  endfunction
+
+  // LINK_CTRL writes: the edge A at which the register takes the value, the first step
+  // whose frame carries it, and the setting (fixed, training, enable)
+  int link_written[NUM_LINKS] = '{0, 0, 0};
+  int link_first_step[NUM_LINKS] = '{0, 0, 0};
+  bit [2:0] link_new_setting[NUM_LINKS];
+  bit [2:0] link_setting[NUM_LINKS][int];
+
+  // partners sending the fixed frame, from their step partner_train_step in training;
+  // a following partner starts in the first step of the block's next training write
+  bit partner_fixed[NUM_LINKS] = '{0, 0, 0};
+  int partner_train_step[NUM_LINKS] = '{0, 0, 0};
+  bit partner_follows[NUM_LINKS] = '{0, 0, 0};
+
+  // beats driven on link_rx, and the status values allowed after each hold (see status_predict)
+  bit [15:0] rx_ring[NUM_LINKS][8];
+  bit [3:0] status_pred[NUM_LINKS][int];
+
   // a data word moved at pkt_clk edge w, and its register takes the value at w + 4
   function automatic void effect_moved(tsq_effect effect, int w);
     effect.moved = w;
@@ -328,6 +349,11 @@
       EFFECT_LINK: begin
         frame_effects.push_back(effect);
         vector_effects.push_back(effect);
+        link_written[effect.index] = w + 4;
+        link_first_step[effect.index] = floor_div(w - 13, 4) + 1;
+        link_new_setting[effect.index] = effect.value[2:0];
+        if (partner_follows[effect.index] && effect.value[1:0] == 2'b11)
+          partner_train_step[effect.index] = link_first_step[effect.index];
       end
       EFFECT_GROUP_POS: vector_effects.push_back(effect);
       EFFECT_CAP_LANE: lane_effects.push_back(effect);
@@ -414,7 +440,7 @@
   function automatic bit [63:0] partner_new_frame(int k, int s);
     bit [63:0] frame;
     case (partner_mode[k])
-      P_TRAINING: frame = TRAINING_FRAME;
+      P_TRAINING: frame = s >= partner_train_step[k] ? training_frame(partner_fixed[k], s) : 64'h0;
       P_DATA: begin
         frame = 0;
         for (int i = 0; i < 64; i++)
@@ -521,12 +547,14 @@
     step_record_t record;
     while (frame_effects.size() > 0 && frame_effects[0].moved + 4 < 4 + 4 * s + 13)
       model.apply_frame_link(frame_effects.pop_front());
+    for (int k = 0; k < NUM_LINKS; k++)
+      link_setting[k][s] = model.frame_setting(k);
     if (!steps.exists(s))
       return;
     record = steps[s];
     record.live = model.bits_live(s);
     for (int k = 0; k < NUM_LINKS; k++)
-      record.frame[k] = model.tx_frame(k, record.local_value, record.live);
+      record.frame[k] = model.tx_frame(k, s, record.local_value, record.live);
     steps[s] = record;
   endfunction
 
@@ -925,6 +953,7 @@
       trigger_checks();
       drive_probe();
       drive_links();
+      status_predict();
       if (edge_count >= 12 && (edge_count - 12) % 4 == 0)
         step_local((edge_count - 12) / 4);
       if (edge_count >= 24 && (edge_count - 24) % 4 == 0) begin
@@ -953,6 +982,10 @@
     for (int k = 0; k < NUM_LINKS; k++) begin
       partner_frame[k].delete();
       observed_frame[k].delete();
+      link_setting[k].delete();
+      status_pred[k].delete();
+      link_written[k] = 0;
+      link_first_step[k] = 0;
     end
     unknown_low.delete();
     unknown_high.delete();
@@ -1987,6 +2020,10 @@
     wait_steps(10);
   endtask
 
+  // measured latencies, -1 when not seen
+  int probe_cycles = -1;
+  int remote_cycles = -1;
+
   // one matching beat, then the first cycle its bit completes on the east pins
   task automatic probe_latency();
     int inject_cycle;
@@ -2012,6 +2049,7 @@
     forced_step = s;
     inject_cycle = 4 + 4 * s + 1;
     seen_cycle = -1;
+    probe_cycles = -1;
     while (edge_count < inject_cycle + 40) begin
       @(posedge clk_fast);
       #(drive_ns);
@@ -2025,6 +2063,7 @@
       int latency;
       latency = seen_cycle + 3 - inject_cycle;
       $display("FIGURE probe_to_east_cycles %0d", latency);
+      probe_cycles = latency;
       checks++;
       if (latency > 17)
         fail($sformatf("probe to east pins takes %0d clk_fast cycles, limit 17", latency));
@@ -2169,6 +2208,7 @@
     pulse_step = current_step() + 8;
     beat_cycle = 4 + 4 * pulse_step + 14 + latency;
     seen_cycle = -1;
+    remote_cycles = -1;
     while (edge_count < beat_cycle + 40) begin
       @(posedge clk_fast);
       #(drive_ns);
@@ -2180,6 +2220,7 @@
       fail($sformatf("remote bit at latency %0d never reached the sequencer", latency));
     else begin
       $display("FIGURE remote_to_state_cycles_latency%0d %0d", latency, seen_cycle - beat_cycle);
+      remote_cycles = seen_cycle - beat_cycle;
       checks++;
       if (seen_cycle - beat_cycle > 14 + pad)
         fail($sformatf("remote beat to sequencer state takes %0d cycles at latency %0d, limit %0d",
@@ -3380,6 +3421,490 @@
     test_mode = 0;
   endtask
 
+  // Alignment status for the update after each frame hold, from the beats driven on
+  // link_rx. A hold whose update may come after a LINK_CTRL write, but whose step still
+  // has the old frame setting, may be judged with either setting. Each entry holds the
+  // values that aligned and seen may take: {seen 1, seen 0, aligned 1, aligned 0}.
+  function automatic void status_predict();
+    int t;
+    int s;
+    if (edge_count < 0)
+      return;
+    rx_ring[0][edge_count % 8] = link_rx0;
+    rx_ring[1][edge_count % 8] = link_rx1;
+    rx_ring[2][edge_count % 8] = link_rx2;
+    t = edge_count - 23 - int'(model.group_latency);
+    if (t < 0 || t % 4 != 0)
+      return;
+    s = t / 4;
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      bit [63:0] hold;
+      bit [2:0] settings[2];
+      bit [1:0] seen_before;
+      bit [3:0] allowed;
+      for (int b = 0; b < 4; b++)
+        hold[16*b +: 16] = rx_ring[k][(edge_count - 5 + b) % 8];
+      settings[0] = link_setting[k].exists(s) ? link_setting[k][s] : 3'b000;
+      settings[1] = settings[0];
+      if (s < link_first_step[k] && edge_count + 4 >= link_written[k])
+        settings[1] = link_new_setting[k];
+      seen_before = status_pred[k].exists(s - 1) ? status_pred[k][s - 1][3:2] : 2'b01;
+      allowed = 0;
+      foreach (settings[i]) begin
+        bit aligned;
+        aligned = model.hold_aligned(settings[i], s, hold);
+        allowed[aligned] = 1;
+        for (int earlier = 0; earlier < 2; earlier++)
+          if (seen_before[earlier])
+            allowed[2 + (settings[i][0] && (aligned || earlier == 1))] = 1;
+      end
+      status_pred[k][s] = allowed;
+    end
+  endfunction
+
+  // LINK_STATUS of every link in one burst. A register read while it changes gives its
+  // value in one clk_half cycle of the request, so each value must be one that the updates
+  // between the header's edge and the response's edge allow.
+  int status_reads = 0;
+  int status_header_edge = 0;
+  int status_response_edge = 0;
+
+  task automatic read_status(output bit [1:0] value[NUM_LINKS]);
+    bit [31:0] words[$];
+    bit [3:0] status;
+    int latency;
+    int low;
+    int high;
+    read_words(A_LINK_STATUS, NUM_LINKS, words, status, 0);
+    status_header_edge = last_accept_edge;
+    status_response_edge = last_response_edge;
+    value = '{2'b00, 2'b00, 2'b00};
+    if (status != ST_OK || words.size() != NUM_LINKS) begin
+      fail($sformatf("LINK_STATUS read: status %s, %0d words", status_name(status), words.size()));
+      return;
+    end
+    status_reads++;
+    latency = model.group_latency;
+    low = floor_div(status_header_edge - 27 - latency, 4);
+    high = floor_div(status_response_edge - 24 - latency, 4);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      bit matched;
+      string choices;
+      value[k] = words[k][1:0];
+      expect_equal($sformatf("LINK_STATUS%0d unused bits", k), words[k][31:2], 0);
+      matched = 0;
+      choices = "";
+      for (int s = low; s <= high; s++) begin
+        bit [3:0] allowed;
+        allowed = status_pred[k].exists(s) ? status_pred[k][s] : 4'b0101;
+        matched |= allowed[value[k][0]] && allowed[2 + value[k][1]];
+        choices = {choices, $sformatf(" %0d:%b", s, allowed)};
+      end
+      checks++;
+      if (!matched)
+        fail($sformatf("LINK_STATUS%0d seen %b aligned %b, read from edge %0d to %0d, allowed for the holds of steps%s",
+                       k, value[k][1], value[k][0], status_header_edge, status_response_edge, choices));
+    end
+  endtask
+
+  // What each link must show while LINK_STATUS is read over and over:
+  // STATUS_NEVER: aligned and seen stay 0.
+  // STATUS_KEEP: aligned and seen stay 1.
+  // STATUS_TRAIN: aligned 0 in reads that end by edge zero_until, aligned and seen 1 in reads
+  // that begin at the deadline or later, and aligned kept once it is 1.
+  localparam int STATUS_ANY = 0;
+  localparam int STATUS_NEVER = 1;
+  localparam int STATUS_KEEP = 2;
+  localparam int STATUS_TRAIN = 3;
+
+  int status_expect[NUM_LINKS];
+  int zero_until[NUM_LINKS];
+  int deadline[NUM_LINKS];
+
+  task automatic watch_status(int last_step, string what);
+    bit [1:0] value[NUM_LINKS];
+    bit trained[NUM_LINKS];
+    int after_deadline[NUM_LINKS];
+    int first_margin[NUM_LINKS];
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      trained[k] = 0;
+      after_deadline[k] = 0;
+      first_margin[k] = -1;
+    end
+    while (current_step() < last_step) begin
+      read_status(value);
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        string where;
+        where = $sformatf("LINK_STATUS%0d, %s, read from edge %0d to %0d", k, what, status_header_edge,
+                          status_response_edge);
+        case (status_expect[k])
+          STATUS_NEVER: expect_equal({where, ", must stay 0"}, value[k], 2'b00);
+          STATUS_KEEP: expect_equal({where, ", must stay aligned"}, value[k], 2'b11);
+          STATUS_TRAIN: begin
+            if (status_response_edge <= zero_until[k])
+              expect_equal($sformatf("%s, aligned before the first training frame is held at edge %0d", where,
+                                     zero_until[k]), value[k][0], 0);
+            if (status_header_edge >= deadline[k]) begin
+              expect_equal($sformatf("%s, deadline edge %0d", where, deadline[k]), value[k], 2'b11);
+              if (after_deadline[k] == 0)
+                first_margin[k] = status_header_edge - deadline[k];
+              after_deadline[k]++;
+            end
+            checks++;
+            if (trained[k] && value[k][0] !== 1'b1)
+              fail($sformatf("%s, aligned fell to 0 after it was 1", where));
+            trained[k] |= value[k][0];
+          end
+          default: ;
+        endcase
+      end
+    end
+    for (int k = 0; k < NUM_LINKS; k++)
+      if (status_expect[k] == STATUS_TRAIN) begin
+        checks++;
+        if (after_deadline[k] == 0)
+          fail($sformatf("LINK_STATUS%0d, %s: no read after the deadline at edge %0d", k, what, deadline[k]));
+        else if (trace)
+          $display("trace %s: link %0d, %s, first read %0d edges after the deadline", now(), k, what,
+                   first_margin[k]);
+      end
+  endtask
+
+  // the partners are released with the block and send zeros
+  task automatic group_reset(int latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_ZERO;
+      partner_offset[k] = 0;
+      partner_fixed[k] = 0;
+      partner_follows[k] = 0;
+      partner_train_step[k] = 0;
+      status_expect[k] = STATUS_ANY;
+    end
+    link_latency = latency;
+    fast_reset(16);
+    wait_until_step(3);
+  endtask
+
+  task automatic set_link_frame(int k, bit enable, bit training, bit fixed, int position);
+    write_reg(A_LINK_CTRL + 20'(k), {26'h0, 2'(position), 1'b0, fixed, training, enable});
+  endtask
+
+  // every link disabled, then the programmed latency
+  task automatic links_off(int programmed);
+    for (int k = 0; k < NUM_LINKS; k++)
+      set_link_frame(k, 0, 0, 0, k + 1);
+    wait_steps(2);
+    write_reg(A_GROUP_POS, 32'h0);
+    write_reg(A_GROUP_LATENCY, 32'(programmed));
+    wait_steps(16);
+  endtask
+
+  // Training on link k, which the partner starts in the same step when it follows. The
+  // first training frame is held at E(s) + 19 + L, with s the first step whose frame
+  // carries the setting, and aligned must be 1 at most four edges later.
+  task automatic train_link(int k, bit fixed, bit follows);
+    partner_follows[k] = follows;
+    if (follows)
+      partner_train_step[k] = NEVER;
+    set_link_frame(k, 1, 1, fixed, k + 1);
+    zero_until[k] = follows ? 4 + 4 * link_first_step[k] + 19 + int'(model.group_latency) : link_written[k];
+    deadline[k] = 4 + 4 * link_first_step[k] + 19 + int'(model.group_latency) + 4;
+    partner_follows[k] = 0;
+  endtask
+
+  task automatic check_status(int k, bit [1:0] wanted, string what);
+    bit [1:0] value[NUM_LINKS];
+    read_status(value);
+    expect_equal($sformatf("LINK_STATUS%0d %s", k, what), value[k], wanted);
+  endtask
+
+  task automatic test_id();
+    bit [31:0] data;
+    read_reg(A_ID, data);
+    expect_equal("ID block", data[31:8], 24'h54_5351);
+    expect_equal("ID revision of release 1.1", data[7:0], 8'h02);
+  endtask
+
+  // fixed_frame leaves reset at 0, reads back, and is cleared by rst_half_n; the frames
+  // sent with each setting are compared by the link checks
+  task automatic test_link_ctrl();
+    for (int k = 0; k < NUM_LINKS; k++)
+      check_reg(A_LINK_CTRL + 20'(k));
+    for (int trial = 0; trial < 8; trial++) begin
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        bit [31:0] value;
+        value = rand32();
+        value[2] = trial % 2 == 0 ? k % 2 : chance(50);
+        write_reg(A_LINK_CTRL + 20'(k), value);
+      end
+      for (int k = 0; k < NUM_LINKS; k++)
+        check_reg(A_LINK_CTRL + 20'(k));
+      wait_steps(urange(2, 12));
+    end
+    for (int k = 0; k < NUM_LINKS; k++)
+      set_link_frame(k, 1, 1, 1, k + 1);
+    half_pulse(8);
+    for (int k = 0; k < NUM_LINKS; k++)
+      check_reg(A_LINK_CTRL + 20'(k));
+    for (int k = 0; k < NUM_LINKS; k++)
+      set_link_frame(k, 1, 1, k == 1, k + 1);
+    wait_steps(20);
+  endtask
+
+  // L programmed 4, 8 and 12 cycles above and below the real latency
+  task automatic test_wrong_latency();
+    for (int i = 0; i < 6; i++) begin
+      int offset;
+      int real_latency;
+      int programmed;
+      offset = 4 * (1 + i / 2);
+      real_latency = i % 2 == 0 ? urange(0, 31 - offset) : urange(offset, 31);
+      programmed = i % 2 == 0 ? real_latency + offset : real_latency - offset;
+      link_latency = real_latency;
+      links_off(programmed);
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        partner_mode[k] = P_TRAINING;
+        train_link(k, 0, 0);
+        status_expect[k] = STATUS_NEVER;
+      end
+      watch_status(current_step() + (i == 0 ? 300 : 80),
+                   $sformatf("L programmed %0d, real latency %0d", programmed, real_latency));
+    end
+  endtask
+
+  // partners released 1 to 15 steps after the block; link 2's partner is released with it
+  task automatic test_late_partner();
+    int latency;
+    latency = urange(0, 31);
+    for (int late = 1; late <= 15; late += 2) begin
+      group_reset(latency);
+      partner_offset[0] = 4 * late;
+      partner_offset[1] = late < 15 ? 4 * (late + 1) : 4;
+      links_off(latency);
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        partner_mode[k] = P_TRAINING;
+        train_link(k, 0, 1);
+        status_expect[k] = k == 2 ? STATUS_TRAIN : STATUS_NEVER;
+      end
+      watch_status(current_step() + 40, $sformatf("partners %0d and %0d steps late, L %0d", late,
+                                                  partner_offset[1] / 4, latency));
+    end
+  endtask
+
+  // the right L, partners starting to train in the same step as the block
+  task automatic test_right_latency();
+    int latencies[5];
+    latencies = '{0, 3, 4, 31, urange(0, 31)};
+    foreach (latencies[i]) begin
+      link_latency = latencies[i];
+      links_off(latencies[i]);
+      for (int k = 0; k < NUM_LINKS; k++) begin
+        partner_mode[k] = P_TRAINING;
+        train_link(k, 0, 1);
+        status_expect[k] = STATUS_TRAIN;
+      end
+      watch_status(current_step() + 40 + latencies[i] / 4, $sformatf("L %0d", latencies[i]));
+    end
+  endtask
+
+  // the step count after each reset alone
+  task automatic train_all(string what, int steps_after);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_TRAINING;
+      train_link(k, 0, 0);
+      status_expect[k] = STATUS_TRAIN;
+    end
+    watch_status(current_step() + steps_after, what);
+  endtask
+
+  task automatic test_reset_count();
+    int latency;
+    latency = urange(0, 31);
+
+    // rst_fast_n with the partners: the counts restart together
+    group_reset(latency);
+    links_off(latency);
+    train_all("first training", 30);
+    group_reset(latency);
+    links_off(latency);
+    train_all("after rst_fast_n with the partners", 30);
+
+    // rst_fast_n of the block alone: the partners keep counting, whole steps ahead
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_TRAINING;
+      partner_offset[k] = -4 * urange(1, 255);
+    end
+    fast_reset(16);
+    wait_until_step(3);
+    links_off(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      train_link(k, 0, 0);
+      status_expect[k] = STATUS_NEVER;
+    end
+    watch_status(current_step() + 60, "after rst_fast_n of the block alone");
+
+    // rst_half_n alone clears the link settings, and the links train again at the same L
+    group_reset(latency);
+    links_off(latency);
+    train_all("before rst_half_n", 30);
+    half_pulse(8);
+    wait_steps(16);
+    for (int k = 0; k < NUM_LINKS; k++)
+      check_status(k, 2'b00, "after rst_half_n");
+    check_reg(A_GROUP_LATENCY);
+    links_off(latency);
+    train_all("after rst_half_n", 30);
+
+    // rst_qtr_n alone leaves the links aligned; disabled and enabled, they train again
+    for (int k = 0; k < NUM_LINKS; k++)
+      status_expect[k] = STATUS_KEEP;
+    fork
+      qtr_pulse(16);
+      watch_status(current_step() + 12, "through rst_qtr_n");
+    join
+    wait_steps(5);
+    model.qtr_in_reset = 0;
+    watch_status(current_step() + 10, "after rst_qtr_n");
+    for (int k = 0; k < NUM_LINKS; k++)
+      set_link_frame(k, 0, 0, 0, k + 1);
+    wait_steps(16);
+    for (int k = 0; k < NUM_LINKS; k++)
+      check_status(k, 2'b00, "disabled after rst_qtr_n");
+    train_all("after rst_qtr_n", 30);
+  endtask
+
+  // fixed frames on both ends train as in release 1.0: a whole-step offset is not seen,
+  // a phase offset is
+  task automatic test_fixed_frame();
+    int latency;
+    int late;
+    latency = urange(0, 31);
+    late = urange(1, 15);
+    group_reset(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_TRAINING;
+      partner_fixed[k] = 1;
+    end
+    partner_offset[1] = 4 * late;
+    partner_offset[2] = urange(1, 3);
+    links_off(latency);
+    train_link(0, 1, 1);
+    train_link(1, 1, 0);
+    train_link(2, 1, 0);
+    status_expect[0] = STATUS_TRAIN;
+    status_expect[1] = STATUS_TRAIN;
+    status_expect[2] = STATUS_NEVER;
+    watch_status(current_step() + 40, $sformatf("fixed frames, partner 1 %0d steps late, partner 2 %0d cycles late, L %0d",
+                                                late, partner_offset[2], latency));
+  endtask
+
+  // release 1.0 partners send the fixed frame only
+  task automatic test_mixed_group();
+    int latency;
+    latency = urange(0, 31);
+    group_reset(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_TRAINING;
+      partner_fixed[k] = 1;
+    end
+    links_off(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      train_link(k, 0, 0);
+      status_expect[k] = STATUS_NEVER;
+    end
+    watch_status(current_step() + 100, "numbered frames against release 1.0 partners");
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      train_link(k, 1, 0);
+      status_expect[k] = STATUS_TRAIN;
+    end
+    watch_status(current_step() + 30, "fixed_frame set against release 1.0 partners");
+  endtask
+
+  // training, then data mode: seen kept, vectors and latencies as before
+  task automatic test_training_to_data();
+    int latency;
+    int positions[NUM_LINKS];
+    bit [1:0] value[NUM_LINKS];
+    int compared;
+    latency = urange(0, 31);
+    group_reset(latency);
+    links_off(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      positions[k] = k + 1;
+      partner_mode[k] = P_TRAINING;
+      train_link(k, 0, 1);
+      status_expect[k] = STATUS_TRAIN;
+    end
+    watch_status(current_step() + 12 + latency / 4, $sformatf("L %0d", latency));
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      status_expect[k] = STATUS_ANY;
+      partner_mode[k] = P_DATA;
+      set_link(k, 1, 0, positions[k]);
+    end
+    wait_steps(12);
+    read_status(value);
+    for (int k = 0; k < NUM_LINKS; k++)
+      expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), value[k], 2'b10);
+
+    // vectors against the model, every sequencer on random programs
+    probe_on = 1;
+    pool_percent = 60;
+    for (int i = 0; i < 8; i++)
+      pool[i] = rand32();
+    program_unit(0, 1, 2, 32'h0, 32'h0, 32'h0, 32'h3);
+    program_unit(1, 1, 5, 32'hFFFF_FFFF, pool[1], pool[1], 32'h2);
+    for (int j = 0; j < NUM_SELECTS; j++)
+      select_values[j] = 7'(urange(0, 4));
+    write_selects();
+    for (int q = 0; q < NUM_SEQ; q++) begin
+      for (int a = 0; a < NUM_STATES; a++)
+        program_lines[a] = random_word(chance(50) ? 0 : -1, 1);
+      write_program(q);
+    end
+    compared = trig_checks;
+    sequencers_go(0, 2);
+    wait_steps(40);
+    check_states_after_halt();
+    checks++;
+    if (trig_checks - compared < 30)
+      fail($sformatf("only %0d trigger cycles compared after training", trig_checks - compared));
+
+    // latencies as the specification gives them
+    remote_latency(latency, positions, 0);
+    expect_equal($sformatf("remote beat to sequencer state at L %0d", latency), remote_cycles,
+                 10 + 4 * ((latency + 3) / 4) - latency);
+    for (int k = 0; k < NUM_LINKS; k++)
+      partner_mode[k] = P_DATA;
+    probe_latency();
+    expect_equal("probe beat to east pins", probe_cycles, 16);
+    read_status(value);
+    for (int k = 0; k < NUM_LINKS; k++)
+      expect_equal($sformatf("LINK_STATUS%0d after the data mode runs", k), value[k], 2'b10);
+  endtask
+
+  // release 1.1 tests: one name, or several separated by commas, each after a group reset
+  string eco_names[$] = '{"id", "link_ctrl", "wrong_latency", "late_partner", "right_latency", "reset_count",
+                          "fixed_frame", "mixed_group", "training_to_data"};
+
+  function automatic void eco_list(output string names[$], output bit valid);
+    int start;
+    names.delete();
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    valid = names.size() > 0;
+    foreach (names[i]) begin
+      bit found;
+      found = 0;
+      foreach (eco_names[j])
+        found |= names[i] == eco_names[j];
+      valid &= found;
+    end
+  endfunction
+
   // run: each test is its own process, so each compiles on its own
   bit started = 0;
   bit finished = 0;
@@ -3423,6 +3948,12 @@
     known |= test_name == "reset_half";
     known |= test_name == "reset_qtr";
     known |= test_name == "reset_all";
+    begin
+      string names[$];
+      bit eco;
+      eco_list(names, eco);
+      known |= eco;
+    end
     if (!known && name == "workload")
       fail($sformatf("unknown test %s", test_name));
     return test_name == name || !known && name == "workload";
@@ -3526,5 +4057,34 @@
       finished = 1;
     end
   end
+
+  initial begin
+    string names[$];
+    bit valid;
+    while (!started)
+      @(posedge clk_fast);
+    eco_list(names, valid);
+    if (valid) begin
+      foreach (names[i]) begin
+        if (i > 0)
+          group_reset(0);
+        $display("note %s: test %s", now(), names[i]);
+        case (names[i])
+          "id": test_id();
+          "link_ctrl": test_link_ctrl();
+          "wrong_latency": test_wrong_latency();
+          "late_partner": test_late_partner();
+          "right_latency": test_right_latency();
+          "reset_count": test_reset_count();
+          "fixed_frame": test_fixed_frame();
+          "mixed_group": test_mixed_group();
+          "training_to_data": test_training_to_data();
+          default: fail($sformatf("test %s has no task", names[i]));
+        endcase
+      end
+      $display("note %s: %0d LINK_STATUS reads judged", now(), status_reads);
+      finished = 1;
+    end
+  end
 
 endmodule
diff -ruN a/tb/tsq_model.sv b/tb/tsq_model.sv
--- a/tb/tsq_model.sv
+++ b/tb/tsq_model.sv
@@ -34,7 +34,7 @@
   localparam bit [19:0] A_PROGRAM = 20'h04000;
   localparam bit [19:0] A_CAPTURE_DATA = 20'h10000;
 
-  localparam bit [31:0] ID_VALUE = 32'h5453_5101;
+  localparam bit [31:0] ID_VALUE = 32'h5453_5102;
 
   // unit register offsets
   localparam int U_CTRL = 0;
@@ -54,7 +54,16 @@
   localparam int C_TRIG_PTR = 3;
   localparam int C_LANE = 8;
 
-  localparam bit [63:0] TRAINING_FRAME = {16'h3C87, 16'hE12D, 16'h5A1E, 16'hB4C3};
+  // training frames, beat 0 in the low bits
+  localparam bit [63:0] FIXED_FRAME = {16'h3C87, 16'hE12D, 16'h5A1E, 16'hB4C3};
+  localparam bit [63:0] NUMBERED_FRAME = {16'h3C78, 16'hE12D, 16'h5A1E, 16'hB400};
+
+  // the training frame of step s, numbered with s mod 256 unless fixed
+  function automatic bit [63:0] training_frame(bit fixed, int s);
+    if (fixed)
+      return FIXED_FRAME;
+    return NUMBERED_FRAME | 64'(s & 255);
+  endfunction
 
   // program word fields
   function automatic bit [9:0] literal(bit [7:0] index, bit invert, bit enable);
@@ -152,6 +161,7 @@
     bit [4:0] group_latency;
     bit link_enable[NUM_LINKS];
     bit link_training[NUM_LINKS];
+    bit link_fixed[NUM_LINKS];
     bit [1:0] link_pos[NUM_LINKS];
 
     // condition units
@@ -175,6 +185,7 @@
     bit [6:0] active_select[NUM_SELECTS];
     bit frame_link_enable[NUM_LINKS];
     bit frame_link_training[NUM_LINKS];
+    bit frame_link_fixed[NUM_LINKS];
     bit [1:0] vector_group_pos;
     bit vector_link_enable[NUM_LINKS];
     bit [1:0] vector_link_pos[NUM_LINKS];
@@ -228,9 +239,11 @@
       for (int k = 0; k < NUM_LINKS; k++) begin
         link_enable[k] = 0;
         link_training[k] = 0;
+        link_fixed[k] = 0;
         link_pos[k] = 0;
         frame_link_enable[k] = 0;
         frame_link_training[k] = 0;
+        frame_link_fixed[k] = 0;
         vector_link_enable[k] = 0;
         vector_link_pos[k] = 0;
       end
@@ -356,14 +369,29 @@
     endfunction
 
     // links and exchange
-    function bit [63:0] tx_frame(int k, bit [63:0] local_value, bit live);
+    function bit [63:0] tx_frame(int k, int s, bit [63:0] local_value, bit live);
       if (!frame_link_enable[k])
         return '0;
       if (frame_link_training[k])
-        return TRAINING_FRAME;
+        return training_frame(frame_link_fixed[k], s);
       return live ? local_value : 64'h0;
     endfunction
 
+    // The hold that loads at E(s) + 19 + L is compared with the training frame that the
+    // partner sends in step s, by the receiver's own count, with the link settings of the
+    // frame of step s.
+    function bit hold_aligned(bit [2:0] setting, int s, bit [63:0] hold);
+      bit enable;
+      bit training;
+      bit fixed;
+      {fixed, training, enable} = setting;
+      return enable && training && hold == training_frame(fixed, s);
+    endfunction
+
+    function bit [2:0] frame_setting(int k);
+      return {frame_link_fixed[k], frame_link_training[k], frame_link_enable[k]};
+    endfunction
+
     function bit [255:0] vector(bit [63:0] local_value, bit live, bit [63:0] rx_frame [NUM_LINKS]);
       bit [255:0] value;
       value = '0;
@@ -578,7 +606,7 @@
       if (address >= A_LINK_CTRL && address < A_LINK_CTRL + NUM_LINKS) begin
         int k;
         k = address - A_LINK_CTRL;
-        return {26'h0, link_pos[k], 2'b00, link_training[k], link_enable[k]};
+        return {26'h0, link_pos[k], 1'b0, link_fixed[k], link_training[k], link_enable[k]};
       end
       if (address >= A_UNIT && address < A_UNIT + 8 * num_cond) begin
         int u;
@@ -655,6 +683,7 @@
         k = address - A_LINK_CTRL;
         link_enable[k] = data[0];
         link_training[k] = data[1];
+        link_fixed[k] = data[2];
         link_pos[k] = data[5:4];
         effect = new_effect(EFFECT_LINK, k, data);
       end else if (address >= A_UNIT && address < A_UNIT + 8 * num_cond) begin
@@ -756,6 +785,7 @@
     function void apply_frame_link(tsq_effect effect);
       frame_link_enable[effect.index] = effect.value[0];
       frame_link_training[effect.index] = effect.value[1];
+      frame_link_fixed[effect.index] = effect.value[2];
     endfunction
 
     function void apply_vector(tsq_effect effect);
