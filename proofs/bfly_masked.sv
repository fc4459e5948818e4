module bfly_masked (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    input  logic [4:0]  in_k,
    output logic [31:0] out_x0,
    output logic [31:0] out_x1
);

    // operands held at 0 while in_valid is low
    pcp_bfly u_bfly (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_valid (in_valid),
        .in_a     (in_valid ? in_a : 32'd0),
        .in_b     (in_valid ? in_b : 32'd0),
        .in_k     (in_k),
        .out_x0   (out_x0),
        .out_x1   (out_x1)
    );

endmodule
