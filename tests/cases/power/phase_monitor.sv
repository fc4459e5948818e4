`timescale 1ns/1ps

module power_phase_monitor;

  dongying_pcp_tb bench ();

  longint cycle = 0;
  real first_input_ns = -1.0;
  real last_input_ns = -1.0;
  real engine_start_ns = -1.0;
  real engine_end_ns = -1.0;
  real first_output_ns = -1.0;
  real last_output_ns = -1.0;
  longint first_input_cycle = -1;
  longint last_input_cycle = -1;
  longint engine_start_cycle = -1;
  longint engine_end_cycle = -1;
  longint last_output_cycle = -1;
  longint inputs = 0;
  longint outputs = 0;
  bit engine_was_busy = 1'b0;

  // ports and the engine's busy flag, sampled at each clk edge
  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.rst_n && bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (inputs == 0) begin
        first_input_ns = $realtime;
        first_input_cycle = cycle;
      end
      last_input_ns = $realtime;
      last_input_cycle = cycle;
      inputs++;
    end
    if (bench.rst_n && bench.m_axis_tvalid === 1'b1 && bench.m_axis_tready === 1'b1) begin
      if (outputs == 0) begin
        first_output_ns = $realtime;
      end
      last_output_ns = $realtime;
      last_output_cycle = cycle;
      outputs++;
    end
    if (bench.dut.u_fft_seq.fft_busy === 1'b1 && !engine_was_busy && engine_start_ns < 0.0) begin
      engine_start_ns = $realtime;
      engine_start_cycle = cycle;
    end
    if (bench.dut.u_fft_seq.fft_busy !== 1'b1 && engine_was_busy) begin
      engine_end_ns = $realtime;
      engine_end_cycle = cycle;
    end
    engine_was_busy = (bench.dut.u_fft_seq.fft_busy === 1'b1);
  end

  final begin
    $display("FIGURE monitor_inputs %0d", inputs);
    $display("FIGURE monitor_outputs %0d", outputs);
    $display("FIGURE first_input_ns %0.3f", first_input_ns);
    $display("FIGURE last_input_ns %0.3f", last_input_ns);
    $display("FIGURE engine_start_ns %0.3f", engine_start_ns);
    $display("FIGURE engine_end_ns %0.3f", engine_end_ns);
    $display("FIGURE first_output_ns %0.3f", first_output_ns);
    $display("FIGURE last_output_ns %0.3f", last_output_ns);
    $display("FIGURE end_ns %0.3f", $realtime);
    $display("FIGURE first_input_cycle %0d", first_input_cycle);
    $display("FIGURE last_input_cycle %0d", last_input_cycle);
    $display("FIGURE engine_start_cycle %0d", engine_start_cycle);
    $display("FIGURE engine_end_cycle %0d", engine_end_cycle);
    $display("FIGURE last_output_cycle %0d", last_output_cycle);
    $display("FIGURE end_cycle %0d", cycle);
  end

endmodule
