module ct_mem_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic        write_half,
    input  logic        write_bank,
    input  logic [9:0]  write_address,
    input  logic        write_slot,
    input  logic [31:0] write_data,
    input  logic        half_ready,
    input  logic        ready_half,
    input  logic [6:0]  ready_gates,
    output logic        half_release,
    output logic        fft_busy,
    output logic        bfly_valid,
    output logic [31:0] operand_a,
    output logic [31:0] operand_b,
    output logic [4:0]  bfly_k,
    input  logic [31:0] bfly_x0,
    input  logic [31:0] bfly_x1,
    output logic        bin_valid,
    output logic [31:0] bin_entry,
    output logic        bin_last,
    output logic [7:0]  bin_user,
    input  logic        credit_return
);

    logic        fft_active;
    logic        fft_half;
    logic [1:0]  engine_enable;
    logic        engine_write;
    logic [9:0]  engine_address0;
    logic [9:0]  engine_address1;
    logic [63:0] engine_write_data0;
    logic [63:0] engine_write_data1;
    logic [63:0] engine_read_data0;
    logic [63:0] engine_read_data1;
    logic [31:0] bfly_a;
    logic [31:0] bfly_b;
    logic [31:0] bin_data;
    logic        operand_clk;
    logic        entry_clk;

    // corner-turn memory and engine as dongying_pcp connects them
    pcp_ct_mem u_ct_mem (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .write_valid        (write_valid),
        .write_half         (write_half),
        .write_bank         (write_bank),
        .write_address      (write_address),
        .write_slot         (write_slot),
        .write_data         (write_data),
        .fft_active         (fft_active),
        .fft_half           (fft_half),
        .engine_enable      (engine_enable),
        .engine_write       (engine_write),
        .engine_address0    (engine_address0),
        .engine_address1    (engine_address1),
        .engine_write_data0 (engine_write_data0),
        .engine_write_data1 (engine_write_data1),
        .engine_read_data0  (engine_read_data0),
        .engine_read_data1  (engine_read_data1)
    );

    pcp_fft_seq u_fft_seq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .half_ready         (half_ready),
        .ready_half         (ready_half),
        .ready_gates        (ready_gates),
        .half_release       (half_release),
        .fft_busy           (fft_busy),
        .fft_active         (fft_active),
        .fft_half           (fft_half),
        .engine_enable      (engine_enable),
        .engine_write       (engine_write),
        .engine_address0    (engine_address0),
        .engine_address1    (engine_address1),
        .engine_write_data0 (engine_write_data0),
        .engine_write_data1 (engine_write_data1),
        .engine_read_data0  (engine_read_data0),
        .engine_read_data1  (engine_read_data1),
        .bfly_valid         (bfly_valid),
        .bfly_a             (bfly_a),
        .bfly_b             (bfly_b),
        .bfly_k             (bfly_k),
        .bfly_x0            (bfly_x0),
        .bfly_x1            (bfly_x1),
        .bin_valid          (bin_valid),
        .bin_data           (bin_data),
        .bin_last           (bin_last),
        .bin_user           (bin_user),
        .credit_return      (credit_return)
    );

    // The engine's data outputs follow the result register in every cycle, valid or not, so
    // they are compared where pcp_bfly and pcp_out take them: in a register loaded on the valid.
    pcp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (bfly_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_a <= bfly_a;
        operand_b <= bfly_b;
    end

    pcp_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (bin_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        bin_entry <= bin_data;
    end

endmodule
