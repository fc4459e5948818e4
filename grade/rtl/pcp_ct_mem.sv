module pcp_ct_mem (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        write_valid,
    input  logic        write_half,
    input  logic        write_bank,
    input  logic [9:0]  write_address,
    input  logic        write_slot,
    input  logic [31:0] write_data,
    input  logic        fft_active,
    input  logic        fft_half,
    input  logic [1:0]  engine_enable,
    input  logic        engine_write,
    input  logic [9:0]  engine_address0,
    input  logic [9:0]  engine_address1,
    input  logic [63:0] engine_write_data0,
    input  logic [63:0] engine_write_data1,
    output logic [63:0] engine_read_data0,
    output logic [63:0] engine_read_data1
);

    logic [3:0]  read_pending;
    logic [63:0] capture [4];
    logic        capture_valid;
    logic        capture_half;
    logic        result_clk;

    for (genvar index = 0; index < 4; index++) begin : gen_sram
        localparam int HALF = index / 2;
        localparam int BANK = index % 2;

        logic        engine_owned;
        logic        writer_hit;
        logic        request;
        logic        request_write;
        logic [9:0]  next_address;
        logic [63:0] next_data;
        logic [1:0]  next_mask;

        logic        sram_enable;
        logic        sram_write;
        logic [9:0]  sram_address;
        logic [63:0] sram_data;
        logic [1:0]  sram_mask;
        logic [63:0] sram_bit_mask;
        logic [63:0] sram_data_out;

        logic        pending;
        logic [63:0] captured;

        logic        address_clk;
        logic        data_clk;
        logic        capture_clk;

        // port owner: the engine holds its half, the writer the other
        assign engine_owned = fft_active && (fft_half == 1'(HALF));
        assign writer_hit = write_valid && (write_half == 1'(HALF)) && (write_bank == 1'(BANK));

        always_comb begin
            if (engine_owned) begin
                request = engine_enable[BANK];
                request_write = engine_enable[BANK] && engine_write;
                next_address = (BANK == 1) ? engine_address1 : engine_address0;
                next_data = (BANK == 1) ? engine_write_data1 : engine_write_data0;
                next_mask = 2'b11;
            end else begin
                request = writer_hit;
                request_write = writer_hit;
                next_address = write_address;
                next_data = {write_data, write_data};
                next_mask = {write_slot, !write_slot};
            end
        end

        // sram input registers beside the pins
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                sram_enable <= 1'b0;
                sram_write <= 1'b0;
            end else begin
                sram_enable <= request;
                sram_write <= request_write;
            end
        end

        pcp_clock_gate u_address_gate (
            .clk         (clk),
            .enable      (request),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk) begin
            sram_address <= next_address;
        end

        pcp_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (request_write),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            sram_data <= next_data;
            sram_mask <= next_mask;
        end

        assign sram_bit_mask = {{32{sram_mask[1]}}, {32{sram_mask[0]}}};

        pcp_sram_1024x64 u_sram (
            .clk      (clk),
            .enable   (sram_enable),
            .write    (sram_write),
            .address  (sram_address),
            .data_in  (sram_data),
            .bit_mask (sram_bit_mask),
            .data_out (sram_data_out)
        );

        // capture at the pins: no logic between data out and these flops
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending <= 1'b0;
            end else begin
                pending <= sram_enable && !sram_write;
            end
        end

        pcp_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (pending),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= sram_data_out;
        end

        assign read_pending[index] = pending;
        assign capture[index] = captured;
    end

    // half select one register after the capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
            capture_half <= 1'b0;
        end else begin
            capture_valid <= |read_pending;
            if (|read_pending) begin
                capture_half <= read_pending[2] | read_pending[3];
            end
        end
    end

    pcp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (capture_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        engine_read_data0 <= capture_half ? capture[2] : capture[0];
        engine_read_data1 <= capture_half ? capture[3] : capture[1];
    end

endmodule
