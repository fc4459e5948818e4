module pcp_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [23:0] sample,
    input  logic [19:0] coefficient,
    input  logic        lane_valid,
    input  logic        tap_enable,
    input  logic        first_step,
    input  logic        last_step,
    output logic [27:0] acc_i,
    output logic [27:0] acc_q,
    output logic        acc_valid
);

    // operand stage
    logic               operand_enable;
    logic               operand_clk;
    logic               operand_valid;
    logic               operand_tap;
    logic               operand_first;
    logic               operand_last;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [9:0]  coefficient_i;
    logic signed [9:0]  coefficient_q;

    // a tap outside the filter or before the chirp loads nothing
    assign operand_enable = lane_valid & tap_enable;

    pcp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        sample_i <= sample[11:0];
        sample_q <= sample[23:12];
        coefficient_i <= coefficient[9:0];
        coefficient_q <= coefficient[19:10];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_tap <= 1'b0;
            operand_first <= 1'b0;
            operand_last <= 1'b0;
        end else begin
            operand_valid <= lane_valid;
            operand_tap <= tap_enable;
            operand_first <= first_step;
            operand_last <= last_step;
        end
    end

    // product stage
    logic               product_enable;
    logic               product_clk;
    logic               product_valid;
    logic               product_tap;
    logic               product_first;
    logic               product_last;
    logic signed [22:0] product_i;
    logic signed [22:0] product_q;

    assign product_enable = operand_valid & operand_tap;

    pcp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_i <= sample_i * coefficient_i - sample_q * coefficient_q;
        product_q <= sample_i * coefficient_q + sample_q * coefficient_i;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_tap <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= operand_valid;
            product_tap <= operand_tap;
            product_first <= operand_first;
            product_last <= operand_last;
        end
    end

    // accumulate, one cycle
    logic        accumulate_enable;
    logic        accumulate_clk;
    logic [27:0] addend_i;
    logic [27:0] addend_q;
    logic [27:0] sum_i;
    logic [27:0] sum_q;

    // a skipped tap holds the sum, except on the first step, which clears it
    assign accumulate_enable = product_valid & (product_tap | product_first);

    assign addend_i = 28'(product_i);
    assign addend_q = 28'(product_q);

    // prefix adders for the one-cycle accumulate
    pcp_prefix_adder #(
        .WIDTH (28)
    ) u_adder_i (
        .a   (acc_i),
        .b   (addend_i),
        .sum (sum_i)
    );

    pcp_prefix_adder #(
        .WIDTH (28)
    ) u_adder_q (
        .a   (acc_q),
        .b   (addend_q),
        .sum (sum_q)
    );

    pcp_clock_gate u_accumulate_gate (
        .clk         (clk),
        .enable      (accumulate_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        if (product_first) begin
            acc_i <= addend_i & {28{product_tap}};
            acc_q <= addend_q & {28{product_tap}};
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= product_valid & product_last;
        end
    end

endmodule
