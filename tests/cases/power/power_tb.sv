`timescale 1ns/1ps

module dongying_pcp_power_tb;
  import pcp_model::*;

  localparam real CFG_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real RESET_MINIMUM_NS = 60.0;

  // the first whole frame period of the steady state, and how many are measured
  localparam int STEADY_FIRST_FRAME = 2;
  localparam int STEADY_FRAMES = 3;

  real clk_period_ns = 9.71;
  real cfg_phase_ns = 0.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  dongying_pcp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pcp_reference model;
  string state_name = "";
  int seed = 1;
  int taps = 40;
  int frames = 6;
  int hold_cycles = 20000;
  // A variable, not the constant: Verilator unrolls loops over constant bounds, and the frame's
  // 64 x 64 loop then grows the build tenfold.
  int gates = MAX_GATES;
  int failures = 0;
  bit checks_on = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;

  longint unsigned random_state = 64'h6a09_e667_f3bc_c908;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog, state %s still running after %0d cycles", state_name, watchdog_cycles);
      $finish;
    end
  end

  // sample stream: one word a cycle while the block takes them
  logic [31:0] sample_queue[$];
  longint samples_taken = 0;
  longint frame_start_cycle[$];
  real frame_start_ns[$];
  real second_sample_ns[$];
  real last_sample_ns[$];
  int frame_samples = 0;

  initial begin : stream_driver
    forever begin
      @(posedge clk);
      if (rst_n && s_axis_tvalid && s_axis_tready === 1'b1) begin
        if (s_axis_tdata[28] && s_axis_tdata[26]) begin
          frame_start_cycle.push_back(cycle);
          frame_start_ns.push_back($realtime);
          frame_samples = 0;
        end
        frame_samples++;
        if (frame_samples == 2) begin
          second_sample_ns.push_back($realtime);
        end
        if (frame_samples == gates * CHIRPS) begin
          last_sample_ns.push_back($realtime);
        end
        void'(model.accept_sample(s_axis_tdata));
        void'(sample_queue.pop_front());
        samples_taken++;
        #(DRIVE_DELAY_NS);
        s_axis_tvalid = 1'b0;
      end else begin
        #(DRIVE_DELAY_NS);
      end
      if (rst_n && !s_axis_tvalid && sample_queue.size() > 0) begin
        s_axis_tdata = sample_queue[0];
        s_axis_tvalid = 1'b1;
      end
    end
  end

  // spectrum sink and checker
  longint beats_received = 0;
  longint spectra_received = 0;
  real spectrum_end_ns[$];

  initial begin : spectrum_sink
    spectrum_beat beat;
    forever begin
      @(posedge clk);
      if (checks_on) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid})) begin
          fail($sformatf("unknown stream control: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
        end
        if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
          fail("s_axis_tready or m_axis_tvalid high while rst_n is low");
        end
        if (rst_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
          if (model.expected.size() == 0) begin
            fail($sformatf("unexpected spectrum beat %h", m_axis_tdata));
          end else begin
            beat = model.expected.pop_front();
            if (m_axis_tdata !== beat.data || m_axis_tlast !== beat.last || m_axis_tuser !== beat.user) begin
              fail($sformatf("spectrum mismatch, frame %0d gate %0d bin %0d: got %h %b %h, expected %h %b %h",
                             beat.frame, beat.user[5:0], beat.bin, m_axis_tdata, m_axis_tlast, m_axis_tuser,
                             beat.data, beat.last, beat.user));
            end
            if (m_axis_tlast === 1'b1) begin
              model.spectrum_sent();
              spectra_received++;
              spectrum_end_ns.push_back($realtime);
            end
          end
          beats_received++;
        end
      end
    end
  end

  // register port master on cfg_clk
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge cfg_clk);
    #(DRIVE_DELAY_NS);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack !== 1'b1);
    read_data = cfg_rdata;
    #(DRIVE_DELAY_NS);
    cfg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (cfg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    model.write_register(address, data);
    register_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    bit known;
    register_access(1'b0, address, '0, value);
    model.read_register(address, expected, known);
    if (!known) begin
      fail($sformatf("register %h: the model cannot tell its value", address));
    end else if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  task automatic check_counters();
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_CHIRPS);
    check_register(ADDRESS_FRAMES);
    check_register(ADDRESS_SPECTRA);
    check_register(ADDRESS_DROPPED);
    check_register(ADDRESS_SATURATED);
  endtask

  // identification, then every type at the same taps with random coefficients
  task automatic configure();
    logic [31:0] value;
    register_access(1'b0, ADDRESS_ID, '0, value);
    if (value[31:8] !== {8'd3, 8'd64, 8'd40} || value[7:0] < 3 || value[7:0] > 6) begin
      fail($sformatf("ID reads %h", value));
    end
    model.lanes = int'(value[7:0]);
    write_register(ADDRESS_CTRL, 32'h1);
    write_register(ADDRESS_GATES, 32'(gates));
    for (int t = 0; t < TYPES; t++) begin
      write_register(ADDRESS_TYPE0 + 8'(t), {20'd0, 4'(taps > 4 ? random_range(6, 9) : random_range(0, 3)), 2'd0, 6'(taps)});
    end
    for (int t = 0; t < TYPES; t++) begin
      write_register(ADDRESS_COEF_ADDR, {22'd0, 2'(t), 8'd0});
      for (int k = 0; k < taps; k++) begin
        write_register(ADDRESS_COEF_DATA, {6'd0, 10'(random_range(-512, 511)), 6'd0, 10'(random_range(-512, 511))});
      end
    end
    check_register(ADDRESS_GATES);
    check_register(ADDRESS_TYPE0 + 8'(TYPES - 1));
  endtask

  function automatic void push_frame();
    int chirp_type;
    for (int c = 0; c < CHIRPS; c++) begin
      chirp_type = random_range(0, TYPES - 1);
      for (int g = 0; g < gates; g++) begin
        sample_queue.push_back({3'd0, 1'(c == 0 && g == 0), 1'(g == gates - 1), 1'(g == 0), 2'(chirp_type),
                                12'(random_range(-2048, 2047)), 12'(random_range(-2048, 2047))});
      end
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
    #(DRIVE_DELAY_NS / 2.0);
  endtask

  // every sample taken and every expected beat received
  task automatic wait_quiet(input longint limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while ((sample_queue.size() > 0 || s_axis_tvalid || model.expected.size() > 0) && cycle < deadline) begin
      wait_cycles(1);
    end
    if (sample_queue.size() > 0 || model.expected.size() > 0) begin
      fail($sformatf("timeout: %0d samples not taken, %0d beats not received", sample_queue.size(),
                     model.expected.size()));
    end
    wait_cycles(300);
  endtask

  task automatic print_figure_ns(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // one steady frame period, with the times at which its input and its spectra stop
  task automatic print_period(input int frame);
    real output_end;
    output_end = frame_start_ns[frame];
    foreach (spectrum_end_ns[i]) begin
      if (spectrum_end_ns[i] < frame_start_ns[frame + 1] && spectrum_end_ns[i] > output_end) begin
        output_end = spectrum_end_ns[i];
      end
    end
    print_figure_ns("period_start_ns", frame_start_ns[frame]);
    print_figure_ns("period_input_start_ns", second_sample_ns[frame]);
    print_figure_ns("period_input_end_ns", last_sample_ns[frame]);
    print_figure_ns("period_output_end_ns", output_end);
    print_figure_ns("period_end_ns", frame_start_ns[frame + 1]);
  endtask

  // frames back to back; the window covers whole frame periods after the first two
  task automatic run_continuous();
    longint period;
    longint shortest;
    longint longest;
    configure();
    for (int f = 0; f < frames; f++) begin
      push_frame();
    end
    wait_quiet(longint'(frames) * 50000);
    if (model.total_frames_transformed != frames || spectra_received != longint'(frames) * gates) begin
      fail($sformatf("%0d frames transformed and %0d spectra received, expected %0d and %0d",
                     model.total_frames_transformed, spectra_received, frames, frames * gates));
    end
    if (frame_start_cycle.size() != frames) begin
      fail($sformatf("%0d frame starts seen, expected %0d", frame_start_cycle.size(), frames));
    end else begin
      shortest = 0;
      longest = 0;
      for (int f = STEADY_FIRST_FRAME; f < STEADY_FIRST_FRAME + STEADY_FRAMES; f++) begin
        period = frame_start_cycle[f + 1] - frame_start_cycle[f];
        if (shortest == 0 || period < shortest) shortest = period;
        if (period > longest) longest = period;
      end
      // a steady state repeats its period to within 0.1%
      if (1000 * (longest - shortest) > longest) begin
        fail($sformatf("frame periods %0d to %0d cycles in the window: not a steady state", shortest, longest));
      end
      print_figure_ns("steady_start_ns", frame_start_ns[STEADY_FIRST_FRAME]);
      print_figure_ns("steady_end_ns", frame_start_ns[STEADY_FIRST_FRAME + STEADY_FRAMES]);
      $display("FIGURE steady_frames %0d", STEADY_FRAMES);
      $display("FIGURE steady_cycles %0d", frame_start_cycle[STEADY_FIRST_FRAME + STEADY_FRAMES]
               - frame_start_cycle[STEADY_FIRST_FRAME]);
      $display("FIGURE frame_period_cycles %0d", longest);
      print_period(STEADY_FIRST_FRAME + 1);
    end
    check_counters();
  endtask

  // one frame to show the block working, then the block configured and left without samples
  task automatic run_idle();
    longint beats_before;
    configure();
    push_frame();
    wait_quiet(100000);
    check_counters();
    beats_before = beats_received;
    wait_cycles(16);
    print_figure_ns("idle_start_ns", $realtime);
    wait_cycles(hold_cycles);
    print_figure_ns("idle_end_ns", $realtime);
    $display("FIGURE idle_cycles %0d", hold_cycles);
    if (beats_received != beats_before || samples_taken != longint'(gates) * CHIRPS) begin
      fail("idle: the block took a sample or sent a beat with no input");
    end
    check_counters();
    check_register(ADDRESS_CTRL);
  endtask

  // one frame, then both resets held low with the clocks running
  task automatic run_reset();
    configure();
    push_frame();
    wait_quiet(100000);
    check_counters();
    wait_cycles(16);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    model.reset_core();
    wait_cycles(16);
    print_figure_ns("reset_start_ns", $realtime);
    wait_cycles(hold_cycles);
    print_figure_ns("reset_end_ns", $realtime);
    $display("FIGURE reset_cycles %0d", hold_cycles);
    wait_cycles(16);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(16);
    check_counters();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_GATES);
    check_register(ADDRESS_TYPE0);
  endtask

  initial begin : main
    if (!$value$plusargs("state=%s", state_name)) begin
      state_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("taps=%d", taps)) begin
      taps = 40;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 6;
    end
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 20000;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 9.71;
    end
    random_state = random_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    for (int i = 0; i < 8; i++) begin
      void'(random32());
    end
    cfg_phase_ns = real'(random_range(0, 19999)) / 1000.0;
    model = new(4);
    $display("note: state %s, taps %0d, frames %0d, seed %0d, clk %0.3f ns", state_name, taps, frames, seed,
             clk_period_ns);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(CFG_PERIOD_NS / 2.0);
          cfg_clk = ~cfg_clk;
        end
      end
    join_none

    // both resets from power-up, released between clock edges
    #(3.0 * CFG_PERIOD_NS + 0.3);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #0.001;
    checks_on = 1'b1;
    #(RESET_MINIMUM_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(4);

    if (taps < 1 || taps > MAX_TAPS) begin
      fail($sformatf("taps %0d outside 1 to %0d", taps, MAX_TAPS));
    end
    case (state_name)
      "continuous": run_continuous();
      "idle": run_idle();
      "reset": run_reset();
      default: fail($sformatf("unknown state '%s'", state_name));
    endcase

    if (model.expected.size() != 0) begin
      fail($sformatf("%0d spectrum beats never received", model.expected.size()));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("note: %0d cycles, %0d samples taken, %0d frames transformed, %0d spectra received", cycle,
             samples_taken, model.total_frames_transformed, spectra_received);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
