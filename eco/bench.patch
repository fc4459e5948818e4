Release 1.1, bench: the model counts saturated range samples and reads SATURATED and ID revision 2;
the bench checks SATURATED with the other counters in every run, reads it first after a core
reset and in traffic after a register-port reset, and adds the run test=saturation: range samples
at the limits of the saturation at SHIFT 0 to 11, and a clearing write in the cycle of an event.
test=port_resets adds a register-port reset that withdraws a coefficient access the core is
performing, then a core reset before that access ends; the next access must be performed once
(COEF_ADDR advances from 0 to 1).
The copy of run_bench.sh runs the release 1.1 bench of eco/design.json.

diff -ruN a/tb/dongying_pcp_tb.sv b/tb/dongying_pcp_tb.sv
--- a/tb/dongying_pcp_tb.sv
+++ b/tb/dongying_pcp_tb.sv
@@ -130,6 +130,22 @@
     end
   end
 
+  // clock edges, and the model's saturated count in each of the last 512 cycles
+  real clk_edge_time = 0.0;
+  real cfg_edge_time = 0.0;
+  int unsigned saturated_history[512];
+
+  always @(posedge clk) begin
+    clk_edge_time = $realtime;
+    if (model != null) begin
+      saturated_history[int'(cycle % 512)] = model.saturated_count;
+    end
+  end
+
+  always @(posedge cfg_clk) begin
+    cfg_edge_time = $realtime;
+  end
+
   // core reset times as the bench applied them
   real core_reset_fall_time = -1.0e9;
   real core_reset_rise_time = -1.0e9;
@@ -824,6 +840,7 @@
       check_register(ADDRESS_FRAMES);
       check_register(ADDRESS_SPECTRA);
       check_register(ADDRESS_DROPPED);
+      check_register(ADDRESS_SATURATED);
     endtask
 
     task automatic check_quiet(input longint timeout_cycles);
@@ -840,6 +857,7 @@
       write_register(ADDRESS_FRAMES, random32());
       write_register(ADDRESS_SPECTRA, random32());
       write_register(ADDRESS_DROPPED, random32());
+      write_register(ADDRESS_SATURATED, random32());
       check_counters();
     endtask
 
@@ -882,7 +900,7 @@
       logic [31:0] value;
       read_register(ADDRESS_ID, value);
       lanes = int'(value[7:0]);
-      if (value[31:8] !== {8'd1, 8'd64, 8'd40}) begin
+      if (value[31:8] !== {8'd2, 8'd64, 8'd40}) begin
         fail($sformatf("ID reads %h", value));
       end
       if (lanes < 3 || lanes > 6) begin
@@ -1039,7 +1057,7 @@
 
     // register reset values, unlisted addresses and bits, clamping
     task automatic check_every_register();
-      for (int a = 0; a <= 13; a++) begin
+      for (int a = 0; a <= 14; a++) begin
         if (a != int'(ADDRESS_STATUS) || model.expected.size() == 0) begin
           check_register(8'(a));
         end
@@ -1047,14 +1065,14 @@
     endtask
 
     task automatic registers_and_clamping();
-      int unlisted[6];
+      int unlisted[7];
       int gates_values[10];
       int taps_values[8];
       int coef_taps[4];
       check_every_register();
 
-      unlisted = '{8'h0e, 8'h0f, 8'h10, 8'h5a, 8'h80, 8'hff};
-      for (int i = 0; i < 6; i++) begin
+      unlisted = '{8'h0f, 8'h10, 8'h1e, 8'h5a, 8'h80, 8'h8e, 8'hff};
+      for (int i = 0; i < 7; i++) begin
         write_register(8'(unlisted[i]), 32'hffff_ffff);
         check_register(8'(unlisted[i]));
       end
@@ -1697,11 +1715,13 @@
           end
         join_none
       end
+      $display("note: %0d saturated range samples counted before the reset", model.saturated_count);
       pulse_reset(kind, length_ns, first_sample);
       ready_mode = READY_RANDOM;
       $display("note: %0.0f ns, reset released", $realtime);
 
       if (kind == RESET_CFG) begin
+        check_saturated_in_traffic();
         check_register(ADDRESS_GATES);
         check_register(ADDRESS_TYPE0 + 1);
         check_quiet(60000);
@@ -1709,6 +1729,9 @@
       end
 
       // a register access in the first cfg_clk cycle after the core reset
+      if (first_sample == FIRST_DROPPED) begin
+        check_register(ADDRESS_SATURATED);
+      end
       check_register(ADDRESS_GATES);
       if (first_sample == FIRST_DROPPED) begin
         wait_handshakes(taken_count + 1, 20, "the sample in the first cycle after the core reset");
@@ -1722,11 +1745,31 @@
       end
       wait_cycles(20);
       check_counters();
+      if (!model.saturated_known) begin
+        write_register(ADDRESS_SATURATED, random32());
+      end
       reload_after_core_reset(random_range(3, 6), 8);
       push_frame(model.gates_setting, 4'hf);
       check_quiet(20000);
     endtask
 
+    // SATURATED read while range samples stream: at most the model's count, which
+    // counts at the port handshake, and at least its count of 400 cycles before,
+    // by when the range samples of those samples have been written
+    task automatic check_saturated_in_traffic();
+      logic [31:0] value;
+      int unsigned lowest;
+      lowest = 0;
+      if (cycle > 400 && $realtime - core_reset_rise_time > 400.0 * clk_period_ns) begin
+        lowest = saturated_history[int'((cycle - 400) % 512)];
+      end
+      read_register(ADDRESS_SATURATED, value);
+      $display("note: SATURATED reads %0d in traffic, model %0d to %0d", value, lowest, model.saturated_count);
+      if (model.saturated_known && (value < lowest || value > model.saturated_count)) begin
+        fail($sformatf("SATURATED reads %0d in traffic, outside %0d to %0d", value, lowest, model.saturated_count));
+      end
+    endtask
+
     task automatic test_resets();
       watchdog_cycles = 150000;
       stream_reset_event(RESET_CORE, 0, RESET_MINIMUM_NS, FIRST_DROPPED, 8);
@@ -1930,6 +1973,66 @@
       check_register(ADDRESS_COEF_DATA);
     endtask
 
+    // a register-port reset that withdraws a coefficient access the core is
+    // performing, then a core reset before that access ends: both resets act as
+    // each alone, so the next access is performed once and COEF_ADDR advances
+    // from its reset value by one
+    task automatic withdrawn_then_core_reset_case(input bit write_access, input bit first_write, input real offset_ns,
+                                                  input real core_delay_ns);
+      logic [31:0] address_word;
+      logic [31:0] access_value;
+      logic [31:0] first_word;
+      int access_status;
+      real request_time;
+      real port_reset_time;
+      real core_reset_time;
+      string what;
+
+      address_word = {22'd0, 2'(random_range(0, TYPES - 1)), 2'd0, 6'(random_range(0, MAX_TAPS - 1))};
+      write_register(ADDRESS_COEF_ADDR, address_word);
+      what = $sformatf("port reset %0.2f ns into a coefficient %s and core reset %0.2f ns later, then a %s",
+                       offset_ns, write_access ? "write" : "read", core_delay_ns, first_write ? "write" : "read");
+      access_status = ACCESS_NONE;
+
+      @(posedge cfg_clk);
+      request_time = $realtime + 4.0 * CFG_PERIOD_NS + DRIVE_DELAY_NS;
+      port_reset_time = clear_of_edges(request_time + offset_ns);
+      core_reset_time = clear_of_edges(port_reset_time + core_delay_ns);
+      fork
+        begin
+          repeat (3) @(posedge cfg_clk);
+          register_access(write_access, ADDRESS_COEF_DATA, random_coefficient_word(COEF_RANDOM), access_value,
+                          access_status);
+        end
+        begin
+          #(port_reset_time - $realtime);
+          cfg_rst_n = 1'b0;
+          #(core_reset_time - $realtime);
+          rst_n = 1'b0;
+          #(clear_of_edges(core_reset_time + RESET_MINIMUM_NS) - $realtime);
+          rst_n = 1'b1;
+          cfg_rst_n = 1'b1;
+        end
+      join
+
+      // the first access after both resets, at the reset address: tap 0 of type 0
+      if (first_write) begin
+        first_word = random_coefficient_word(COEF_RANDOM);
+        write_register(ADDRESS_COEF_DATA, first_word);
+      end else begin
+        check_register(ADDRESS_COEF_DATA);
+      end
+      read_register(ADDRESS_COEF_ADDR, access_value);
+      if (access_value !== 32'h0000_0001) begin
+        fail($sformatf("%s: COEF_ADDR reads %h after the first access, expected 00000001", what, access_value));
+      end
+      if (first_write) begin
+        write_register(ADDRESS_COEF_ADDR, 32'h0);
+        check_register(ADDRESS_COEF_DATA);
+        check_register(ADDRESS_COEF_ADDR);
+      end
+    endtask
+
     // The core clock runs at eight times its period here, so that the core's
     // acknowledge of one access is still high when the port sees the next
     // request. The port must wait for it to fall before it takes the request.
@@ -1958,6 +2061,291 @@
       check_register(ADDRESS_ID);
     endtask
 
+    // Range samples at the limits of the saturation, at every SHIFT that reaches
+    // them. A complex product of a 12-bit sample and a 10-bit coefficient is at
+    // most 2^21 in magnitude, so each part of a 40-tap sum stays within
+    // 40 x 2^21 = 83,886,080, below 2^27. A shifted value of 32,768 needs a sum
+    // of 2^(15 + SHIFT) less the rounding, which SHIFT 11 (2^26) reaches and
+    // SHIFT 12 (2^27) does not: from SHIFT 12 on no range sample saturates. At
+    // SHIFT 11 both parts at a limit would need a magnitude of at least
+    // sqrt(2) x 67,105,792, about 94.9 million, so there each part reaches its
+    // limits alone; at SHIFT 10 and below both can.
+    function automatic int limit_value(int index);
+      case (index)
+        0: return 32767;
+        1: return 32768;
+        2: return -32768;
+        default: return -32769;
+      endcase
+    endfunction
+
+    function automatic bit beyond_limit(int value);
+      return value > 32767 || value < -32768;
+    endfunction
+
+    // the sum whose shifted value is value: the highest such sum below a limit,
+    // the lowest beyond it
+    function automatic longint limit_sum(int value, int shift);
+      longint round;
+      longint scale;
+      round = (shift == 0) ? 0 : (longint'(1) <<< (shift - 1));
+      scale = longint'(1) <<< shift;
+      if (value == 32767 || value == -32769) begin
+        return longint'(value + 1) * scale - round - 1;
+      end
+      return longint'(value) * scale - round;
+    endfunction
+
+    function automatic longint floor_divide(longint value, longint divisor);
+      longint quotient;
+      quotient = value / divisor;
+      if (quotient * divisor > value) begin
+        quotient--;
+      end
+      return quotient;
+    endfunction
+
+    // part index of total split into count parts that differ by 1 at most
+    function automatic int share(longint total, int count, int index);
+      longint part;
+      longint rest;
+      part = floor_divide(total, count);
+      rest = total - part * longint'(count);
+      return int'(part + ((longint'(index) < rest) ? 1 : 0));
+    endfunction
+
+    // The type's coefficients are 1 at tap 0 and -512 - 512j at the other taps,
+    // so the chirp's last range sample is its last sample plus (-512 - 512j) X,
+    // where X is the sum of the taps - 1 samples before it: -512 (Xr - Xi) in I
+    // and -512 (Xr + Xi) in Q. Earlier samples are 0, and the earlier range
+    // samples stay well inside the limits.
+    function automatic void push_limit_chirp(int gates, int sample_type, int taps, bit sof, longint sum_i,
+                                             longint sum_q);
+      longint difference;
+      longint total;
+      longint last_i;
+      longint last_q;
+      longint coarse_i;
+      longint coarse_q;
+      difference = floor_divide(256 - sum_i, 512);
+      total = floor_divide(256 - sum_q, 512);
+      if ((difference - total) % 2 != 0) begin
+        total++;
+      end
+      last_i = sum_i + 512 * difference;
+      last_q = sum_q + 512 * total;
+      coarse_i = (total + difference) / 2;
+      coarse_q = (total - difference) / 2;
+      if (last_i < -2048 || last_i > 2047 || last_q < -2048 || last_q > 2047
+          || coarse_i > 2047 * (taps - 1) || coarse_i < -2048 * (taps - 1)
+          || coarse_q > 2047 * (taps - 1) || coarse_q < -2048 * (taps - 1)
+          || last_i - 512 * (coarse_i - coarse_q) != sum_i || last_q - 512 * (coarse_i + coarse_q) != sum_q) begin
+        fail($sformatf("bench: no samples for the sums %0d and %0d with %0d taps", sum_i, sum_q, taps));
+      end
+      for (int g = 0; g < gates; g++) begin
+        int value_i;
+        int value_q;
+        value_i = 0;
+        value_q = 0;
+        if (g == gates - 1) begin
+          value_i = int'(last_i);
+          value_q = int'(last_q);
+        end else if (g >= gates - taps) begin
+          value_i = share(coarse_i, taps - 1, g - (gates - taps));
+          value_q = share(coarse_q, taps - 1, g - (gates - taps));
+        end
+        push_word(sample_word(value_i, value_q, sample_type, g == 0, g == gates - 1, sof && g == 0));
+      end
+    endfunction
+
+    typedef struct {
+      int sample_type;
+      int value_i;
+      int value_q;
+    } limit_case;
+
+    // one frame: each limit for I alone, Q alone and both at the SHIFT of each
+    // type, then pairs of different limits; type t has SHIFT first_shift + t
+    task automatic limit_frame(input int gates, input int first_shift, input int taps[TYPES]);
+      limit_case cases[$];
+      limit_case item;
+      int expected;
+      int unsigned counted_before;
+      int k;
+      write_register(ADDRESS_GATES, 32'(gates));
+      for (int t = 0; t < TYPES; t++) begin
+        set_type(t, taps[t], first_shift + t);
+        write_register(ADDRESS_COEF_ADDR, {22'd0, 2'(t), 8'd0});
+        write_register(ADDRESS_COEF_DATA, coefficient_word(1, 0));
+        for (int tap = 1; tap < taps[t]; tap++) begin
+          write_register(ADDRESS_COEF_DATA, coefficient_word(-512, -512));
+        end
+      end
+
+      for (int t = 0; t < TYPES; t++) begin
+        for (int l = 0; l < 4; l++) begin
+          item.sample_type = t;
+          item.value_i = limit_value(l);
+          item.value_q = 0;
+          cases.push_back(item);
+          item.value_i = 0;
+          item.value_q = limit_value(l);
+          cases.push_back(item);
+          if (first_shift + t <= 10) begin
+            item.value_i = limit_value(l);
+            cases.push_back(item);
+          end
+        end
+      end
+      k = 0;
+      while (cases.size() < CHIRPS) begin
+        int pair;
+        item.sample_type = k % TYPES;
+        pair = (k / TYPES) % 12;
+        item.value_i = limit_value(pair / 3);
+        item.value_q = limit_value((pair / 3 + 1 + pair % 3) % 4);
+        if (first_shift + item.sample_type <= 10) begin
+          cases.push_back(item);
+        end
+        k++;
+      end
+      for (int c = CHIRPS - 1; c > 0; c--) begin
+        int other;
+        other = random_range(0, c);
+        item = cases[c];
+        cases[c] = cases[other];
+        cases[other] = item;
+      end
+
+      expected = 0;
+      counted_before = model.saturated_count;
+      for (int c = 0; c < CHIRPS; c++) begin
+        int shift;
+        shift = first_shift + cases[c].sample_type;
+        if (beyond_limit(cases[c].value_i) || beyond_limit(cases[c].value_q)) begin
+          expected++;
+        end
+        if (shift_unlimited(limit_sum(cases[c].value_i, shift), shift) != cases[c].value_i
+            || shift_unlimited(limit_sum(cases[c].value_q, shift), shift) != cases[c].value_q) begin
+          fail($sformatf("bench: the sums miss %0d and %0d at SHIFT %0d", cases[c].value_i, cases[c].value_q, shift));
+        end
+        push_limit_chirp(gates, cases[c].sample_type, taps[cases[c].sample_type], c == 0,
+                         limit_sum(cases[c].value_i, shift), limit_sum(cases[c].value_q, shift));
+      end
+      check_quiet(60000);
+      $display("note: SHIFT %0d to %0d, %0d range samples beyond a limit", first_shift, first_shift + 3, expected);
+      if (model.saturated_count - counted_before != expected) begin
+        fail($sformatf("bench: %0d range samples saturate in the model, %0d intended", model.saturated_count - counted_before,
+                       expected));
+      end
+      clear_status_and_counters();
+    endtask
+
+    // a frame of range samples that all saturate: one type, one tap, SHIFT 0
+    function automatic void push_saturated_frame(int gates);
+      for (int c = 0; c < CHIRPS; c++) begin
+        for (int g = 0; g < gates; g++) begin
+          int value_i;
+          int value_q;
+          value_i = random_chance(50) ? 2047 : -2048;
+          value_q = random_chance(50) ? 2047 : -2048;
+          push_word(sample_word(value_i, value_q, 0, g == 0, g == gates - 1, c == 0 && g == 0));
+        end
+      end
+    endfunction
+
+    // An access to SATURATED in the middle of a saturated frame, whose range
+    // samples come one in every cycle. The frame starts a fixed number of cycles
+    // (advance) before the clk edge that follows the cfg_clk edge after which the
+    // request rises, and that cfg_clk edge lies 2.0 to 2.6 ns after a clk edge, so
+    // that every later edge of the access meets the clk edges in the same order.
+    // Two such accesses reach the core in the same cycle of their frames.
+    task automatic access_in_saturated_frame(input bit clear, input int gates, input int advance,
+                                             output logic [31:0] value);
+      real request_edge;
+      real phase;
+      longint start;
+      int status;
+      int tries;
+      next_cycle();
+      request_edge = cfg_edge_time;
+      tries = 0;
+      do begin
+        request_edge = request_edge + CFG_PERIOD_NS;
+        phase = request_edge - clk_edge_time - clk_period_ns * $floor((request_edge - clk_edge_time) / clk_period_ns);
+        tries++;
+      end while ((request_edge < $realtime + real'(advance + 4) * clk_period_ns || phase < 2.0 || phase >= 2.6) && tries < 2000);
+      if (tries >= 2000) begin
+        fail("bench: no cfg_clk edge at the phase of the aligned access");
+      end
+      start = cycle + longint'($ceil((request_edge - clk_edge_time) / clk_period_ns)) - longint'(advance);
+      while (cycle < start - 1) begin
+        next_cycle();
+      end
+      push_saturated_frame(gates);
+      #(request_edge - 10.0 - $realtime);
+      register_access(clear, ADDRESS_SATURATED, random32(), value, status);
+      if (status != ACCESS_DONE) begin
+        fail("aligned access to SATURATED not acknowledged");
+      end
+    endtask
+
+    // A read in one saturated frame and a clearing write in the next, in the same
+    // cycle of each: the read returns the events before that cycle and the clear
+    // leaves the events from that cycle on, so the two add up to the frame only
+    // if the event in the cycle of the clear is counted.
+    task automatic clear_meets_event(input int gates, input int advance);
+      logic [31:0] read_value;
+      logic [31:0] unused;
+      logic [31:0] after_clear;
+      int total;
+      total = CHIRPS * gates;
+      write_register(ADDRESS_SATURATED, random32());
+      access_in_saturated_frame(1'b0, gates, advance, read_value);
+      check_quiet(20000);
+      write_register(ADDRESS_SATURATED, random32());
+      access_in_saturated_frame(1'b1, gates, advance, unused);
+      wait_quiet(20000);
+      read_register(ADDRESS_SATURATED, after_clear);
+      $display("note: SATURATED read %0d in a frame of %0d, and %0d after a clear in the same cycle", read_value,
+               total, after_clear);
+      if (read_value == 0 || read_value >= total) begin
+        fail($sformatf("bench: the read in the frame returned %0d of %0d", read_value, total));
+      end
+      if (read_value + after_clear != total) begin
+        fail($sformatf("SATURATED: %0d read before the cycle and %0d counted from the clear in it, expected %0d together",
+                       read_value, after_clear, total));
+      end
+      write_register(ADDRESS_SATURATED, random32());
+      check_register(ADDRESS_SATURATED);
+    endtask
+
+    task automatic test_saturation();
+      int taps[TYPES];
+      watchdog_cycles = 150000;
+      ready_mode = READY_RANDOM;
+      ready_percent = 90;
+      gap_percent = 10;
+      gap_maximum = 2;
+      write_register(ADDRESS_CTRL, 32'h1);
+      check_register(ADDRESS_SATURATED);
+      taps = '{4, 4, 4, 4};
+      limit_frame(8, 0, taps);
+      taps = '{8, 8, 8, 8};
+      limit_frame(8, 4, taps);
+      taps = '{12, 20, 40, 40};
+      limit_frame(40, 8, taps);
+
+      ready_mode = READY_ALWAYS;
+      gap_percent = 0;
+      write_register(ADDRESS_GATES, 32'd8);
+      set_type(0, 1, 0);
+      write_register(ADDRESS_COEF_ADDR, 32'h0);
+      write_register(ADDRESS_COEF_DATA, coefficient_word(511, 0));
+      clear_meets_event(8, 150);
+      clear_meets_event(8, 400);
+    endtask
+
     task automatic test_port_resets();
       real step;
       watchdog_cycles = 150000;
@@ -1972,6 +2360,13 @@
         port_reset_coefficient_case(1'b1, offset + real'(random_range(0, 99)) / 100.0);
         port_reset_coefficient_case(1'b0, offset + real'(random_range(0, 99)) / 100.0);
       end
+      for (int i = 0; real'(i) * step < 140.0; i++) begin
+        for (int delay = 2; delay < 5; delay++) begin
+          withdrawn_then_core_reset_case(1'(delay), 1'(i) ^ 1'(delay >> 1),
+                                         real'(i) * step + real'(random_range(0, 99)) / 100.0,
+                                         real'(delay) * clk_period_ns + real'(random_range(0, 99)) / 100.0);
+        end
+      end
       slow_core_clock();
     endtask
 
@@ -2043,6 +2438,7 @@
       "stalls": procedures.test_stalls();
       "fullscale": procedures.test_fullscale();
       "random": procedures.test_random();
+      "saturation": procedures.test_saturation();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ruN a/tb/pcp_model.sv b/tb/pcp_model.sv
--- a/tb/pcp_model.sv
+++ b/tb/pcp_model.sv
@@ -17,6 +17,7 @@
   localparam logic [7:0] ADDRESS_FRAMES = 8'h0b;
   localparam logic [7:0] ADDRESS_SPECTRA = 8'h0c;
   localparam logic [7:0] ADDRESS_DROPPED = 8'h0d;
+  localparam logic [7:0] ADDRESS_SATURATED = 8'h0e;
 
   // sample classification
   localparam int SAMPLE_PROCESSED = 0;
@@ -40,11 +41,11 @@
     return value;
   endfunction
 
-  // arithmetic shift with round half up, then saturation
-  function automatic longint shift_round(longint value, int shift);
+  // arithmetic shift with round half up, before saturation
+  function automatic longint shift_unlimited(longint value, int shift);
     longint round;
     round = (shift == 0) ? 0 : (longint'(1) <<< (shift - 1));
-    return saturate16((value + round) >>> shift);
+    return (value + round) >>> shift;
   endfunction
 
   // nearest integer, halves away from zero
@@ -162,6 +163,11 @@
     int unsigned frame_count;
     int unsigned spectrum_count;
     int unsigned dropped_count;
+    int unsigned saturated_count;
+
+    // 0 once a counted range sample used a coefficient not loaded since the
+    // core reset, until the count is cleared
+    bit saturated_known;
 
     // input side
     bit frame_open;
@@ -229,6 +235,8 @@
       frame_count = 0;
       spectrum_count = 0;
       dropped_count = 0;
+      saturated_count = 0;
+      saturated_known = 1'b1;
       frame_open = 1'b0;
       input_half = 1'b0;
       chirp_index = 0;
@@ -296,6 +304,10 @@
         ADDRESS_DROPPED: begin
           dropped_count = 0;
         end
+        ADDRESS_SATURATED: begin
+          saturated_count = 0;
+          saturated_known = 1'b1;
+        end
         default: begin
         end
       endcase
@@ -321,7 +333,7 @@
       known = 1'b1;
       case (address)
         ADDRESS_ID: begin
-          value = {8'd1, 8'd64, 8'd40, 8'(lanes)};
+          value = {8'd2, 8'd64, 8'd40, 8'(lanes)};
         end
         ADDRESS_CTRL: begin
           value[0] = run;
@@ -358,6 +370,10 @@
         ADDRESS_DROPPED: begin
           value = dropped_count;
         end
+        ADDRESS_SATURATED: begin
+          value = saturated_count;
+          known = saturated_known;
+        end
         default: begin
         end
       endcase
@@ -383,11 +399,16 @@
       total_frames_aborted++;
     endfunction
 
-    // range sample n of the open chirp: exact sum, shift, rounding, saturation
+    // range sample n of the open chirp: exact sum, shift, rounding, saturation;
+    // it counts as saturated when sat16 changes I, Q or both
     function void compute_range(int n);
       longint sum_i;
       longint sum_q;
+      longint shifted_i;
+      longint shifted_q;
       int last_tap;
+      bit unknown;
+      unknown = 1'b0;
       sum_i = 0;
       sum_q = 0;
       last_tap = (chirp_taps - 1 < n) ? chirp_taps - 1 : n;
@@ -398,6 +419,7 @@
         longint x_q;
         if (!coef_known[chirp_type][k]) begin
           frame_unknown_uses++;
+          unknown = 1'b1;
         end
         h_i = chirp_coef_i[k];
         h_q = chirp_coef_q[k];
@@ -406,8 +428,16 @@
         sum_i += x_i * h_i - x_q * h_q;
         sum_q += x_i * h_q + x_q * h_i;
       end
-      range_i[n][chirp_index] = int'(shift_round(sum_i, chirp_shift));
-      range_q[n][chirp_index] = int'(shift_round(sum_q, chirp_shift));
+      shifted_i = shift_unlimited(sum_i, chirp_shift);
+      shifted_q = shift_unlimited(sum_q, chirp_shift);
+      range_i[n][chirp_index] = int'(saturate16(shifted_i));
+      range_q[n][chirp_index] = int'(saturate16(shifted_q));
+      if (saturate16(shifted_i) != shifted_i || saturate16(shifted_q) != shifted_q) begin
+        saturated_count++;
+      end
+      if (unknown) begin
+        saturated_known = 1'b0;
+      end
     endfunction
 
     // the spectra of a complete frame, in gate order
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -1,13 +1,15 @@
 #!/bin/sh
-# usage: tb/run_bench.sh [BUILD_DIR] [PLUSARGS ...]   (each PLUSARGS argument is one run; default: the runs of design.json)
+# usage: build/eco/src/tb/run_bench.sh [BUILD_DIR] [PLUSARGS ...]   (each PLUSARGS argument is one run; default: the runs of eco/design.json)
+# This copy, which make eco-src patches, runs the release 1.1 bench from the project's root.
 set -e
-cd "$(dirname "$0")/.."
-build=${1:-build/bench}
+cd "$(dirname "$0")/../../../.."
+design=eco/design.json
+build=${1:-build/eco/bench}
 [ $# -gt 0 ] && shift
 
 # the build that the sign-off bench check makes, with the kit's cell and SRAM models
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
-files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
+files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $design)
 mkdir -p "$build"
 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module dongying_pcp_tb \
   "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
@@ -17,11 +19,11 @@
   $files -Mdir "$build/obj" -o bench > "$build/build.log" 2>&1 || { grep -m 20 Error "$build/build.log"; exit 1; }
 
 # each run as the sign-off check runs it, with the clock period added last
-period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
+period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $design)
 if [ $# -gt 0 ]; then
   runs=$(printf '%s\n' "$@")
 else
-  runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
+  runs=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design)
 fi
 failed=0
 for plusargs in $(echo "$runs" | tr ' ' '@'); do
