Release 1.2, bench: the model keeps the saturation flag with the count of saturated range samples
and reads it in STATUS bit 4 and ID revision 3; every STATUS read compares all bits, and a read
while the model cannot tell the flag (range samples from coefficients not loaded since a core
reset) fails as a bench rule, so the bench clears the flag first there. test=saturation adds the
flag set by I alone, by Q alone and by both, and left clear by range samples at the limits; a
clearing write of STATUS in the cycle of a saturation event and one cycle after it, found by an
aligned read of SATURATED; writes of bits 3:0 alone and of bit 4 alone; a core reset among
saturated range samples and a register-port reset with an access in flight in traffic, each
followed at once by a STATUS read. test=port_resets reads STATUS at its end.
The copy of run_bench.sh runs the release 1.2 bench of eco/1_2/design.json.

diff -ruN a/tb/dongying_pcp_tb.sv b/tb/dongying_pcp_tb.sv
--- a/tb/dongying_pcp_tb.sv
+++ b/tb/dongying_pcp_tb.sv
@@ -668,11 +668,28 @@
       bit known;
       read_register(address, value);
       model.read_register(address, expected, known);
+      if (address == ADDRESS_STATUS && !known) begin
+        fail("bench rule: STATUS read while the model cannot tell the saturation flag");
+      end
       if (known && value !== expected) begin
         fail($sformatf("register %h reads %h, expected %h", address, value, expected));
       end
     endtask
 
+    // STATUS against the model, every bit, with the case in the message
+    task automatic check_status(input string what);
+      logic [31:0] value;
+      logic [31:0] expected;
+      bit known;
+      read_register(ADDRESS_STATUS, value);
+      model.read_register(ADDRESS_STATUS, expected, known);
+      if (!known) begin
+        fail($sformatf("bench rule: STATUS read %s while the model cannot tell the saturation flag", what));
+      end else if (value !== expected) begin
+        fail($sformatf("STATUS %s reads %h, expected %h", what, value, expected));
+      end
+    endtask
+
     task automatic set_type(input int sample_type, input int taps, input int shift);
       logic [31:0] word;
       word = random32();
@@ -852,7 +869,7 @@
 
     // status bits and counters back to zero, as checked reads show
     task automatic clear_status_and_counters();
-      write_register(ADDRESS_STATUS, 32'h0000_000f);
+      write_register(ADDRESS_STATUS, 32'h0000_001f);
       write_register(ADDRESS_CHIRPS, random32());
       write_register(ADDRESS_FRAMES, random32());
       write_register(ADDRESS_SPECTRA, random32());
@@ -900,7 +917,7 @@
       logic [31:0] value;
       read_register(ADDRESS_ID, value);
       lanes = int'(value[7:0]);
-      if (value[31:8] !== {8'd2, 8'd64, 8'd40}) begin
+      if (value[31:8] !== {8'd3, 8'd64, 8'd40}) begin
         fail($sformatf("ID reads %h", value));
       end
       if (lanes < 3 || lanes > 6) begin
@@ -1303,12 +1320,12 @@
       push_word(sample_word(1, 1, 0, 1'b0, 1'b0, 1'b0));
       push_word(sample_word(1, 1, 0, 1'b0, 1'b0, 1'b0));
       check_quiet(5000);
-      if (model.quiet_status() != 32'h0000_040f) begin
+      if ((model.quiet_status() & 32'hffff_ffef) != 32'h0000_040f) begin
         fail($sformatf("bench: status after the error sequence is %h in the model", model.quiet_status()));
       end
       write_register(ADDRESS_STATUS, 32'hffff_fff0);
       check_register(ADDRESS_STATUS);
-      for (int b = 0; b < 4; b++) begin
+      for (int b = 0; b < 5; b++) begin
         write_register(ADDRESS_STATUS, 32'h1 << b);
         check_register(ADDRESS_STATUS);
       end
@@ -1446,7 +1463,7 @@
       check_quiet(20000);
       push_frame(gates, 4'hf);
       check_quiet(20000);
-      if (model.quiet_status() != 32'(expected_bits) + 32'h800) begin
+      if ((model.quiet_status() & 32'hffff_ffef) != 32'(expected_bits) + 32'h800) begin
         fail($sformatf("bench: malformed case %0d gives status %h in the model, intended %h", kind,
                        model.quiet_status(), expected_bits + 'h800));
       end
@@ -1744,6 +1761,9 @@
         end
       end
       wait_cycles(20);
+      if (!model.saturation_known) begin
+        write_register(ADDRESS_STATUS, 32'h0000_0010);
+      end
       check_counters();
       if (!model.saturated_known) begin
         write_register(ADDRESS_SATURATED, random32());
@@ -2059,6 +2079,7 @@
       end
       check_register(ADDRESS_COEF_ADDR);
       check_register(ADDRESS_ID);
+      check_register(ADDRESS_STATUS);
     endtask
 
     // Range samples at the limits of the saturation, at every SHIFT that reaches
@@ -2241,26 +2262,33 @@
       clear_status_and_counters();
     endtask
 
-    // a frame of range samples that all saturate: one type, one tap, SHIFT 0
-    function automatic void push_saturated_frame(int gates);
+    // A frame for type 0 with one tap of 511 at SHIFT 0, in which every range
+    // sample saturates, or only the one at index (none for an index past the
+    // frame). Samples of -64 to 63 stay within the limits.
+    function automatic void push_saturated_frame(int gates, int index);
       for (int c = 0; c < CHIRPS; c++) begin
         for (int g = 0; g < gates; g++) begin
           int value_i;
           int value_q;
           value_i = random_chance(50) ? 2047 : -2048;
           value_q = random_chance(50) ? 2047 : -2048;
+          if (index >= 0 && c * gates + g != index) begin
+            value_i = random_range(-64, 63);
+            value_q = random_range(-64, 63);
+          end
           push_word(sample_word(value_i, value_q, 0, g == 0, g == gates - 1, c == 0 && g == 0));
         end
       end
     endfunction
 
-    // An access to SATURATED in the middle of a saturated frame, whose range
-    // samples come one in every cycle. The frame starts a fixed number of cycles
-    // (advance) before the clk edge that follows the cfg_clk edge after which the
-    // request rises, and that cfg_clk edge lies 2.0 to 2.6 ns after a clk edge, so
-    // that every later edge of the access meets the clk edges in the same order.
-    // Two such accesses reach the core in the same cycle of their frames.
-    task automatic access_in_saturated_frame(input bit clear, input int gates, input int advance,
+    // An access in the middle of a saturated frame, whose range samples come one
+    // in every cycle. The frame starts a fixed number of cycles (advance) before
+    // the clk edge that follows the cfg_clk edge after which the request rises,
+    // and that cfg_clk edge lies 2.0 to 2.6 ns after a clk edge, so that every
+    // later edge of the access meets the clk edges in the same order. Two such
+    // accesses reach the core in the same cycle of their frames.
+    task automatic access_in_saturated_frame(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                             input int gates, input int advance, input int index,
                                              output logic [31:0] value);
       real request_edge;
       real phase;
@@ -2282,11 +2310,11 @@
       while (cycle < start - 1) begin
         next_cycle();
       end
-      push_saturated_frame(gates);
+      push_saturated_frame(gates, index);
       #(request_edge - 10.0 - $realtime);
-      register_access(clear, ADDRESS_SATURATED, random32(), value, status);
+      register_access(write, address, data, value, status);
       if (status != ACCESS_DONE) begin
-        fail("aligned access to SATURATED not acknowledged");
+        fail($sformatf("aligned access to register %h not acknowledged", address));
       end
     endtask
 
@@ -2301,10 +2329,10 @@
       int total;
       total = CHIRPS * gates;
       write_register(ADDRESS_SATURATED, random32());
-      access_in_saturated_frame(1'b0, gates, advance, read_value);
+      access_in_saturated_frame(1'b0, ADDRESS_SATURATED, '0, gates, advance, -1, read_value);
       check_quiet(20000);
       write_register(ADDRESS_SATURATED, random32());
-      access_in_saturated_frame(1'b1, gates, advance, unused);
+      access_in_saturated_frame(1'b1, ADDRESS_SATURATED, random32(), gates, advance, -1, unused);
       wait_quiet(20000);
       read_register(ADDRESS_SATURATED, after_clear);
       $display("note: SATURATED read %0d in a frame of %0d, and %0d after a clear in the same cycle", read_value,
@@ -2320,6 +2348,138 @@
       check_register(ADDRESS_SATURATED);
     endtask
 
+    // The flag against a clearing write of STATUS in the cycle found by an
+    // aligned read of SATURATED, in frames with one saturated range sample: the
+    // write clears the flag when the event comes one cycle before it, and the
+    // flag stays set when the event comes in the cycle of the write.
+    task automatic flag_meets_clear(input int gates, input int advance);
+      logic [31:0] event_index;
+      logic [31:0] unused;
+      write_register(ADDRESS_SATURATED, random32());
+      access_in_saturated_frame(1'b0, ADDRESS_SATURATED, '0, gates, advance, -1, event_index);
+      check_quiet(20000);
+      if (event_index == 0 || event_index >= CHIRPS * gates) begin
+        fail($sformatf("bench: the read in the frame returned %0d of %0d", event_index, CHIRPS * gates));
+      end
+      for (int offset = -1; offset <= 0; offset++) begin
+        access_in_saturated_frame(1'b1, ADDRESS_STATUS, random32() | 32'h0000_001f, gates, advance,
+                                  int'(event_index) + offset, unused);
+        wait_quiet(20000);
+        $display("note: a clearing write of STATUS in the cycle of event %0d, the one saturated range sample %0d",
+                 event_index, int'(event_index) + offset);
+        model.saturation = (offset == 0);
+        check_status((offset == 0) ? "after a clearing write in the cycle of the saturation event"
+                                   : "after a clearing write one cycle after the saturation event");
+        check_counters();
+      end
+    endtask
+
+    // The flag at each reset alone in traffic, read in the first access after
+    // the reset. The core reset comes among saturated range samples and clears
+    // the flag; the register-port reset, with an access in flight, comes while
+    // range samples that do not saturate stream and leaves the flag set.
+    task automatic flag_at_resets(input int gates);
+      longint start;
+      start = next_sample_index();
+      push_saturated_frame(gates, -1);
+      wait_handshakes(start + longint'(CHIRPS * gates / 2), 20000, "saturated frame before the core reset");
+      if (!model.saturation) begin
+        fail("bench: no saturated range sample before the core reset");
+      end
+      away_from_edges();
+      pulse_reset(RESET_CORE, RESET_MINIMUM_NS, FIRST_NONE);
+      check_status("in the first access after a core reset");
+      check_register(ADDRESS_SATURATED);
+
+      write_register(ADDRESS_CTRL, 32'h1);
+      write_register(ADDRESS_GATES, 32'(gates));
+      set_type(0, 1, 0);
+      write_register(ADDRESS_COEF_ADDR, 32'h0);
+      write_register(ADDRESS_COEF_DATA, coefficient_word(511, 0));
+      push_saturated_frame(gates, CHIRPS * gates - 1);
+      check_quiet(20000);
+
+      start = next_sample_index();
+      push_saturated_frame(gates, CHIRPS * gates);
+      wait_handshakes(start + longint'(CHIRPS * gates / 4), 20000, "frame before the register-port reset");
+      fork
+        begin
+          logic [31:0] value;
+          int status;
+          register_access(1'b0, ADDRESS_STATUS, '0, value, status);
+        end
+      join_none
+      wait_cycles(random_range(1, 8));
+      away_from_edges();
+      pulse_reset(RESET_CFG, RESET_MINIMUM_NS, FIRST_NONE);
+      check_status("in the first access after a register-port reset, in traffic");
+      check_quiet(20000);
+    endtask
+
+    // The flag set by one range sample whose I alone, Q alone or both lie beyond
+    // a limit, in a frame whose other range samples lie at the limits; a frame
+    // with none beyond leaves it clear. Type 1 has two taps at SHIFT 4.
+    task automatic flag_by_parts();
+      int case_i[4];
+      int case_q[4];
+      int at_limit[2];
+      at_limit = '{32767, -32768};
+      case_i = '{-32768, 32768, 32767, -32769};
+      case_q = '{32767, -32768, -32769, 32768};
+      write_register(ADDRESS_GATES, 32'd2);
+      set_type(1, 2, 4);
+      write_register(ADDRESS_COEF_ADDR, {22'd0, 2'd1, 8'd0});
+      write_register(ADDRESS_COEF_DATA, coefficient_word(1, 0));
+      write_register(ADDRESS_COEF_DATA, coefficient_word(-512, -512));
+      for (int k = 0; k < 4; k++) begin
+        int chosen;
+        bit beyond;
+        write_register(ADDRESS_STATUS, random32() | 32'h0000_0010);
+        check_status("after a clearing write");
+        chosen = random_range(0, CHIRPS - 1);
+        beyond = beyond_limit(case_i[k]) || beyond_limit(case_q[k]);
+        for (int c = 0; c < CHIRPS; c++) begin
+          int value_i;
+          int value_q;
+          value_i = at_limit[random_range(0, 1)];
+          value_q = at_limit[random_range(0, 1)];
+          if (c == chosen) begin
+            value_i = case_i[k];
+            value_q = case_q[k];
+          end
+          push_limit_chirp(2, 1, 2, c == 0, limit_sum(value_i, 4), limit_sum(value_q, 4));
+        end
+        check_quiet(20000);
+        $display("note: I %0d and Q %0d in chirp %0d: SATURATION %0d", case_i[k], case_q[k], chosen, model.saturation);
+        if (model.saturation != beyond) begin
+          fail($sformatf("bench: I %0d and Q %0d set the flag to %0d in the model", case_i[k], case_q[k], model.saturation));
+        end
+      end
+    endtask
+
+    // a write of bits 3:0 leaves the flag, and a write of bit 4 leaves bits 3:0
+    task automatic flag_apart_from_checks();
+      logic [31:0] expected;
+      for (int k = 0; k < 2; k++) begin
+        push_word(sample_word(1, 1, 1, 1'b0, 1'b0, 1'b0));
+        push_word(sample_word(1, 1, 1, 1'b1, 1'b0, 1'b1));
+        push_word(sample_word(1, 1, 1, 1'b0, 1'b1, 1'b1));
+        check_quiet(2000);
+        expected = model.quiet_status();
+        if (expected[4:0] != 5'h19) begin
+          fail($sformatf("bench: STATUS %h in the model before the partial clear", expected));
+        end
+        if (k == 0) begin
+          write_register(ADDRESS_STATUS, 32'hffff_ffef);
+          check_status("after a write that clears bits 3:0 alone");
+        end else begin
+          write_register(ADDRESS_STATUS, 32'h0000_0010);
+          check_status("after a write that clears bit 4 alone");
+        end
+      end
+      write_register(ADDRESS_STATUS, 32'h0000_001f);
+    endtask
+
     task automatic test_saturation();
       int taps[TYPES];
       watchdog_cycles = 150000;
@@ -2344,6 +2504,13 @@
       write_register(ADDRESS_COEF_DATA, coefficient_word(511, 0));
       clear_meets_event(8, 150);
       clear_meets_event(8, 400);
+
+      write_register(ADDRESS_GATES, 32'd4);
+      flag_meets_clear(4, 100);
+      flag_at_resets(4);
+      flag_by_parts();
+      flag_apart_from_checks();
+      check_quiet(2000);
     endtask
 
     task automatic test_port_resets();
diff -ruN a/tb/pcp_model.sv b/tb/pcp_model.sv
--- a/tb/pcp_model.sv
+++ b/tb/pcp_model.sv
@@ -159,6 +159,7 @@
     bit frame_length;
     bit type_change;
     bit out_of_frame;
+    bit saturation;
     int unsigned chirp_count;
     int unsigned frame_count;
     int unsigned spectrum_count;
@@ -169,6 +170,10 @@
     // core reset, until the count is cleared
     bit saturated_known;
 
+    // 0 while the saturation flag is clear and a range sample that used a
+    // coefficient not loaded since the core reset may have set it
+    bit saturation_known;
+
     // input side
     bit frame_open;
     bit input_half;
@@ -231,6 +236,8 @@
       frame_length = 1'b0;
       type_change = 1'b0;
       out_of_frame = 1'b0;
+      saturation = 1'b0;
+      saturation_known = 1'b1;
       chirp_count = 0;
       frame_count = 0;
       spectrum_count = 0;
@@ -274,6 +281,10 @@
           if (data[1]) frame_length = 1'b0;
           if (data[2]) type_change = 1'b0;
           if (data[3]) out_of_frame = 1'b0;
+          if (data[4]) begin
+            saturation = 1'b0;
+            saturation_known = 1'b1;
+          end
         end
         ADDRESS_GATES: begin
           gates_setting = clamp(int'(data[6:0]), 1, MAX_GATES);
@@ -321,6 +332,7 @@
       value[1] = frame_length;
       value[2] = type_change;
       value[3] = out_of_frame;
+      value[4] = saturation;
       value[8] = frame_open;
       value[9] = 1'b0;
       value[11:10] = input_half ? 2'd1 : 2'd2;
@@ -333,13 +345,14 @@
       known = 1'b1;
       case (address)
         ADDRESS_ID: begin
-          value = {8'd2, 8'd64, 8'd40, 8'(lanes)};
+          value = {8'd3, 8'd64, 8'd40, 8'(lanes)};
         end
         ADDRESS_CTRL: begin
           value[0] = run;
         end
         ADDRESS_STATUS: begin
           value = quiet_status();
+          known = saturation_known;
         end
         ADDRESS_GATES: begin
           value[6:0] = 7'(gates_setting);
@@ -400,7 +413,8 @@
     endfunction
 
     // range sample n of the open chirp: exact sum, shift, rounding, saturation;
-    // it counts as saturated when sat16 changes I, Q or both
+    // it counts as saturated, and sets the saturation flag, when sat16 changes
+    // I, Q or both
     function void compute_range(int n);
       longint sum_i;
       longint sum_q;
@@ -434,9 +448,16 @@
       range_q[n][chirp_index] = int'(saturate16(shifted_q));
       if (saturate16(shifted_i) != shifted_i || saturate16(shifted_q) != shifted_q) begin
         saturated_count++;
+        if (!unknown) begin
+          saturation = 1'b1;
+          saturation_known = 1'b1;
+        end
       end
       if (unknown) begin
         saturated_known = 1'b0;
+        if (!saturation) begin
+          saturation_known = 1'b0;
+        end
       end
     endfunction
 
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,10 +1,10 @@
 #!/bin/sh
-# usage: build/eco/src/tb/run_bench.sh [BUILD_DIR] [PLUSARGS ...]   (each PLUSARGS argument is one run; default: the runs of eco/design.json)
-# This copy, which make eco-src patches, runs the release 1.1 bench from the project's root.
+# usage: build/eco12/src/tb/run_bench.sh [BUILD_DIR] [PLUSARGS ...]   (each PLUSARGS argument is one run; default: the runs of eco/1_2/design.json)
+# This copy, which make eco12-src patches, runs the release 1.2 bench from the project's root.
 set -e
 cd "$(dirname "$0")/../../../.."
-design=eco/design.json
-build=${1:-build/eco/bench}
+design=eco/1_2/design.json
+build=${1:-build/eco12/bench}
 [ $# -gt 0 ] && shift
 
 # the build that the sign-off bench check makes, with the kit's cell and SRAM models
