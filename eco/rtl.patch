diff -ruN a/rtl/napier_tsq.sv b/rtl/napier_tsq.sv
--- a/rtl/napier_tsq.sv	2026-12-24 23:08:01.887216450 +0000
+++ b/rtl/napier_tsq.sv	2026-12-24 23:08:01.905777831 +0000
@@ -54,6 +54,9 @@
   logic       half_gate_hold;
   logic       qtr_gate_hold;
   logic [1:0] fast_phase;
+  logic [7:0] step_number;
+  logic [7:0] expected_step;
+  logic [4:0] group_latency;
   logic       half_step_phase;
   logic [2:0] gates_state;
   logic       gates_write;
@@ -69,6 +72,7 @@
     .gates_wdata         (gates_wdata),
     .half_gate_hold      (half_gate_hold),
     .qtr_gate_hold       (qtr_gate_hold),
+    .group_latency       (group_latency),
     .clk_fast_clock      (clk_fast_clock),
     .clk_probe_clock     (clk_probe_clock),
     .clk_half_ctrl_clock (clk_half_ctrl_clock),
@@ -80,6 +84,8 @@
     .half_hold           (half_hold),
     .qtr_hold            (qtr_hold),
     .fast_phase          (fast_phase),
+    .step_number         (step_number),
+    .expected_step       (expected_step),
     .half_step_phase     (half_step_phase),
     .gates_state         (gates_state),
     .local_live          (local_live)
@@ -198,9 +204,9 @@
 
   // links
   logic [1:0]                   group_position;
-  logic [4:0]                   group_latency;
   logic [LINKS-1:0]             link_enable;
   logic [LINKS-1:0]             link_training;
+  logic [LINKS-1:0]             link_fixed_frame;
   logic [LINKS-1:0][1:0]        link_position;
   logic [LINKS-1:0][1:0]        link_status;
   logic [LINKS-1:0][15:0]       link_rx;
@@ -222,6 +228,8 @@
       .local_live    (local_live),
       .link_enable   (link_enable[k]),
       .link_training (link_training[k]),
+      .fixed_frame   (link_fixed_frame[k]),
+      .step_number   (step_number),
       .link_tx       (link_tx[k])
     );
 
@@ -234,6 +242,8 @@
       .group_latency (group_latency[1:0]),
       .link_enable   (link_enable[k]),
       .link_training (link_training[k]),
+      .fixed_frame   (link_fixed_frame[k]),
+      .expected_step (expected_step),
       .rx_frame      (rx_frame[k]),
       .link_status   (link_status[k])
     );
@@ -418,6 +428,7 @@
     .group_latency      (group_latency),
     .link_enable        (link_enable),
     .link_training      (link_training),
+    .link_fixed_frame   (link_fixed_frame),
     .link_position      (link_position),
     .link_status        (link_status)
   );
diff -ruN a/rtl/tsq_clock_control.sv b/rtl/tsq_clock_control.sv
--- a/rtl/tsq_clock_control.sv	2026-12-24 23:08:01.887569105 +0000
+++ b/rtl/tsq_clock_control.sv	2026-12-24 23:08:02.225225700 +0000
@@ -8,6 +8,7 @@
   input  logic [2:0] gates_wdata,
   input  logic       half_gate_hold,
   input  logic       qtr_gate_hold,
+  input  logic [4:0] group_latency,
 
   output logic       clk_fast_clock,
   output logic       clk_probe_clock,
@@ -21,6 +22,8 @@
   output logic       half_hold,
   output logic       qtr_hold,
   output logic [1:0] fast_phase,
+  output logic [7:0] step_number,
+  output logic [7:0] expected_step,
   output logic       half_step_phase,
   output logic [2:0] gates_state,
   output logic       local_live
@@ -196,6 +199,41 @@
 
   assign fast_phase = phase_q;
 
+  // step count
+  // It holds the step of the frame that the transmitters load at the end of the next phase
+  // 0 cycle. The first load after the reset, at edge 13, takes the frame of the step before
+  // step 0, so the count leaves the reset at 0xFF.
+  logic [7:0] step_count_q;
+
+  always_ff @(posedge clk_fast_clock) begin
+    if (fast_reset_q) begin
+      step_count_q <= 8'hFF;
+    end else begin
+      step_count_q <= step_count_q + 8'(phase_q == 2'd0);
+    end
+  end
+
+  assign step_number = step_count_q;
+
+  // expected step
+  // The status of the frame of step s is taken in the phase 0 (L mod 4 = 0) or phase 2 cycle
+  // that follows a cycle in which the count reads s + 2 + L/4 rounded up. Both registers
+  // load in every cycle, since the ECO that adds them cannot add clock gates to the tree.
+  logic [7:0] expected_step_q;
+  logic [3:0] latency_steps;
+
+  assign latency_steps = 4'(group_latency[4:2]) + 4'(group_latency[1:0] != 2'd0);
+
+  always_ff @(posedge clk_fast_clock) begin
+    if (fast_reset_q) begin
+      expected_step_q <= '0;
+    end else begin
+      expected_step_q <= step_count_q - 8'd2 - 8'(latency_steps);
+    end
+  end
+
+  assign expected_step = expected_step_q;
+
   // high in the clk_half cycle that ends at a clk_qtr rising edge, copied from a flag
   // that changes at odd edges
   logic half_phase_q;
diff -ruN a/rtl/tsq_config_regs.sv b/rtl/tsq_config_regs.sv
--- a/rtl/tsq_config_regs.sv	2026-12-24 23:08:01.891821987 +0000
+++ b/rtl/tsq_config_regs.sv	2026-12-24 23:08:01.906534410 +0000
@@ -21,6 +21,7 @@
   output logic [4:0]                  group_latency,
   output logic [LINKS-1:0]            link_enable,
   output logic [LINKS-1:0]            link_training,
+  output logic [LINKS-1:0]            link_fixed_frame,
   output logic [LINKS-1:0][1:0]       link_position,
   input  logic [LINKS-1:0][1:0]       link_status
 );
@@ -34,6 +35,7 @@
       group_latency <= '0;
       link_enable <= '0;
       link_training <= '0;
+      link_fixed_frame <= '0;
       link_position <= '0;
     end else begin
       gates_write <= cfg_write & (cfg_addr == ADDRESS_GATES[4:0]);
@@ -50,6 +52,7 @@
         if (cfg_write & (cfg_addr == ADDRESS_LINK_CTRL[4:0] + 5'(k))) begin
           link_enable[k] <= cfg_wdata[0];
           link_training[k] <= cfg_wdata[1];
+          link_fixed_frame[k] <= cfg_wdata[2];
           link_position[k] <= cfg_wdata[5:4];
         end
       end
@@ -75,6 +78,7 @@
           if (cfg_addr == ADDRESS_LINK_CTRL[4:0] + 5'(k)) begin
             cfg_rdata[0] = link_enable[k];
             cfg_rdata[1] = link_training[k];
+            cfg_rdata[2] = link_fixed_frame[k];
             cfg_rdata[5:4] = link_position[k];
           end
           if (cfg_addr == ADDRESS_LINK_STATUS[4:0] + 5'(k)) begin
diff -ruN a/rtl/tsq_link_rx.sv b/rtl/tsq_link_rx.sv
--- a/rtl/tsq_link_rx.sv	2026-12-24 23:08:01.892155963 +0000
+++ b/rtl/tsq_link_rx.sv	2026-12-24 23:08:01.906776934 +0000
@@ -8,12 +8,15 @@
   input  logic [1:0]  group_latency,
   input  logic        link_enable,
   input  logic        link_training,
+  input  logic        fixed_frame,
+  input  logic [7:0]  expected_step,
 
   output logic [63:0] rx_frame,
   output logic [1:0]  link_status
 );
 
-  localparam logic [63:0] TRAINING_FRAME = 64'h3C87_E12D_5A1E_B4C3;
+  localparam logic [63:0] FIXED_FRAME = 64'h3C87_E12D_5A1E_B4C3;
+  localparam logic [55:0] NUMBERED_FRAME = 56'h3C78_E12D_5A1E_B4;
 
   // input register and deserializer
   logic [15:0] rx_q;
@@ -62,9 +65,11 @@
   logic aligned_q;
   logic seen_q;
   logic training_match;
+  logic [63:0] expected_frame;
 
   assign status_phase = fast_phase == (group_latency == 2'd0 ? 2'd0 : 2'd2);
-  assign training_match = link_enable & link_training & (frame_q == TRAINING_FRAME);
+  assign expected_frame = fixed_frame ? FIXED_FRAME : {NUMBERED_FRAME, expected_step};
+  assign training_match = link_enable & link_training & (frame_q == expected_frame);
 
   always_ff @(posedge clk) begin
     if (status_phase) begin
diff -ruN a/rtl/tsq_link_tx.sv b/rtl/tsq_link_tx.sv
--- a/rtl/tsq_link_tx.sv	2026-12-24 23:08:01.892223871 +0000
+++ b/rtl/tsq_link_tx.sv	2026-12-24 23:08:01.906938858 +0000
@@ -8,11 +8,14 @@
   input  logic        local_live,
   input  logic        link_enable,
   input  logic        link_training,
+  input  logic        fixed_frame,
+  input  logic [7:0]  step_number,
 
   output logic [15:0] link_tx
 );
 
-  localparam logic [63:0] TRAINING_FRAME = 64'h3C87_E12D_5A1E_B4C3;
+  localparam logic [63:0] FIXED_FRAME = 64'h3C87_E12D_5A1E_B4C3;
+  localparam logic [55:0] NUMBERED_FRAME = 56'h3C78_E12D_5A1E_B4;
 
   // frame register, loaded once per step in phase 0
   logic        frame_clock;
@@ -31,8 +34,10 @@
   always_comb begin
     if (!link_enable) begin
       frame_next = '0;
+    end else if (link_training && fixed_frame) begin
+      frame_next = FIXED_FRAME;
     end else if (link_training) begin
-      frame_next = TRAINING_FRAME;
+      frame_next = {NUMBERED_FRAME, step_number};
     end else begin
       frame_next = local_bits;
     end
diff -ruN a/rtl/tsq_pkg.sv b/rtl/tsq_pkg.sv
--- a/rtl/tsq_pkg.sv	2026-12-24 23:08:01.892639120 +0000
+++ b/rtl/tsq_pkg.sv	2026-12-24 23:08:01.907116812 +0000
@@ -1,7 +1,7 @@
 package tsq_pkg;
 
   // identity
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5101;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5102;
 
   // request opcodes
   localparam logic [3:0] OPCODE_WRITE = 4'd1;
