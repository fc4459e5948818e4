module pcp_bfly (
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

    // rounding 2^13, less 2^(2j+17) for each row j of both products, whose sign bits are inverted
    localparam logic [30:0] CONSTANT_ROW = 31'h0000_2000 - 31'h2aaa_0000 - 31'h2aaa_0000;

    // negative flag of each booth digit
    localparam logic [20:0] NEGATE = {7{3'b100}};

    logic operand_valid;
    logic difference_valid;
    logic multiply_valid;
    logic product_valid;

    logic operand_clk;
    logic difference_clk;
    logic multiply_clk;
    logic product_clk;
    logic result_clk;

    logic signed [15:0] a_i;
    logic signed [15:0] a_q;
    logic signed [15:0] b_i;
    logic signed [15:0] b_q;
    logic [4:0]         operand_k;

    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [13:0] twiddle_real;
    logic signed [13:0] twiddle_imag;

    logic [31:0]        half_sum_d;
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic signed [13:0] weight_real;
    logic signed [13:0] weight_imag;
    logic               bypass;

    logic [20:0]        real_digits;
    logic [20:0]        imag_digits;
    logic [20:0]        negated_imag_digits;
    logic [57:0]        real_vectors;
    logic [57:0]        imag_vectors;

    logic [31:0]        half_sum_m;
    logic [30:2]        real_sum;
    logic [30:2]        real_carry;
    logic [30:2]        imag_sum;
    logic [30:2]        imag_carry;
    logic [30:2]        rounded_real;
    logic [30:2]        rounded_imag;

    logic [31:0]        half_sum_p;
    logic signed [16:0] scaled_real;
    logic signed [16:0] scaled_imag;
    logic [15:0]        result_real;
    logic [15:0]        result_imag;

    // stage valids, used only as clock enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            difference_valid <= 1'b0;
            multiply_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            difference_valid <= operand_valid;
            multiply_valid <= difference_valid;
            product_valid <= multiply_valid;
        end
    end

    // operand stage
    pcp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        a_i <= in_a[15:0];
        a_q <= in_a[31:16];
        b_i <= in_b[15:0];
        b_q <= in_b[31:16];
        operand_k <= in_k;
    end

    // radix-4 booth digits of a weight, {negative, two, one} each, digit j from bits 2j+1 to 2j-1
    function automatic logic [20:0] booth_digits(input logic [13:0] weight);
        logic [14:0] bits;
        bits = {weight, 1'b0};
        for (int digit = 0; digit < 7; digit++) begin
            booth_digits[3*digit] = bits[2*digit+1] ^ bits[2*digit];
            booth_digits[3*digit+1] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit])
                                      || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
            booth_digits[3*digit+2] = bits[2*digit+2];
        end
    endfunction

    // one partial product: digit times d, inverted when negative, with its sign bit inverted
    function automatic logic [17:0] booth_row(input logic [16:0] difference, input logic [2:0] digit);
        logic [17:0] multiple;
        multiple = digit[0] ? {difference[16], difference} : (digit[1] ? {difference, 1'b0} : 18'd0);
        multiple = multiple ^ {18{digit[2]}};
        booth_row = {!multiple[17], multiple[16:0]};
    endfunction

    // first * first weight + second * second weight + 2^13 in carry-save form modulo 2^31, {carry, sum}
    // from bit 2 up: carry bits 1:0 are always 0, so sum bits 1:0 never reach the rounded bits
    function automatic logic [57:0] product_sum(input logic [16:0] first, input logic [20:0] first_digits,
                                                input logic [16:0] second, input logic [20:0] second_digits);
        logic [30:0] rows [44];
        rows[14] = CONSTANT_ROW;
        rows[15] = 31'd0;
        for (int digit = 0; digit < 7; digit++) begin
            rows[digit] = 31'(booth_row(first, first_digits[3*digit +: 3])) << (2 * digit);
            rows[7+digit] = 31'(booth_row(second, second_digits[3*digit +: 3])) << (2 * digit);

            // a negative digit adds its 1 at bit 2j, where the constant row has no bits
            rows[14][2*digit] = first_digits[3*digit+2];
            rows[15][2*digit] = second_digits[3*digit+2];
        end

        // each carry-save adder takes the next three rows and appends two: six levels for 16 rows
        for (int adder = 0; adder < 14; adder++) begin
            rows[16+2*adder] = rows[3*adder] ^ rows[3*adder+1] ^ rows[3*adder+2];
            rows[17+2*adder] = ((rows[3*adder] & rows[3*adder+1]) | (rows[3*adder] & rows[3*adder+2])
                                | (rows[3*adder+1] & rows[3*adder+2])) << 1;
        end
        product_sum = {rows[43][30:2], rows[42][30:2]};
    endfunction

    // sum, difference and twiddle
    assign sum_i = a_i + b_i + 17'sd1;
    assign sum_q = a_q + b_q + 17'sd1;

    // entry 0 is zero: k = 0 takes the bypass below
    always_comb begin
        case (operand_k)
            5'd1:    twiddle_real = 14'sd8153;
            5'd2:    twiddle_real = 14'sd8035;
            5'd3:    twiddle_real = 14'sd7839;
            5'd4:    twiddle_real = 14'sd7568;
            5'd5:    twiddle_real = 14'sd7225;
            5'd6:    twiddle_real = 14'sd6811;
            5'd7:    twiddle_real = 14'sd6333;
            5'd8:    twiddle_real = 14'sd5793;
            5'd9:    twiddle_real = 14'sd5197;
            5'd10:   twiddle_real = 14'sd4551;
            5'd11:   twiddle_real = 14'sd3862;
            5'd12:   twiddle_real = 14'sd3135;
            5'd13:   twiddle_real = 14'sd2378;
            5'd14:   twiddle_real = 14'sd1598;
            5'd15:   twiddle_real = 14'sd803;
            5'd16:   twiddle_real = 14'sd0;
            5'd17:   twiddle_real = -14'sd803;
            5'd18:   twiddle_real = -14'sd1598;
            5'd19:   twiddle_real = -14'sd2378;
            5'd20:   twiddle_real = -14'sd3135;
            5'd21:   twiddle_real = -14'sd3862;
            5'd22:   twiddle_real = -14'sd4551;
            5'd23:   twiddle_real = -14'sd5197;
            5'd24:   twiddle_real = -14'sd5793;
            5'd25:   twiddle_real = -14'sd6333;
            5'd26:   twiddle_real = -14'sd6811;
            5'd27:   twiddle_real = -14'sd7225;
            5'd28:   twiddle_real = -14'sd7568;
            5'd29:   twiddle_real = -14'sd7839;
            5'd30:   twiddle_real = -14'sd8035;
            5'd31:   twiddle_real = -14'sd8153;
            default: twiddle_real = 14'sd0;
        endcase
    end

    always_comb begin
        case (operand_k)
            5'd1:    twiddle_imag = -14'sd803;
            5'd2:    twiddle_imag = -14'sd1598;
            5'd3:    twiddle_imag = -14'sd2378;
            5'd4:    twiddle_imag = -14'sd3135;
            5'd5:    twiddle_imag = -14'sd3862;
            5'd6:    twiddle_imag = -14'sd4551;
            5'd7:    twiddle_imag = -14'sd5197;
            5'd8:    twiddle_imag = -14'sd5793;
            5'd9:    twiddle_imag = -14'sd6333;
            5'd10:   twiddle_imag = -14'sd6811;
            5'd11:   twiddle_imag = -14'sd7225;
            5'd12:   twiddle_imag = -14'sd7568;
            5'd13:   twiddle_imag = -14'sd7839;
            5'd14:   twiddle_imag = -14'sd8035;
            5'd15:   twiddle_imag = -14'sd8153;
            5'd16:   twiddle_imag = -14'sd8192;
            5'd17:   twiddle_imag = -14'sd8153;
            5'd18:   twiddle_imag = -14'sd8035;
            5'd19:   twiddle_imag = -14'sd7839;
            5'd20:   twiddle_imag = -14'sd7568;
            5'd21:   twiddle_imag = -14'sd7225;
            5'd22:   twiddle_imag = -14'sd6811;
            5'd23:   twiddle_imag = -14'sd6333;
            5'd24:   twiddle_imag = -14'sd5793;
            5'd25:   twiddle_imag = -14'sd5197;
            5'd26:   twiddle_imag = -14'sd4551;
            5'd27:   twiddle_imag = -14'sd3862;
            5'd28:   twiddle_imag = -14'sd3135;
            5'd29:   twiddle_imag = -14'sd2378;
            5'd30:   twiddle_imag = -14'sd1598;
            5'd31:   twiddle_imag = -14'sd803;
            default: twiddle_imag = 14'sd0;
        endcase
    end

    pcp_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    // (a + b + 1) >> 1 always fits 16 bits, so the sum needs no saturation
    always_ff @(posedge difference_clk) begin
        half_sum_d <= {sum_q[16:1], sum_i[16:1]};
        difference_i <= a_i - b_i;
        difference_q <= a_q - b_q;
        weight_real <= twiddle_real;
        weight_imag <= twiddle_imag;
        bypass <= operand_k == 5'd0;
    end

    // twiddle +1 (k = 0) is the top digit +2 on the zero real weight of the table: d * 2^13
    assign real_digits = booth_digits(weight_real) | {1'b0, bypass, 19'd0};
    assign imag_digits = booth_digits(weight_imag);
    assign negated_imag_digits = imag_digits ^ NEGATE;

    // complex product with the rounding term, up to the carry-propagate adds
    assign real_vectors = product_sum(difference_i, real_digits, difference_q, negated_imag_digits);
    assign imag_vectors = product_sum(difference_i, imag_digits, difference_q, real_digits);

    // the scaling path is cut here, between the carry-save tree and the carry-propagate adder
    pcp_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    // carry-save products
    always_ff @(posedge multiply_clk) begin
        half_sum_m <= half_sum_d;
        real_sum <= real_vectors[28:0];
        real_carry <= real_vectors[57:29];
        imag_sum <= imag_vectors[28:0];
        imag_carry <= imag_vectors[57:29];
    end

    // carry-propagate adds: the tree holds the rounding term, so this rounds half up at 2^-14
    assign rounded_real = real_sum + real_carry;
    assign rounded_imag = imag_sum + imag_carry;

    pcp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        half_sum_p <= half_sum_m;
        scaled_real <= rounded_real[30:14];
        scaled_imag <= rounded_imag[30:14];
    end

    // saturate
    always_comb begin
        if (scaled_real[16] != scaled_real[15]) begin
            result_real = scaled_real[16] ? 16'h8000 : 16'h7fff;
        end else begin
            result_real = scaled_real[15:0];
        end
    end

    always_comb begin
        if (scaled_imag[16] != scaled_imag[15]) begin
            result_imag = scaled_imag[16] ? 16'h8000 : 16'h7fff;
        end else begin
            result_imag = scaled_imag[15:0];
        end
    end

    pcp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        out_x0 <= half_sum_p;
        out_x1 <= {result_imag, result_real};
    end

endmodule
