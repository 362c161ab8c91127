--- a/rtl/nbc_apb_regs.sv
+++ b/rtl/nbc_apb_regs.sv
@@ -32,6 +32,8 @@
 
   localparam logic [13:0] CTRL_WORD   = 14'h3000;
   localparam logic [13:0] STATUS_WORD = 14'h3001;
+  localparam logic [13:0] ID_WORD     = 14'h3002;
+  localparam logic [31:0] ID_VALUE    = 32'h4E42_1401;
 
   typedef enum logic [1:0] {
     CORE_IDLE,
@@ -44,6 +46,7 @@
   logic        ctrl_hit;
   logic        unused_address;
   logic        status_hit;
+  logic        id_hit;
   logic        open_transfer;
   logic        access_phase;
   logic        register_answer;
@@ -92,11 +95,12 @@
   assign window_hit    = (apb_paddr[15:13] <= 3'd4);
   assign ctrl_hit      = (apb_paddr[15:2] == CTRL_WORD);
   assign status_hit    = (apb_paddr[15:2] == STATUS_WORD);
+  assign id_hit        = (apb_paddr[15:2] == ID_WORD);
   assign open_transfer = apb_psel & ~(apb_penable & apb_pready);
 
   // Registers and unmapped addresses answer at once
   assign register_answer = open_transfer & ~window_hit;
-  assign register_error  = ~ctrl_hit & ~(status_hit & ~apb_pwrite);
+  assign register_error  = ~ctrl_hit & ~(status_hit & ~apb_pwrite) & ~(id_hit & ~apb_pwrite);
 
   always_comb begin
     register_rdata = '0;
@@ -105,6 +109,8 @@
     end else if (status_hit & ~apb_pwrite) begin
       register_rdata[0] = stopped_seen;
       register_rdata[1] = flag_seen;
+    end else if (id_hit & ~apb_pwrite) begin
+      register_rdata = ID_VALUE;
     end
   end
 
--- a/rtl/nbc_ctc_decoder.sv
+++ b/rtl/nbc_ctc_decoder.sv
@@ -258,7 +258,7 @@
   end
 
   assign margin = 21'(({s3_best_value[23], s3_best_value}
-                     - {s3_second_value[23], s3_second_value}) >> 4);
+                     - {s3_second_value[23], s3_second_value}) >> 3);
 
   always_ff @(posedge clk) begin
     s4_best   <= s3_best;
