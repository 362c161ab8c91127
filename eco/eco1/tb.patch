--- a/tb/nbc_tb.sv
+++ b/tb/nbc_tb.sv
@@ -23,6 +23,9 @@
   localparam real         APB_DRIVE_NS    = 0.1;
   localparam logic [15:0] CTRL_ADDR       = 16'hC000;
   localparam logic [15:0] STATUS_ADDR     = 16'hC004;
+  localparam logic [15:0] ID_ADDR         = 16'hC008;
+  localparam logic [15:0] SPARE_ADDR      = 16'hC00C;
+  localparam logic [31:0] ID_VALUE        = 32'h4E42_1401;
   localparam logic [31:0] STOPPED         = 32'h1;
   localparam logic [31:0] CORE_RESET      = 32'h2;
   localparam logic [32:0] MARKER_BEAT     = {1'b1, 32'h2000_0000};
@@ -802,6 +805,12 @@
     if (data !== expected) fail($sformatf("CTRL reads 0x%08h, expected 0x%08h", data, expected));
   endtask
 
+  task automatic check_id(input logic [15:0] address);
+    logic [31:0] data;
+    reg_read(address, data);
+    if (data !== ID_VALUE) fail($sformatf("ID at 0x%04h reads 0x%08h, expected 0x%08h", address, data, ID_VALUE));
+  endtask
+
   task automatic set_enable(input bit enable);
     reg_write(CTRL_ADDR, {31'h0, enable});
   endtask
@@ -1071,6 +1080,8 @@
     send_case();
     read_case("t2");
     send_case();
+    read_case("quality");
+    send_case();
     finish_run();
   endtask
 
@@ -1321,6 +1332,7 @@
 
     // during the reset: registers normal, window refused, CORE_RESET seen
     check_ctrl(32'h1);
+    check_id(ID_ADDR);
     seen = 1'b0;
     for (int i = 0; i < 30 && !seen; i++) begin
       reg_read(STATUS_ADDR, data);
@@ -1669,6 +1681,7 @@
     if (!aborted && error !== 1'b1) fail("window write with the engine running ended without PSLVERR");
     apb_reset_release();
     check_ctrl(32'h0);
+    check_id(ID_ADDR);
     reg_read(STATUS_ADDR, data);
 
     // the chunk in progress completes, the next waits
@@ -1812,7 +1825,7 @@
   // -------------------------------------------------------------------------
 
   task automatic run_apb();
-    logic [15:0] unmapped [10] = '{16'hA000, 16'hA004, 16'hA01C, 16'hBFFC, 16'hC008,
+    logic [15:0] unmapped [10] = '{16'hA000, 16'hA004, 16'hA01C, 16'hBFFC, 16'hC010,
                                    16'hC00C, 16'hC01C, 16'hD000, 16'hE01C, 16'hFFFC};
     logic [31:0] data;
     logic [31:0] status;
@@ -1842,6 +1855,29 @@
     reg_read(STATUS_ADDR | 16'h3, status);
     if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after a STATUS write, expected 0x1", status));
 
+    // ID, read-only
+    check_id(ID_ADDR);
+    apb_write(ID_ADDR, 32'hFFFF_FFFF, 1'b1);
+    check_id(ID_ADDR);
+    apb_write(ID_ADDR | 16'h2, ~ID_VALUE, 1'b1);
+    check_id(ID_ADDR | 16'h3);
+    apb_write(ID_ADDR | 16'h1, 32'h0, 1'b1);
+    check_id(ID_ADDR | 16'h1);
+    check_ctrl(32'h0);
+    reg_read(STATUS_ADDR, status);
+    if (status !== STOPPED) fail($sformatf("STATUS reads 0x%08h after ID writes, expected 0x1", status));
+    reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
+    check_id(ID_ADDR);
+    reg_write(CTRL_ADDR, 32'h0);
+    wait_stopped(50);
+
+    // the next word stays unmapped
+    apb_read(SPARE_ADDR, 1'b1, data);
+    apb_write(SPARE_ADDR, ID_VALUE, 1'b1);
+    apb_read(SPARE_ADDR | 16'h3, 1'b1, data);
+    check_id(ID_ADDR);
+    check_ctrl(32'h0);
+
     // the image, and rows read back
     load_image();
     row_check(0, 0);
