Release 1.2, RTL: STATUS bit 4 SATURATION, a sticky flag that pcp_regs sets on the event that
SATURATED counts (event_saturated), cleared by a STATUS write with bit 4 set and by the core
reset; a set in the cycle of a clearing write wins, as for bits 3:0. The flag is a flop on clk
without a clock gate, beside bits 3:0. The ID revision becomes 3. Nothing at the ports changes.

diff -ruN a/rtl/pcp_regs.sv b/rtl/pcp_regs.sv
--- a/rtl/pcp_regs.sv
+++ b/rtl/pcp_regs.sv
@@ -48,7 +48,7 @@
     localparam logic [7:0] ADDRESS_COEF_DATA = 8'h09;
     localparam logic [7:0] ADDRESS_COUNTER0 = 8'h0A;
 
-    localparam logic [31:0] ID_VALUE = {8'd2, 8'd64, 8'd40, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {8'd3, 8'd64, 8'd40, 8'(LANES)};
 
     logic        write_access;
     logic        write_ctrl;
@@ -62,6 +62,8 @@
     logic [3:0]  status_errors;
     logic [3:0]  status_set;
     logic [3:0]  status_clear;
+    logic        status_saturation;
+    logic        saturation_clear;
     logic        coef_addr_clk;
     logic        coef_addr_enable;
     logic [5:0]  tap_field;
@@ -99,6 +101,17 @@
         end
     end
 
+    // saturation flag, set by the event that SATURATED counts
+    assign saturation_clear = write_status & reg_write_data[4];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            status_saturation <= 1'b0;
+        end else begin
+            status_saturation <= event_saturated | (status_saturation & ~saturation_clear);
+        end
+    end
+
     // gates, clamped to 1..64
     assign gates_field = reg_write_data[6:0];
 
@@ -267,7 +280,7 @@
         case (reg_address)
             ADDRESS_ID: register_data = ID_VALUE;
             ADDRESS_CTRL: register_data[0] = run;
-            ADDRESS_STATUS: register_data[11:0] = {free_halves, fft_busy, frame_open, 4'b0000, status_errors};
+            ADDRESS_STATUS: register_data[11:0] = {free_halves, fft_busy, frame_open, 3'b000, status_saturation, status_errors};
             ADDRESS_GATES: register_data[6:0] = gates;
             8'h04: register_data[11:0] = {shifts[3:0], 2'b00, taps[5:0]};
             8'h05: register_data[11:0] = {shifts[7:4], 2'b00, taps[11:6]};
