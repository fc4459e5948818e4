module pcp_combine #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic [LANES*28-1:0]  acc_i,
    input  logic [LANES*28-1:0]  acc_q,
    input  logic                 acc_valid,
    input  logic [3:0]           tag_shift,
    input  logic [5:0]           tag_gate,
    input  logic [5:0]           tag_chirp,
    input  logic                 tag_half,
    input  logic                 tag_frame_last,
    input  logic [6:0]           tag_frame_gates,

    output logic                 range_valid,
    output logic [15:0]          range_i,
    output logic [15:0]          range_q,
    output logic [5:0]           range_gate,
    output logic [5:0]           range_chirp,
    output logic                 range_half,
    output logic                 range_frame_last,
    output logic [6:0]           range_frame_gates,
    output logic                 range_saturated
);

    // lane sum with the rounding constant
    logic [27:0] round;
    logic [27:0] total_i;
    logic [27:0] total_q;

    assign round = (tag_shift == 4'd0) ? 28'd0 : 28'd1 << (tag_shift - 4'd1);

    // the exact sum fits 28 bits, so the adders may wrap
    always_comb begin
        total_i = round;
        total_q = round;
        for (int l = 0; l < LANES; l++) begin
            total_i = total_i + acc_i[l*28 +: 28];
            total_q = total_q + acc_q[l*28 +: 28];
        end
    end

    logic               sum_clk;
    logic               sum_valid;
    logic signed [27:0] sum_i;
    logic signed [27:0] sum_q;
    logic [3:0]         sum_shift;
    logic [20:0]        sum_tag;

    pcp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (acc_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_i <= total_i;
        sum_q <= total_q;
        sum_shift <= tag_shift;
        sum_tag <= {tag_gate, tag_chirp, tag_half, tag_frame_last, tag_frame_gates};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= acc_valid;
        end
    end

    // shift and saturate
    logic signed [27:0] shifted_i;
    logic signed [27:0] shifted_q;
    logic [15:0]        limited_i;
    logic [15:0]        limited_q;
    logic               saturated_i;
    logic               saturated_q;

    assign shifted_i = sum_i >>> sum_shift;
    assign shifted_q = sum_q >>> sum_shift;

    always_comb begin
        if (shifted_i > 28'sd32767) begin
            limited_i = 16'h7fff;
            saturated_i = 1'b1;
        end else if (shifted_i < -28'sd32768) begin
            limited_i = 16'h8000;
            saturated_i = 1'b1;
        end else begin
            limited_i = shifted_i[15:0];
            saturated_i = 1'b0;
        end
        if (shifted_q > 28'sd32767) begin
            limited_q = 16'h7fff;
            saturated_q = 1'b1;
        end else if (shifted_q < -28'sd32768) begin
            limited_q = 16'h8000;
            saturated_q = 1'b1;
        end else begin
            limited_q = shifted_q[15:0];
            saturated_q = 1'b0;
        end
    end

    logic range_clk;

    pcp_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
        range_i <= limited_i;
        range_q <= limited_q;
        range_saturated <= saturated_i | saturated_q;
        {range_gate, range_chirp, range_half, range_frame_last, range_frame_gates} <= sum_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            range_valid <= 1'b0;
        end else begin
            range_valid <= sum_valid;
        end
    end

endmodule
