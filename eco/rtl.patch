--- a/rtl/napier_tsq.sv
+++ b/rtl/napier_tsq.sv
@@ -208,7 +208,7 @@
   logic [LINKS-1:0]             link_training;
   logic [LINKS-1:0]             link_fixed_frame;
   logic [LINKS-1:0][1:0]        link_position;
-  logic [LINKS-1:0][1:0]        link_status;
+  logic [LINKS-1:0][2:0]        link_status;
   logic [LINKS-1:0][15:0]       link_rx;
   logic [LINKS-1:0][15:0]       link_tx;
   logic [LINKS-1:0][LOCAL_WIDTH-1:0] rx_frame;
--- a/rtl/tsq_config_regs.sv
+++ b/rtl/tsq_config_regs.sv
@@ -24,7 +24,7 @@
   output logic [LINKS-1:0]            link_training,
   output logic [LINKS-1:0]            link_fixed_frame,
   output logic [LINKS-1:0][1:0]       link_position,
-  input  logic [LINKS-1:0][1:0]       link_status
+  input  logic [LINKS-1:0][2:0]       link_status
 );
 
   // writes
@@ -93,7 +93,7 @@
             cfg_rdata[5:4] = link_position[k];
           end
           if (cfg_addr == ADDRESS_LINK_STATUS[4:0] + 5'(k)) begin
-            cfg_rdata[1:0] = link_status[k];
+            cfg_rdata[2:0] = link_status[k];
           end
         end
       end
--- a/rtl/tsq_link_rx.sv
+++ b/rtl/tsq_link_rx.sv
@@ -12,7 +12,7 @@
   input  logic [7:0]  expected_step,
 
   output logic [63:0] rx_frame,
-  output logic [1:0]  link_status
+  output logic [2:0]  link_status
 );
 
   localparam logic [63:0] FIXED_FRAME = 64'h3C87_E12D_5A1E_B4C3;
@@ -89,25 +89,30 @@
   logic status_phase;
   logic aligned_q;
   logic seen_q;
+  logic dropped_q;
   logic training_match;
+  logic training_miss;
   logic [63:0] expected_frame;
 
   assign status_phase = fast_phase == (group_latency == 2'd0 ? 2'd0 : 2'd2);
   assign expected_frame = fixed_frame ? FIXED_FRAME : {NUMBERED_FRAME, expected_step};
   assign training_match = link_enable & link_training & (frame_q == expected_frame);
+  assign training_miss = link_enable & link_training & (frame_q != expected_frame);
 
   always_ff @(posedge clk) begin
     if (status_phase) begin
       if (reset) begin
         aligned_q <= 1'b0;
         seen_q <= 1'b0;
+        dropped_q <= 1'b0;
       end else begin
         aligned_q <= training_match;
         seen_q <= link_enable & (seen_q | training_match);
+        dropped_q <= link_enable & (dropped_q | (aligned_q & training_miss));
       end
     end
   end
 
-  assign link_status = {seen_q, aligned_q};
+  assign link_status = {dropped_q, seen_q, aligned_q};
 
 endmodule
--- a/rtl/tsq_pkg.sv
+++ b/rtl/tsq_pkg.sv
@@ -1,7 +1,7 @@
 package tsq_pkg;
 
   // identity
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5102;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5103;
 
   // request opcodes
   localparam logic [3:0] OPCODE_WRITE = 4'd1;
