`timescale 1ns/1ps

// Bound to pcp_cfg_port, whose ports carry both handshakes of a register access: cfg_req to
// cfg_ack on the configuration pins, and reg_valid to reg_done between the port and the
// registers. For each COEF_DATA access it counts the clk cycles from reg_valid to reg_done and
// the cfg_clk edges from the first that samples cfg_req to the first that samples cfg_ack. At the
// end it prints the counts and a verdict against +coef_cycles=N and +coef_ack_edges=M.
module coef_latency_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       cfg_clk,
  input logic       cfg_rst_n,
  input logic       cfg_req,
  input logic [7:0] cfg_addr,
  input logic       cfg_ack,
  input logic       reg_valid,
  input logic       reg_write,
  input logic [7:0] reg_address,
  input logic       reg_done
);

  localparam logic [7:0] ADDRESS_COEF_DATA = 8'h09;

  int reads = 0;
  int writes = 0;

  // clk side
  bit access_open = 1'b0;
  int cycles = 0;
  int cycles_min = 0;
  int cycles_max = 0;
  int cycles_wrong = 0;

  // cfg_clk side
  bit request_open = 1'b0;
  int edges = 0;
  int acks = 0;
  int edges_min = 0;
  int edges_max = 0;
  int edges_wrong = 0;

  int expected_cycles = 0;
  int expected_edges = 0;

  initial begin
    if (!$value$plusargs("coef_cycles=%d", expected_cycles)) expected_cycles = 0;
    if (!$value$plusargs("coef_ack_edges=%d", expected_edges)) expected_edges = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_open <= 1'b0;
    end else if (access_open) begin
      cycles <= cycles + 1;
      if (reg_done) begin
        access_open <= 1'b0;
        if (cycles_max == 0 || cycles < cycles_min) cycles_min <= cycles;
        if (cycles > cycles_max) cycles_max <= cycles;
        if (cycles != expected_cycles) cycles_wrong <= cycles_wrong + 1;
      end
    end else if (reg_valid && reg_address == ADDRESS_COEF_DATA) begin
      access_open <= 1'b1;
      cycles <= 1;
      if (reg_write) writes <= writes + 1;
      else reads <= reads + 1;
    end
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request_open <= 1'b0;
    end else if (request_open) begin
      edges <= edges + 1;
      if (cfg_ack) begin
        request_open <= 1'b0;
        acks <= acks + 1;
        if (edges_max == 0 || edges < edges_min) edges_min <= edges;
        if (edges > edges_max) edges_max <= edges;
        if (edges != expected_edges) edges_wrong <= edges_wrong + 1;
      end
    end else if (cfg_req && !cfg_ack && cfg_addr == ADDRESS_COEF_DATA) begin
      request_open <= 1'b1;
      edges <= 1;
    end
  end

  final begin
    $display("coef_latency: %0d reads, %0d writes, reg_valid to reg_done %0d to %0d clk cycles (%0d accesses not %0d); %0d handshakes, cfg_req to cfg_ack %0d to %0d cfg_clk edges (%0d not %0d)",
             reads, writes, cycles_min, cycles_max, cycles_wrong, expected_cycles,
             acks, edges_min, edges_max, edges_wrong, expected_edges);
    if (reads + writes > 0 && acks > 0 && cycles_wrong == 0 && edges_wrong == 0 && !access_open) begin
      $display("COEF LATENCY PASS");
    end else begin
      $display("COEF LATENCY FAIL");
    end
  end

endmodule
