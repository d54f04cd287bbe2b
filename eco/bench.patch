made with diff -u of tb/ against its release 1.4 copy, labelled a/ and b/
--- a/tb/napier_tsq_tb.sv
+++ b/tb/napier_tsq_tb.sv
@@ -323,8 +323,19 @@
   // whose frame carries it, and the setting (fixed, training, enable)
   int link_written[NUM_LINKS] = '{0, 0, 0};
   int link_first_step[NUM_LINKS] = '{0, 0, 0};
-  bit [2:0] link_new_setting[NUM_LINKS];
-  bit [2:0] link_setting[NUM_LINKS][int];
+
+  // Every LINK_CTRL setting since the last rst_fast_n: the link, the edge from which it
+  // holds, and the value. Flat queues, because Verilator replaces the element of a queue
+  // that is itself an array element instead of appending to it.
+  int ctrl_link[$];
+  int ctrl_edge[$];
+  bit [2:0] ctrl_value[$];
+
+  function automatic void ctrl_record(int k, int at, bit [2:0] value);
+    ctrl_link.push_back(k);
+    ctrl_edge.push_back(at);
+    ctrl_value.push_back(value);
+  endfunction
 
   // partners sending the fixed frame, from their step partner_train_step in training;
   // a following partner starts in the first step of the block's next training write
@@ -332,9 +343,18 @@
   int partner_train_step[NUM_LINKS] = '{0, 0, 0};
   bit partner_follows[NUM_LINKS] = '{0, 0, 0};
 
+  // a following partner also leaves training in the first step of the block's data mode
+  // write; a partner may lose the training frame of one step (see lost_frame)
+  int partner_data_step[NUM_LINKS] = '{NEVER, NEVER, NEVER};
+  int lost_step[NUM_LINKS] = '{-1, -1, -1};
+  int lost_kind[NUM_LINKS] = '{0, 0, 0};
+
+  // a partner that sends the other kind of training frame from step kind_step on
+  int kind_step[NUM_LINKS] = '{NEVER, NEVER, NEVER};
+
   // beats driven on link_rx, and the status values allowed after each hold (see status_predict)
   bit [15:0] rx_ring[NUM_LINKS][8];
-  bit [3:0] status_pred[NUM_LINKS][int];
+  bit [5:0] status_pred[NUM_LINKS][int];
 
   // a data word moved at pkt_clk edge w, and its register takes the value at w + 4
   function automatic void effect_moved(tsq_effect effect, int w);
@@ -351,9 +371,11 @@
         vector_effects.push_back(effect);
         link_written[effect.index] = w + 4;
         link_first_step[effect.index] = floor_div(w - 13, 4) + 1;
-        link_new_setting[effect.index] = effect.value[2:0];
+        ctrl_record(effect.index, w + 4, effect.value[2:0]);
         if (partner_follows[effect.index] && effect.value[1:0] == 2'b11)
           partner_train_step[effect.index] = link_first_step[effect.index];
+        if (partner_follows[effect.index] && effect.value[1:0] == 2'b01)
+          partner_data_step[effect.index] = link_first_step[effect.index];
       end
       EFFECT_GROUP_POS: vector_effects.push_back(effect);
       EFFECT_CAP_LANE: lane_effects.push_back(effect);
@@ -437,10 +459,31 @@
   localparam int P_DATA = 2;
   localparam int P_PULSE = 3;
 
+  // a lost training frame: one bit flipped, no frame, the frame of the step before, or
+  // the training frame of the other kind
+  function automatic bit [63:0] lost_frame(int k, int s, bit [63:0] frame);
+    int flipped;
+    flipped = urange(0, 63);
+    case (lost_kind[k])
+      0: frame[flipped] = !frame[flipped];
+      1: frame = 0;
+      2: frame = training_frame(partner_fixed[k], s - 1);
+      default: frame = training_frame(!partner_fixed[k], s);
+    endcase
+    return frame;
+  endfunction
+
   function automatic bit [63:0] partner_new_frame(int k, int s);
     bit [63:0] frame;
     case (partner_mode[k])
-      P_TRAINING: frame = s >= partner_train_step[k] ? training_frame(partner_fixed[k], s) : 64'h0;
+      P_TRAINING: begin
+        frame = s >= partner_train_step[k] ? training_frame(partner_fixed[k] ^ (s >= kind_step[k]), s) : 64'h0;
+        if (s >= partner_data_step[k])
+          for (int i = 0; i < 64; i++)
+            frame[i] = chance(partner_density);
+        else if (s == lost_step[k])
+          frame = lost_frame(k, s, frame);
+      end
       P_DATA: begin
         frame = 0;
         for (int i = 0; i < 64; i++)
@@ -547,8 +590,6 @@
     step_record_t record;
     while (frame_effects.size() > 0 && frame_effects[0].moved + 4 < 4 + 4 * s + 13)
       model.apply_frame_link(frame_effects.pop_front());
-    for (int k = 0; k < NUM_LINKS; k++)
-      link_setting[k][s] = model.frame_setting(k);
     if (!steps.exists(s))
       return;
     record = steps[s];
@@ -757,6 +798,9 @@
       edge_ns = $realtime - drive_ns;
       if (edge_ns > half_change_ns && half_rises != NEVER)
         half_rises++;
+      if (half_pin_low && half_rises == 4 && edge_count >= 0)
+        for (int k = 0; k < NUM_LINKS; k++)
+          ctrl_record(k, edge_count, 3'b000);
       if (edge_ns > qtr_change_ns && qtr_half_rises != NEVER) begin
         qtr_half_rises++;
         if (qtr_half_rises == 3) begin
@@ -982,7 +1026,6 @@
     for (int k = 0; k < NUM_LINKS; k++) begin
       partner_frame[k].delete();
       observed_frame[k].delete();
-      link_setting[k].delete();
       status_pred[k].delete();
       link_written[k] = 0;
       link_first_step[k] = 0;
@@ -991,6 +1034,9 @@
     unknown_high.delete();
     unknown_open = 0;
     seq_tracking = 0;
+    ctrl_link.delete();
+    ctrl_edge.delete();
+    ctrl_value.delete();
     effects_clear();
   endfunction
 
@@ -1024,6 +1070,12 @@
   int last_accept_edge = -1;
   int last_response_edge = -1;
 
+  // edges from which the port offers each word of the response in progress (header
+  // first), and those of the last complete response
+  int offer_edges[$];
+  int last_offer_edges[$];
+  bit out_offered = 0;
+
   initial begin
     rx_current = new();
     forever begin
@@ -1050,8 +1102,11 @@
       end
       if (neg_out_valid && neg_out_ready) begin
         words_out++;
-        if (neg_out_last)
+        if (neg_out_last) begin
           last_response_edge = edge_count;
+          last_offer_edges = offer_edges;
+          offer_edges.delete();
+        end
         if (!rx_discard) begin
           rx_current.add(neg_out_data, neg_out_last);
           if (neg_out_last) begin
@@ -1064,6 +1119,9 @@
           end
         end
       end
+      if (pkt_out_valid === 1'b1 && (!out_offered || (neg_out_valid && neg_out_ready)))
+        offer_edges.push_back(edge_count);
+      out_offered = pkt_out_valid === 1'b1;
       if (tx_words.size() > 0 && (hold_valid || !chance(tx_gap_percent))) begin
         pkt_in_valid = 1;
         pkt_in_data = tx_words[0];
@@ -1086,6 +1144,7 @@
     tx_effect.delete();
     rx_done.delete();
     rx_current = new();
+    offer_edges.delete();
     submitted = 0;
     received = 0;
     pkt_in_valid = 0;
@@ -2118,8 +2177,8 @@
 
     // a disabled link clears seen
     for (int k = 0; k < NUM_LINKS; k++) begin
-      read_reg(A_LINK_STATUS + 20'(k), data, 0);
-      expect_equal($sformatf("LINK_STATUS%0d of a disabled link", k), data[1:0], 2'b00);
+      read_link_status(k, data);
+      expect_equal($sformatf("LINK_STATUS%0d of a disabled link", k), data[2:0], 3'b000);
     end
     unknown_begin();
     link_latency = latency;
@@ -2132,19 +2191,19 @@
     end
     wait_steps(8 + latency / 4);
     for (int k = 0; k < NUM_LINKS; k++) begin
-      read_reg(A_LINK_STATUS + 20'(k), data, 0);
-      expect_equal($sformatf("LINK_STATUS%0d aligned at latency %0d", k, latency), data[1:0], 2'b11);
+      read_link_status(k, data);
+      expect_equal($sformatf("LINK_STATUS%0d aligned at latency %0d", k, latency), data[2:0], 3'b011);
     end
     if (check_misaligned) begin
       partner_offset[1] = 1;
       wait_steps(6);
-      read_reg(A_LINK_STATUS + 20'(1), data, 0);
+      read_link_status(1, data);
       expect_equal("aligned bit with a partner one cycle late", data[0], 0);
-      read_reg(A_LINK_STATUS + 20'(0), data, 0);
+      read_link_status(0, data);
       expect_equal("aligned bit of an aligned partner", data[0], 1);
       partner_offset[1] = 0;
       wait_steps(6);
-      read_reg(A_LINK_STATUS + 20'(1), data, 0);
+      read_link_status(1, data);
       expect_equal("aligned bit after the partner is back in step", data[0], 1);
     end
 
@@ -2161,7 +2220,7 @@
 
     // in data mode aligned drops and seen is kept
     for (int k = 0; k < NUM_LINKS; k++) begin
-      read_reg(A_LINK_STATUS + 20'(k), data, 0);
+      read_link_status(k, data);
       expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), data[1:0], 2'b10);
     end
     sequencers_go(0, 2);
@@ -2997,9 +3056,9 @@
     for (int k = 0; k < NUM_LINKS; k++)
       set_link(k, 1, 1, k + 1);
     wait_steps(10);
-    read_reg(A_LINK_STATUS + 20'(2), data, 0);
+    read_link_status(2, data);
     expect_equal("aligned bit with a partner released one cycle late", data[0], 0);
-    read_reg(A_LINK_STATUS + 20'(0), data, 0);
+    read_link_status(0, data);
     expect_equal("aligned bit of a partner released with the block", data[0], 1);
     partner_offset[2] = 0;
     fast_reset_with_access(16);
@@ -3008,8 +3067,8 @@
       set_link(k, 1, 1, k + 1);
     wait_steps(10);
     for (int k = 0; k < NUM_LINKS; k++) begin
-      read_reg(A_LINK_STATUS + 20'(k), data, 0);
-      expect_equal($sformatf("LINK_STATUS%0d after the group reset", k), data[1:0], 2'b11);
+      read_link_status(k, data);
+      expect_equal($sformatf("LINK_STATUS%0d after the group reset", k), data[2:0], 3'b011);
     end
   endtask
 
@@ -3421,108 +3480,126 @@
     test_mode = 0;
   endtask
 
-  // Alignment status for the update after each frame hold, from the beats driven on
-  // link_rx. A hold whose update may come after a LINK_CTRL write, but whose step still
-  // has the old frame setting, may be judged with either setting. Each entry holds the
-  // values that aligned and seen may take: {seen 1, seen 0, aligned 1, aligned 0}.
+  // Alignment status for the update U(s) after each frame hold, from the beats driven on
+  // link_rx and the LINK_CTRL setting in effect before U(s). Each entry holds the values
+  // that each bit may take: {dropped 1, dropped 0, seen 1, seen 0, aligned 1, aligned 0}.
+  function automatic bit [2:0] ctrl_before(int k, int at);
+    bit [2:0] value;
+    value = 3'b000;
+    for (int i = 0; i < ctrl_edge.size(); i++)
+      if (ctrl_link[i] == k && ctrl_edge[i] < at)
+        value = ctrl_value[i];
+    return value;
+  endfunction
+
   function automatic void status_predict();
     int t;
     int s;
+    int latency;
     if (edge_count < 0)
       return;
     rx_ring[0][edge_count % 8] = link_rx0;
     rx_ring[1][edge_count % 8] = link_rx1;
     rx_ring[2][edge_count % 8] = link_rx2;
-    t = edge_count - 23 - int'(model.group_latency);
+    latency = model.group_latency;
+    t = edge_count - 23 - latency;
     if (t < 0 || t % 4 != 0)
       return;
     s = t / 4;
     for (int k = 0; k < NUM_LINKS; k++) begin
       bit [63:0] hold;
-      bit [2:0] settings[2];
-      bit [1:0] seen_before;
-      bit [3:0] allowed;
+      bit [2:0] setting;
+      bit [5:0] earlier;
+      bit [5:0] allowed;
       for (int b = 0; b < 4; b++)
         hold[16*b +: 16] = rx_ring[k][(edge_count - 5 + b) % 8];
-      settings[0] = link_setting[k].exists(s) ? link_setting[k][s] : 3'b000;
-      settings[1] = settings[0];
-      if (s < link_first_step[k] && edge_count + 4 >= link_written[k])
-        settings[1] = link_new_setting[k];
-      seen_before = status_pred[k].exists(s - 1) ? status_pred[k][s - 1][3:2] : 2'b01;
+      setting = ctrl_before(k, model.status_edge(s, latency));
+      earlier = status_pred[k].exists(s - 1) ? status_pred[k][s - 1] : 6'b010101;
       allowed = 0;
-      foreach (settings[i]) begin
-        bit aligned;
-        aligned = model.hold_aligned(settings[i], s, hold);
-        allowed[aligned] = 1;
-        for (int earlier = 0; earlier < 2; earlier++)
-          if (seen_before[earlier])
-            allowed[2 + (settings[i][0] && (aligned || earlier == 1))] = 1;
-      end
+      for (int previous = 0; previous < 8; previous++)
+        if (earlier[previous[0]] && earlier[2 + previous[1]] && earlier[4 + previous[2]]) begin
+          bit [2:0] next;
+          next = model.status_next(setting, s, hold, 3'(previous));
+          allowed[next[0]] = 1;
+          allowed[2 + next[1]] = 1;
+          allowed[4 + next[2]] = 1;
+        end
       status_pred[k][s] = allowed;
     end
   endfunction
 
-  // LINK_STATUS of every link in one burst. A register read while it changes gives its
-  // value in one clk_half cycle of the request, so each value must be one that the updates
-  // between the header's edge and the response's edge allow.
+  // A read takes each LINK_STATUS word at one edge R, the header's edge + 6 for the first
+  // word and 4 edges after the word before it is offered for each later one, so the word
+  // must be a value that the last update U(s) < R leaves.
   int status_reads = 0;
   int status_header_edge = 0;
   int status_response_edge = 0;
+  int status_taken_edge = 0;
 
-  task automatic read_status(output bit [1:0] value[NUM_LINKS]);
+  function automatic void status_judge(int k, bit [2:0] value, int taken);
+    int latency;
+    int s;
+    bit [5:0] allowed;
+    latency = model.group_latency;
+    s = floor_div(taken - 30 - latency, 4);
+    while (model.status_edge(s + 1, latency) < taken)
+      s++;
+    allowed = status_pred[k].exists(s) ? status_pred[k][s] : 6'b010101;
+    checks++;
+    if (!(allowed[value[0]] && allowed[2 + value[1]] && allowed[4 + value[2]]))
+      fail($sformatf("LINK_STATUS%0d dropped %b seen %b aligned %b, taken at edge %0d, allowed for the hold of step %0d (update at %0d): %b",
+                     k, value[2], value[1], value[0], taken, s, model.status_edge(s, latency), allowed));
+  endfunction
+
+  task automatic read_status(output bit [2:0] value[NUM_LINKS]);
     bit [31:0] words[$];
     bit [3:0] status;
-    int latency;
-    int low;
-    int high;
+    int offers[$];
     read_words(A_LINK_STATUS, NUM_LINKS, words, status, 0);
     status_header_edge = last_accept_edge;
     status_response_edge = last_response_edge;
-    value = '{2'b00, 2'b00, 2'b00};
-    if (status != ST_OK || words.size() != NUM_LINKS) begin
-      fail($sformatf("LINK_STATUS read: status %s, %0d words", status_name(status), words.size()));
+    offers = last_offer_edges;
+    value = '{3'b000, 3'b000, 3'b000};
+    if (status != ST_OK || words.size() != NUM_LINKS || offers.size() != NUM_LINKS + 1) begin
+      fail($sformatf("LINK_STATUS read: status %s, %0d words, %0d offers", status_name(status), words.size(),
+                     offers.size()));
       return;
     end
     status_reads++;
-    latency = model.group_latency;
-    low = floor_div(status_header_edge - 27 - latency, 4);
-    high = floor_div(status_response_edge - 24 - latency, 4);
     for (int k = 0; k < NUM_LINKS; k++) begin
-      bit matched;
-      string choices;
-      value[k] = words[k][1:0];
-      expect_equal($sformatf("LINK_STATUS%0d unused bits", k), words[k][31:2], 0);
-      matched = 0;
-      choices = "";
-      for (int s = low; s <= high; s++) begin
-        bit [3:0] allowed;
-        allowed = status_pred[k].exists(s) ? status_pred[k][s] : 4'b0101;
-        matched |= allowed[value[k][0]] && allowed[2 + value[k][1]];
-        choices = {choices, $sformatf(" %0d:%b", s, allowed)};
-      end
-      checks++;
-      if (!matched)
-        fail($sformatf("LINK_STATUS%0d seen %b aligned %b, read from edge %0d to %0d, allowed for the holds of steps%s",
-                       k, value[k][1], value[k][0], status_header_edge, status_response_edge, choices));
+      value[k] = words[k][2:0];
+      expect_equal($sformatf("LINK_STATUS%0d unused bits", k), words[k][31:3], 0);
+      status_judge(k, value[k], k == 0 ? status_header_edge + 6 : offers[k] + 4);
     end
   endtask
 
+  // one link's LINK_STATUS alone, judged in the same way
+  task automatic read_link_status(int k, output bit [31:0] data);
+    read_reg(A_LINK_STATUS + 20'(k), data, 0);
+    status_header_edge = last_accept_edge;
+    status_response_edge = last_response_edge;
+    status_taken_edge = status_header_edge + 6;
+    expect_equal($sformatf("LINK_STATUS%0d unused bits", k), data[31:3], 0);
+    status_judge(k, data[2:0], status_taken_edge);
+  endtask
+
   // What each link must show while LINK_STATUS is read over and over:
-  // STATUS_NEVER: aligned and seen stay 0.
-  // STATUS_KEEP: aligned and seen stay 1.
-  // STATUS_TRAIN: aligned 0 in reads that end by edge zero_until, aligned and seen 1 in reads
-  // that begin at the deadline or later, and aligned kept once it is 1.
+  // STATUS_NEVER: aligned, seen and dropped stay 0.
+  // STATUS_KEEP: aligned and seen stay 1, and dropped keeps keep_dropped.
+  // STATUS_TRAIN: aligned 0 in reads that end by edge zero_until, aligned and seen 1 and
+  // dropped 0 in reads that begin at the deadline or later, and aligned kept once it is 1.
   localparam int STATUS_ANY = 0;
   localparam int STATUS_NEVER = 1;
   localparam int STATUS_KEEP = 2;
   localparam int STATUS_TRAIN = 3;
 
   int status_expect[NUM_LINKS];
+  bit keep_dropped[NUM_LINKS] = '{0, 0, 0};
   int zero_until[NUM_LINKS];
   int deadline[NUM_LINKS];
 
   task automatic watch_status(int last_step, string what);
-    bit [1:0] value[NUM_LINKS];
+    bit [2:0] value[NUM_LINKS];
     bit trained[NUM_LINKS];
     int after_deadline[NUM_LINKS];
     int first_margin[NUM_LINKS];
@@ -3538,14 +3615,14 @@
         where = $sformatf("LINK_STATUS%0d, %s, read from edge %0d to %0d", k, what, status_header_edge,
                           status_response_edge);
         case (status_expect[k])
-          STATUS_NEVER: expect_equal({where, ", must stay 0"}, value[k], 2'b00);
-          STATUS_KEEP: expect_equal({where, ", must stay aligned"}, value[k], 2'b11);
+          STATUS_NEVER: expect_equal({where, ", must stay 0"}, value[k], 3'b000);
+          STATUS_KEEP: expect_equal({where, ", must stay aligned"}, value[k], {keep_dropped[k], 2'b11});
           STATUS_TRAIN: begin
             if (status_response_edge <= zero_until[k])
               expect_equal($sformatf("%s, aligned before the first training frame is held at edge %0d", where,
                                      zero_until[k]), value[k][0], 0);
             if (status_header_edge >= deadline[k]) begin
-              expect_equal($sformatf("%s, deadline edge %0d", where, deadline[k]), value[k], 2'b11);
+              expect_equal($sformatf("%s, deadline edge %0d", where, deadline[k]), value[k], 3'b011);
               if (after_deadline[k] == 0)
                 first_margin[k] = status_header_edge - deadline[k];
               after_deadline[k]++;
@@ -3578,6 +3655,10 @@
       partner_fixed[k] = 0;
       partner_follows[k] = 0;
       partner_train_step[k] = 0;
+      partner_data_step[k] = NEVER;
+      kind_step[k] = NEVER;
+      lost_step[k] = -1;
+      keep_dropped[k] = 0;
       status_expect[k] = STATUS_ANY;
     end
     link_latency = latency;
@@ -3612,8 +3693,8 @@
     partner_follows[k] = 0;
   endtask
 
-  task automatic check_status(int k, bit [1:0] wanted, string what);
-    bit [1:0] value[NUM_LINKS];
+  task automatic check_status(int k, bit [2:0] wanted, string what);
+    bit [2:0] value[NUM_LINKS];
     read_status(value);
     expect_equal($sformatf("LINK_STATUS%0d %s", k, what), value[k], wanted);
   endtask
@@ -3622,7 +3703,7 @@
     bit [31:0] data;
     read_reg(A_ID, data);
     expect_equal("ID block", data[31:8], 24'h54_5351);
-    expect_equal("ID revision of release 1.1", data[7:0], 8'h02);
+    expect_equal("ID revision of release 1.4", data[7:0], 8'h03);
   endtask
 
   // fixed_frame leaves reset at 0, reads back, and is cleared by rst_half_n; the frames
@@ -3750,7 +3831,7 @@
     half_pulse(8);
     wait_steps(16);
     for (int k = 0; k < NUM_LINKS; k++)
-      check_status(k, 2'b00, "after rst_half_n");
+      check_status(k, 3'b000, "after rst_half_n");
     check_reg(A_GROUP_LATENCY);
     links_off(latency);
     train_all("after rst_half_n", 30);
@@ -3769,7 +3850,7 @@
       set_link_frame(k, 0, 0, 0, k + 1);
     wait_steps(16);
     for (int k = 0; k < NUM_LINKS; k++)
-      check_status(k, 2'b00, "disabled after rst_qtr_n");
+      check_status(k, 3'b000, "disabled after rst_qtr_n");
     train_all("after rst_qtr_n", 30);
   endtask
 
@@ -3824,7 +3905,7 @@
   task automatic test_training_to_data();
     int latency;
     int positions[NUM_LINKS];
-    bit [1:0] value[NUM_LINKS];
+    bit [2:0] value[NUM_LINKS];
     int compared;
     latency = urange(0, 31);
     group_reset(latency);
@@ -3844,7 +3925,7 @@
     wait_steps(12);
     read_status(value);
     for (int k = 0; k < NUM_LINKS; k++)
-      expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), value[k], 2'b10);
+      expect_equal($sformatf("LINK_STATUS%0d in data mode after training", k), value[k][1:0], 2'b10);
 
     // vectors against the model, every sequencer on random programs
     probe_on = 1;
@@ -3879,12 +3960,377 @@
     expect_equal("probe beat to east pins", probe_cycles, 16);
     read_status(value);
     for (int k = 0; k < NUM_LINKS; k++)
-      expect_equal($sformatf("LINK_STATUS%0d after the data mode runs", k), value[k], 2'b10);
+      expect_equal($sformatf("LINK_STATUS%0d after the data mode runs", k), value[k][1:0], 2'b10);
+  endtask
+
+  // release 1.4 tests: LINK_STATUS bit dropped and the exact update edge
+
+  task automatic wait_edge(int target);
+    while (edge_count < target) begin
+      @(posedge clk_fast);
+      #(drive_ns / 2.0);
+    end
+  endtask
+
+  // the partner of link k loses the training frame of a step that it has not begun to send
+  function automatic int lose_frame(int k, int kind, int ahead);
+    lost_kind[k] = kind;
+    lost_step[k] = current_step() + ahead;
+    return lost_step[k];
+  endfunction
+
+  // every link trained at latency L, link k with fixed frames where fixed[k] is set
+  task automatic train_links(int latency, bit fixed[NUM_LINKS]);
+    group_reset(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      partner_mode[k] = P_TRAINING;
+      partner_fixed[k] = fixed[k];
+    end
+    links_off(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      train_link(k, fixed[k], 0);
+      status_expect[k] = STATUS_TRAIN;
+    end
+    watch_status(current_step() + 10 + latency / 4, $sformatf("training at L %0d", latency));
+    for (int k = 0; k < NUM_LINKS; k++)
+      status_expect[k] = STATUS_ANY;
+  endtask
+
+  // reads judged against the updates until edge last
+  task automatic watch_until(int last);
+    bit [2:0] value[NUM_LINKS];
+    while (edge_count < last)
+      read_status(value);
+  endtask
+
+  task automatic expect_all(bit [2:0] wanted[NUM_LINKS], string what);
+    bit [2:0] value[NUM_LINKS];
+    read_status(value);
+    for (int k = 0; k < NUM_LINKS; k++)
+      expect_equal($sformatf("LINK_STATUS%0d %s", k, what), value[k], wanted[k]);
+  endtask
+
+  // link k in data mode; a following partner sends data from the same step
+  task automatic link_data(int k, bit fixed, bit follows);
+    partner_follows[k] = follows;
+    set_link_frame(k, 1, 0, fixed, k + 1);
+    partner_follows[k] = 0;
+  endtask
+
+  // a lost frame after alignment sets dropped, which stays through the return of aligned
+  // and into data mode
+  task automatic test_dropped_lost();
+    int latency;
+    bit fixed[NUM_LINKS];
+    int kinds[NUM_LINKS];
+    latency = urange(0, 31);
+    fixed = '{0, 0, 1};
+    kinds = '{2, 1, 0};
+    train_links(latency, fixed);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      int lost;
+      bit [2:0] wanted[NUM_LINKS];
+      lost = lose_frame(k, kinds[k], 3);
+      watch_until(model.status_edge(lost + 2, latency));
+      for (int j = 0; j < NUM_LINKS; j++)
+        wanted[j] = j <= k ? 3'b111 : 3'b011;
+      expect_all(wanted, $sformatf("after the training frame of step %0d on link %0d was lost", lost, k));
+    end
+    for (int k = 0; k < NUM_LINKS; k++)
+      link_data(k, fixed[k], k != 1);
+    wait_steps(12 + latency / 4);
+    for (int k = 0; k < NUM_LINKS; k++)
+      partner_mode[k] = P_DATA;
+    watch_until(edge_count + 100);
+    expect_all('{3'b110, 3'b110, 3'b110}, "in data mode after a lost frame");
+  endtask
+
+  // dropped is cleared by a disable and by rst_fast_n; rst_half_n disables the link, and
+  // rst_qtr_n leaves the status as it is
+  task automatic test_dropped_clear();
+    int latency;
+    bit fixed[NUM_LINKS];
+    latency = urange(0, 31);
+    fixed = '{0, 1, 0};
+    train_links(latency, fixed);
+    for (int k = 0; k < NUM_LINKS; k++)
+      void'(lose_frame(k, k, 2 + k));
+    watch_until(model.status_edge(current_step() + 6, latency));
+    expect_all('{3'b111, 3'b111, 3'b111}, "after lost frames");
+
+    // disable, then training again: cleared, and not set by the new alignment
+    set_link_frame(0, 0, 1, 0, 1);
+    watch_until(link_written[0] + 24);
+    expect_all('{3'b000, 3'b111, 3'b111}, "after link 0 was disabled");
+    train_link(0, 0, 0);
+    watch_until(deadline[0] + 16);
+    expect_all('{3'b011, 3'b111, 3'b111}, "after link 0 trained again");
+
+    // rst_qtr_n alone
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      status_expect[k] = STATUS_KEEP;
+      keep_dropped[k] = k > 0;
+    end
+    fork
+      qtr_pulse(16);
+      watch_status(current_step() + 12, "through rst_qtr_n");
+    join
+    wait_steps(5);
+    model.qtr_in_reset = 0;
+    watch_status(current_step() + 6, "after rst_qtr_n");
+    for (int k = 0; k < NUM_LINKS; k++)
+      status_expect[k] = STATUS_ANY;
+
+    // rst_half_n alone clears LINK_CTRL, and a disabled link reads 0
+    half_pulse(8);
+    wait_steps(2);
+    expect_all('{3'b000, 3'b000, 3'b000}, "after rst_half_n");
+    for (int k = 0; k < NUM_LINKS; k++)
+      check_reg(A_LINK_CTRL + 20'(k));
+    links_off(latency);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      train_link(k, fixed[k], 0);
+      status_expect[k] = STATUS_TRAIN;
+    end
+    watch_status(current_step() + 10 + latency / 4, "training after rst_half_n");
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      status_expect[k] = STATUS_ANY;
+      void'(lose_frame(k, 1, 2));
+    end
+    watch_until(model.status_edge(current_step() + 4, latency));
+    expect_all('{3'b111, 3'b111, 3'b111}, "after lost frames");
+
+    // rst_fast_n of the group
+    fast_reset(16);
+    wait_edge(12);
+    expect_all('{3'b000, 3'b000, 3'b000}, "in the first read after rst_fast_n");
+  endtask
+
+  // data mode, with the partner in training or following, and a disable: dropped stays 0
+  task automatic test_dropped_never();
+    int latency;
+    bit fixed[NUM_LINKS];
+    latency = urange(0, 31);
+    fixed = '{0, 1, 0};
+    train_links(latency, fixed);
+    link_data(0, fixed[0], 0);
+    link_data(1, fixed[1], 1);
+    partner_mode[2] = P_ZERO;
+    set_link_frame(2, 0, 1, fixed[2], 3);
+    watch_until(edge_count + 16 * 4 + 4 * latency);
+    expect_all('{3'b010, 3'b010, 3'b000}, "after data mode and a disable");
+    partner_mode[0] = P_DATA;
+    partner_mode[2] = P_DATA;
+    watch_until(edge_count + 100);
+    expect_all('{3'b010, 3'b010, 3'b000}, "with data frames in data mode");
+
+    // the disabled link trains again and a lost frame sets dropped there
+    partner_mode[2] = P_TRAINING;
+    train_link(2, fixed[2], 0);
+    wait_edge(deadline[2] + 8);
+    watch_until(model.status_edge(lose_frame(2, 0, 3) + 2, latency));
+    expect_all('{3'b010, 3'b010, 3'b111}, "after a lost frame on link 2");
+  endtask
+
+  // writes while aligned: fixed_frame changed sets dropped, partner changed does not
+  task automatic test_dropped_writes();
+    int latency;
+    bit fixed[NUM_LINKS];
+    latency = urange(0, 31);
+    fixed = '{0, 0, 1};
+    train_links(latency, fixed);
+    set_link_frame(0, 1, 1, 1, 1);
+    set_link_frame(2, 1, 1, 0, 3);
+    set_link_frame(1, 1, 1, 0, 3);
+    for (int k = 0; k < NUM_LINKS; k++) begin
+      status_expect[k] = k == 1 ? STATUS_KEEP : STATUS_ANY;
+      keep_dropped[k] = 0;
+    end
+    watch_status(current_step() + 12 + latency / 4, "after fixed_frame and partner writes");
+    expect_all('{3'b110, 3'b011, 3'b110}, "after fixed_frame and partner writes");
+    partner_fixed[0] = 1;
+    partner_fixed[2] = 0;
+    watch_until(edge_count + 48 + latency);
+    expect_all('{3'b111, 3'b011, 3'b111}, "with the partners on the new kind");
+
+    // Both ends change the kind: the partner from step s, this link from the write's edge A.
+    // dropped stays 0 only where U(s - 1) < A < U(s), the first update to expect the new
+    // kind being the one of the partner's first frame of that kind.
+    measure_delays(1);
+    begin
+      int kept;
+      int marked;
+      kept = 0;
+      marked = 0;
+      for (int offset = -6; offset <= 5; offset++) begin
+        int k;
+        int first;
+        bit kind;
+        bit [31:0] data;
+        bit keeps;
+        k = offset & 1 ? 2 : 0;
+        kind = partner_fixed[k];
+        set_link_frame(k, 0, 1, kind, k + 1);
+        wait_steps(2);
+        train_link(k, kind, 0);
+        wait_edge(deadline[k] + 8);
+        first = current_step() + 8;
+        kind_step[k] = first;
+        wait_edge(model.status_edge(first, latency) - 2 + offset - write_delay);
+        set_link_frame(k, 1, 1, !kind, k + 1);
+        wait_edge(model.status_edge(first + 2, latency));
+        partner_fixed[k] = !kind;
+        kind_step[k] = NEVER;
+        keeps = model.status_edge(first - 1, latency) < link_written[k] && link_written[k] < model.status_edge(first, latency);
+        kept += keeps;
+        marked += !keeps;
+        read_link_status(k, data);
+        expect_equal($sformatf("LINK_STATUS%0d after fixed_frame %b from edge %0d, the partner's from step %0d", k, !kind,
+                               link_written[k], first), data[2:0], {!keeps, 2'b11});
+      end
+      checks++;
+      if (kept == 0 || marked == 0)
+        fail($sformatf("fixed_frame changes by both ends: %0d kept dropped 0 and %0d set it, expected both", kept, marked));
+    end
+  endtask
+
+  // LINK_CTRL write edge A against the update U(s) of a lost frame: a switch to data mode
+  // with A < U(s) keeps dropped 0, one with A > U(s) lets U(s) set it. Writes are swept over
+  // the edges around U(s), and must land at U(s) - 1 and U(s) + 1 for each L mod 4.
+  int write_delay = 0;
+  int read_delay = 0;
+
+  task automatic measure_delays(int k);
+    bit [2:0] value[NUM_LINKS];
+    int start;
+    start = edge_count + (edge_count % 2);
+    wait_edge(start);
+    set_link_frame(k, 0, 0, 0, k + 1);
+    write_delay = link_written[k] - start;
+    start = edge_count + 4 + (edge_count % 2);
+    wait_edge(start);
+    read_status(value);
+    read_delay = status_header_edge - start;
+    if (trace)
+      $display("trace %s: write edge A %0d and read header %0d edges after the request", now(), write_delay,
+               read_delay);
+  endtask
+
+  task automatic retrain(int k, int latency);
+    set_link_frame(k, 0, 0, 0, k + 1);
+    wait_steps(2);
+    train_link(k, 0, 0);
+    wait_edge(deadline[k] + 8);
+  endtask
+
+  task automatic test_status_edge();
+    int latencies[6];
+    latencies = '{0, 4, 5, 6, 7, urange(8, 31)};
+    foreach (latencies[i]) begin
+      int latency;
+      bit fixed[NUM_LINKS];
+      bit landed[2];
+      latency = latencies[i];
+      fixed = '{0, 0, 0};
+      train_links(latency, fixed);
+      measure_delays(0);
+      landed = '{0, 0};
+      for (int offset = -6; offset <= 6; offset++) begin
+        int k;
+        int lost;
+        int update;
+        bit [31:0] data;
+        k = (offset + 6) % NUM_LINKS;
+        retrain(k, latency);
+        lost = lose_frame(k, offset & 3, 8);
+        update = model.status_edge(lost, latency);
+        wait_edge(update + offset - write_delay);
+        link_data(k, 0, 0);
+        if (link_written[k] == update - 1)
+          landed[0] = 1;
+        if (link_written[k] == update + 1)
+          landed[1] = 1;
+        wait_edge(update + 12);
+        read_link_status(k, data);
+        expect_equal($sformatf("LINK_STATUS%0d after data mode from edge %0d, lost frame updated at %0d, L %0d", k,
+                               link_written[k], update, latency), data[2:0], {link_written[k] > update, 2'b10});
+      end
+      checks++;
+      if (!landed[0] || !landed[1])
+        fail($sformatf("L %0d: no LINK_CTRL write landed at U(s) - 1 (%b) or U(s) + 1 (%b)", latency, landed[0],
+                       landed[1]));
+    end
+  endtask
+
+  // Reads swept over the update that sets dropped: a read taken at an edge R < U(s)
+  // returns the old value, one taken at R > U(s) the new, and the aligned of U(s + 1) once
+  // R > U(s + 1). Each L mod 4 needs reads taken at U(s) - 1 and at U(s) + 1.
+  task automatic test_status_read();
+    int latencies[6];
+    latencies = '{0, 4, 5, 6, 7, urange(8, 31)};
+    foreach (latencies[i]) begin
+      int latency;
+      bit fixed[NUM_LINKS];
+      bit landed[2];
+      int newest_old;
+      int oldest_new;
+      latency = latencies[i];
+      fixed = '{0, 0, 0};
+      train_links(latency, fixed);
+      measure_delays(0);
+      landed = '{0, 0};
+      newest_old = -NEVER;
+      oldest_new = NEVER;
+      retrain(0, latency);
+      for (int offset = -16; offset <= 8; offset++) begin
+        int k;
+        int lost;
+        int update;
+        int taken;
+        bit [31:0] data;
+        bit [2:0] value;
+        bit [2:0] wanted;
+        k = (offset + 16) % NUM_LINKS;
+        retrain(k, latency);
+        lost = lose_frame(k, 1, 8);
+        update = model.status_edge(lost, latency);
+        wait_edge(update + offset - read_delay);
+        read_link_status(k, data);
+        value = data[2:0];
+        taken = status_taken_edge;
+        if (trace)
+          $display("trace %s: L %0d link %0d read from %0d to %0d, taken at %0d, update at %0d: %b", now(), latency,
+                   k, status_header_edge, status_response_edge, taken, update, value);
+        if (taken == update - 1)
+          landed[0] = 1;
+        if (taken == update + 1)
+          landed[1] = 1;
+        if (taken < update)
+          wanted = 3'b011;
+        else if (taken < model.status_edge(lost + 1, latency))
+          wanted = 3'b110;
+        else
+          wanted = 3'b111;
+        expect_equal($sformatf("LINK_STATUS%0d read from edge %0d, taken at %0d, update at %0d", k, status_header_edge,
+                               taken, update), value, wanted);
+        if (value == 3'b011 && taken - update > newest_old)
+          newest_old = taken - update;
+        if (value == 3'b110 && taken - update < oldest_new)
+          oldest_new = taken - update;
+        wait_edge(update + 8);
+      end
+      checks++;
+      if (!landed[0] || !landed[1])
+        fail($sformatf("L %0d: no read taken at U(s) - 1 (%b) or at U(s) + 1 (%b)", latency, landed[0], landed[1]));
+      $display("note %s: L %0d, reads gave the old value when taken up to %0d edges after U(s), the new from %0d",
+               now(), latency, newest_old, oldest_new);
+    end
   endtask
 
-  // release 1.1 tests: one name, or several separated by commas, each after a group reset
+  // release 1.1 and 1.4 tests: one name, or several separated by commas, each after a group reset
   string eco_names[$] = '{"id", "link_ctrl", "wrong_latency", "late_partner", "right_latency", "reset_count",
-                          "fixed_frame", "mixed_group", "training_to_data"};
+                          "fixed_frame", "mixed_group", "training_to_data", "dropped_lost", "dropped_clear",
+                          "dropped_never", "dropped_writes", "status_edge", "status_read"};
 
   function automatic void eco_list(output string names[$], output bit valid);
     int start;
@@ -4079,6 +4525,12 @@
           "fixed_frame": test_fixed_frame();
           "mixed_group": test_mixed_group();
           "training_to_data": test_training_to_data();
+          "dropped_lost": test_dropped_lost();
+          "dropped_clear": test_dropped_clear();
+          "dropped_never": test_dropped_never();
+          "dropped_writes": test_dropped_writes();
+          "status_edge": test_status_edge();
+          "status_read": test_status_read();
           default: fail($sformatf("test %s has no task", names[i]));
         endcase
       end
--- a/tb/tsq_model.sv
+++ b/tb/tsq_model.sv
@@ -34,7 +34,7 @@
   localparam bit [19:0] A_PROGRAM = 20'h04000;
   localparam bit [19:0] A_CAPTURE_DATA = 20'h10000;
 
-  localparam bit [31:0] ID_VALUE = 32'h5453_5102;
+  localparam bit [31:0] ID_VALUE = 32'h5453_5103;
 
   // unit register offsets
   localparam int U_CTRL = 0;
@@ -377,19 +377,34 @@
       return live ? local_value : 64'h0;
     endfunction
 
-    // The hold that loads at E(s) + 19 + L is compared with the training frame that the
-    // partner sends in step s, by the receiver's own count, with the link settings of the
-    // frame of step s.
-    function bit hold_aligned(bit [2:0] setting, int s, bit [63:0] hold);
+    // LINK_STATUS {dropped, seen, aligned} after the update U(s), from the value before it,
+    // the hold of step s and the LINK_CTRL setting {fixed, training, enable} in effect
+    // before U(s). The receiver expects the training frame of step s by its own count.
+    function bit [2:0] status_next(bit [2:0] setting, int s, bit [63:0] hold, bit [2:0] previous);
       bit enable;
       bit training;
       bit fixed;
+      bit match;
+      bit aligned;
+      bit seen;
+      bit dropped;
       {fixed, training, enable} = setting;
-      return enable && training && hold == training_frame(fixed, s);
-    endfunction
-
-    function bit [2:0] frame_setting(int k);
-      return {frame_link_fixed[k], frame_link_training[k], frame_link_enable[k]};
+      match = hold == training_frame(fixed, s);
+      aligned = enable && training && match;
+      seen = enable && (previous[1] || aligned);
+      dropped = enable && (previous[2] || previous[0] && training && !match);
+      return {dropped, seen, aligned};
+    endfunction
+
+    // the update edge U(s) for the group latency L
+    function int status_edge(int s, int latency);
+      int offset;
+      case (latency % 4)
+        1: offset = 22;
+        3: offset = 20;
+        default: offset = 21;
+      endcase
+      return 4 + 4 * s + offset + latency;
     endfunction
 
     function bit [255:0] vector(bit [63:0] local_value, bit live, bit [63:0] rx_frame [NUM_LINKS]);
