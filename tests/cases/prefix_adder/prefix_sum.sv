// the prefix adder at one width; the check writes a copy for each width with WIDTH's default replaced
module prefix_sum #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  pcp_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_adder (
    .a   (a),
    .b   (b),
    .sum (sum)
  );

endmodule
