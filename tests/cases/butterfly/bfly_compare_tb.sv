`timescale 1ns/1ps

// The grade's butterfly against release 1.2's (module pcp_bfly_release_1_2, a renamed copy), one
// input a cycle: the grade's result must equal 1.2's one cycle later for every input. First
// RANDOM_INPUTS random inputs whose 16-bit parts are often extreme values, then every in-phase
// difference from -65535 to 65535 at each of the 32 twiddles, with random quadrature parts.
module bfly_compare_tb;

  localparam int RANDOM_INPUTS = 400000;
  localparam int MAX_DIFFERENCE = 65535;
  localparam int REPORTED = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_a = '0;
  logic [31:0] in_b = '0;
  logic [4:0]  in_k = '0;

  logic [31:0] release_x0;
  logic [31:0] release_x1;
  logic [31:0] grade_x0;
  logic [31:0] grade_x1;

  // valid of each input through the grade's five stages
  logic [4:0]  valid_pipe = '0;
  logic [63:0] release_late;

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  longint      inputs = 0;
  longint      compared = 0;
  longint      mismatches = 0;

  pcp_bfly_release_1_2 u_release (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_a     (in_a),
    .in_b     (in_b),
    .in_k     (in_k),
    .out_x0   (release_x0),
    .out_x1   (release_x1)
  );

  pcp_bfly u_grade (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .in_valid (in_valid),
    .in_a     (in_a),
    .in_b     (in_b),
    .in_k     (in_k),
    .out_x0   (grade_x0),
    .out_x1   (grade_x1)
  );

  always #5 clk = ~clk;

  // xorshift, so that every simulator draws the same inputs
  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // one 16-bit part: an extreme value in five of eight draws
  function automatic logic [15:0] part();
    logic [31:0] bits;
    bits = draw();
    case (bits[2:0])
      3'd0:    return 16'h8000;
      3'd1:    return 16'h7fff;
      3'd2:    return 16'h0000;
      3'd3:    return 16'hffff;
      3'd4:    return 16'h0001;
      default: return bits[31:16];
    endcase
  endfunction

  // 1.2's result of an input appears four edges after it, the grade's five
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[3:0], in_valid};
    release_late <= {release_x1, release_x0};
    if (valid_pipe[4]) begin
      compared = compared + 1;
      if ({grade_x1, grade_x0} !== release_late) begin
        mismatches = mismatches + 1;
        if (mismatches <= REPORTED) begin
          $display("mismatch at result %0d: 1.2 %h, grade %h", compared, release_late, {grade_x1, grade_x0});
        end
      end
    end
  end

  task automatic apply(input logic [31:0] a, input logic [31:0] b, input logic [4:0] k);
    @(negedge clk);
    in_valid = 1'b1;
    in_a = a;
    in_b = b;
    in_k = k;
    inputs = inputs + 1;
  endtask

  // each part drawn in a statement of its own, so that the order of draws is fixed
  initial begin
    logic signed [16:0] a_i;
    logic signed [16:0] b_i;
    logic [15:0]        part_a_i;
    logic [15:0]        part_a_q;
    logic [15:0]        part_b_i;
    logic [15:0]        part_b_q;
    logic [31:0]        bits;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int n = 0; n < RANDOM_INPUTS; n++) begin
      bits = draw();
      part_a_i = part();
      part_a_q = part();
      part_b_i = part();
      part_b_q = part();
      apply({part_a_q, part_a_i}, {part_b_q, part_b_i}, bits[4:0]);
    end

    // a - b = d with a and b in 16 bits
    for (int k = 0; k < 32; k++) begin
      for (int d = -MAX_DIFFERENCE; d <= MAX_DIFFERENCE; d++) begin
        a_i = (d >= 0) ? 17'sd32767 : -17'sd32768;
        b_i = a_i - 17'(d);
        part_a_q = part();
        part_b_q = part();
        apply({part_a_q, a_i[15:0]}, {part_b_q, b_i[15:0]}, 5'(k));
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    $display("butterfly inputs %0d, compared %0d, mismatches %0d", inputs, compared, mismatches);
    if (compared == inputs && mismatches == 0) begin
      $display("BUTTERFLY EQUAL");
    end else begin
      $display("BUTTERFLY DIFFERENT");
    end
    $finish;
  end

endmodule
