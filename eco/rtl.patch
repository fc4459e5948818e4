Release 1.1, RTL: register 0x0E SATURATED counts the range samples whose shift saturated I, Q or
both. pcp_combine registers the limiter's own decision with its range sample (range_saturated),
dongying_pcp gives pcp_regs the event when that sample is handed to the corner-turn writer
(event_saturated), and pcp_regs counts it in a fifth counter of gen_counter, readable at 0x0E.
The ID revision becomes 2. Nothing at the ports changes.

diff -ruN a/rtl/dongying_pcp.sv b/rtl/dongying_pcp.sv
--- a/rtl/dongying_pcp.sv
+++ b/rtl/dongying_pcp.sv
@@ -73,6 +73,7 @@
     logic [1:0]  free_halves;
     logic        fft_busy;
     logic        event_spectrum;
+    logic        event_saturated;
 
     logic        coef_request;
     logic        coef_start;
@@ -130,6 +131,7 @@
         .free_halves      (free_halves),
         .fft_busy         (fft_busy),
         .event_spectrum   (event_spectrum),
+        .event_saturated  (event_saturated),
         .coef_request     (coef_request),
         .coef_write       (coef_write),
         .coef_type        (coef_type),
@@ -308,6 +310,7 @@
     logic        range_half;
     logic        range_frame_last;
     logic [6:0]  range_frame_gates;
+    logic        range_saturated;
 
     // every lane steps together, so lane 0 marks the sums of all
     pcp_combine #(
@@ -332,9 +335,13 @@
         .range_chirp       (range_chirp),
         .range_half        (range_half),
         .range_frame_last  (range_frame_last),
-        .range_frame_gates (range_frame_gates)
+        .range_frame_gates (range_frame_gates),
+        .range_saturated   (range_saturated)
     );
 
+    // a saturated range sample counts when it is handed to the corner-turn writer
+    assign event_saturated = range_valid & range_saturated;
+
     // corner turn
     logic        ct_write_valid;
     logic        ct_write_half;
diff -ruN a/rtl/pcp_combine.sv b/rtl/pcp_combine.sv
--- a/rtl/pcp_combine.sv
+++ b/rtl/pcp_combine.sv
@@ -22,7 +22,8 @@
     output logic [5:0]           range_chirp,
     output logic                 range_half,
     output logic                 range_frame_last,
-    output logic [6:0]           range_frame_gates
+    output logic [6:0]           range_frame_gates,
+    output logic                 range_saturated
 );
 
     // lane sum with the rounding constant
@@ -76,6 +77,8 @@
     logic signed [27:0] shifted_q;
     logic [15:0]        limited_i;
     logic [15:0]        limited_q;
+    logic               saturated_i;
+    logic               saturated_q;
 
     assign shifted_i = sum_i >>> sum_shift;
     assign shifted_q = sum_q >>> sum_shift;
@@ -83,17 +86,23 @@
     always_comb begin
         if (shifted_i > 28'sd32767) begin
             limited_i = 16'h7fff;
+            saturated_i = 1'b1;
         end else if (shifted_i < -28'sd32768) begin
             limited_i = 16'h8000;
+            saturated_i = 1'b1;
         end else begin
             limited_i = shifted_i[15:0];
+            saturated_i = 1'b0;
         end
         if (shifted_q > 28'sd32767) begin
             limited_q = 16'h7fff;
+            saturated_q = 1'b1;
         end else if (shifted_q < -28'sd32768) begin
             limited_q = 16'h8000;
+            saturated_q = 1'b1;
         end else begin
             limited_q = shifted_q[15:0];
+            saturated_q = 1'b0;
         end
     end
 
@@ -109,6 +118,7 @@
     always_ff @(posedge range_clk) begin
         range_i <= limited_i;
         range_q <= limited_q;
+        range_saturated <= saturated_i | saturated_q;
         {range_gate, range_chirp, range_half, range_frame_last, range_frame_gates} <= sum_tag;
     end
 
diff -ruN a/rtl/pcp_regs.sv b/rtl/pcp_regs.sv
--- a/rtl/pcp_regs.sv
+++ b/rtl/pcp_regs.sv
@@ -28,6 +28,7 @@
     input  logic [1:0]  free_halves,
     input  logic        fft_busy,
     input  logic        event_spectrum,
+    input  logic        event_saturated,
 
     output logic        coef_request,
     output logic        coef_write,
@@ -47,7 +48,7 @@
     localparam logic [7:0] ADDRESS_COEF_DATA = 8'h09;
     localparam logic [7:0] ADDRESS_COUNTER0 = 8'h0A;
 
-    localparam logic [31:0] ID_VALUE = {8'd1, 8'd64, 8'd40, 8'(LANES)};
+    localparam logic [31:0] ID_VALUE = {8'd2, 8'd64, 8'd40, 8'(LANES)};
 
     logic        write_access;
     logic        write_ctrl;
@@ -66,8 +67,8 @@
     logic [5:0]  tap_field;
     logic [5:0]  tap_clamped;
     logic        coef_data_clk;
-    logic [3:0]  count_event;
-    logic [31:0] counter_value [4];
+    logic [4:0]  count_event;
+    logic [31:0] counter_value [5];
     logic [31:0] register_data;
 
     assign write_access = reg_valid & reg_write;
@@ -229,9 +230,9 @@
     end
 
     // counters: an event in the cycle of the clearing write is counted
-    assign count_event = {event_dropped, event_spectrum, event_frame, event_chirp};
+    assign count_event = {event_saturated, event_dropped, event_spectrum, event_frame, event_chirp};
 
-    for (genvar c = 0; c < 4; c++) begin : gen_counter
+    for (genvar c = 0; c < 5; c++) begin : gen_counter
         logic        clear;
         logic        counter_enable;
         logic        counter_clk;
@@ -277,6 +278,7 @@
             8'h0B: register_data = counter_value[1];
             8'h0C: register_data = counter_value[2];
             8'h0D: register_data = counter_value[3];
+            8'h0E: register_data = counter_value[4];
             default: register_data = '0;
         endcase
     end
