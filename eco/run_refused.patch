--- a/rtl/acq_regs.sv	2026-12-26 08:17:52.974496580 +0000
+++ b/rtl/acq_regs.sv	2026-12-26 08:17:53.129366673 +0000
@@ -81,6 +81,7 @@
   logic lost;
   logic capture_aborted_flag;
   logic code_refused;
+  logic run_refused;
   logic mbist_done_flag;
   logic mbist_fail_flag;
   logic [4:0] exponent;
@@ -175,7 +176,8 @@
 
   // CONTROL AND CODE WRITE
   // The code write strobe clears on the edge after the access, so it stays on
-  // the unit clock.
+  // the unit clock. RUN is refused without a valid code, and a memory test
+  // clears it, so that the engine never starts against the test background.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       run <= 1'b0;
@@ -183,8 +185,10 @@
     end else begin
       code_wr <= write && reg_addr == ADDR_CODE_HI && !running;
 
-      if (write && reg_addr == ADDR_CTRL) begin
-        run <= reg_wdata[0];
+      if (memories_invalid) begin
+        run <= 1'b0;
+      end else if (write && reg_addr == ADDR_CTRL) begin
+        run <= reg_wdata[0] && code_valid;
       end
     end
   end
@@ -198,6 +202,7 @@
       code_lo <= '0;
       code_wr_addr <= '0;
       code_wr_data <= '0;
+      run_refused <= 1'b0;
     end else begin
       if (shadow_write) begin
         for (int i = 0; i < 32; i++) begin
@@ -224,6 +229,13 @@
         code_wr_data <= {reg_wdata, code_lo};
         code_addr <= code_addr + 8'd1;
       end
+
+      // a refusal and its clear are accesses of their own
+      if (write && reg_addr == ADDR_CTRL && reg_wdata[0] && !code_valid) begin
+        run_refused <= 1'b1;
+      end else if (write && reg_addr == ADDR_STATUS && reg_wdata[11]) begin
+        run_refused <= 1'b0;
+      end
     end
   end
 
@@ -276,7 +288,7 @@
   // READ
   assign status = {snapshots,
                    2'b00, mbist_fail_flag, mbist_done_flag,
-                   1'b0, code_refused, capture_aborted_flag, lost,
+                   run_refused, code_refused, capture_aborted_flag, lost,
                    2'b00, code_valid, band_valid,
                    searching, transforming, capturing, running};
 
