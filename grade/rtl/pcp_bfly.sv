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

    logic operand_valid;
    logic difference_valid;
    logic product_valid;

    logic operand_clk;
    logic difference_clk;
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

    logic signed [29:0] bypass_real;
    logic signed [29:0] bypass_imag;
    logic signed [30:0] rounded_real;
    logic signed [30:0] rounded_imag;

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
            product_valid <= 1'b0;
        end else begin
            operand_valid <= in_valid;
            difference_valid <= operand_valid;
            product_valid <= difference_valid;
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

    // twiddle +1 adds d * 2^13 beside the multipliers; its table weights are zero
    assign bypass_real = bypass ? {difference_i, 13'd0} : 30'sd0;
    assign bypass_imag = bypass ? {difference_q, 13'd0} : 30'sd0;

    // complex product, round half up at 2^-14
    assign rounded_real = difference_i * weight_real - difference_q * weight_imag + bypass_real + 31'sd8192;
    assign rounded_imag = difference_i * weight_imag + difference_q * weight_real + bypass_imag + 31'sd8192;

    pcp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (difference_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        half_sum_p <= half_sum_d;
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
