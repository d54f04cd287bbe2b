--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -11,7 +11,7 @@
   localparam int RESPONSE_TIMEOUT = 400;
 
   localparam logic [3:0] OPCODE_READ = 4'd2;
-  localparam logic [31:0] BLOCK_ID = 32'h5453_5102;
+  localparam logic [31:0] BLOCK_ID = 32'h5453_5103;
   localparam logic [19:0] ADDRESS_ID = 20'h00000;
   localparam logic [19:0] ADDRESS_SEQ_STATE = 20'h00902;
 
