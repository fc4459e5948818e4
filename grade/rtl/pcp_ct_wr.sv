module pcp_ct_wr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        range_valid,
    input  logic [15:0] range_i,
    input  logic [15:0] range_q,
    input  logic [5:0]  range_gate,
    input  logic [5:0]  range_chirp,
    input  logic        range_half,
    input  logic        range_frame_last,
    input  logic [6:0]  range_frame_gates,
    output logic        write_valid,
    output logic        write_half,
    output logic        write_bank,
    output logic [9:0]  write_address,
    output logic        write_slot,
    output logic [31:0] write_data,
    output logic        half_ready,
    output logic        ready_half,
    output logic [6:0]  ready_gates
);

    logic request_clk;
    logic [6:0] frame_gates;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            half_ready <= 1'b0;
        end else begin
            write_valid <= range_valid;
            half_ready <= range_valid & range_frame_last;
        end
    end

    // bank by chirp parity, word {gate, chirp[5:2]}, slot chirp[0]
    pcp_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (range_valid),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        write_half <= range_half;
        write_bank <= ^range_chirp;
        write_address <= {range_gate, range_chirp[5:2]};
        write_slot <= range_chirp[0];
        write_data <= {range_q, range_i};
        frame_gates <= range_frame_gates;
    end

    // the engine may start on the half while this last write is in the port
    // register, which is safe because its first read reaches the memory later
    assign ready_half = write_half;
    assign ready_gates = frame_gates;

endmodule
