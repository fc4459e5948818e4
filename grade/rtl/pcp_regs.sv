module pcp_regs #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [7:0]  reg_address,
    input  logic [31:0] reg_write_data,
    output logic        reg_done,
    output logic [31:0] reg_read_data,

    output logic        run,
    output logic [6:0]  gates,
    output logic [23:0] taps,
    output logic [15:0] shifts,

    input  logic        err_chirp_length,
    input  logic        err_frame_length,
    input  logic        err_type_change,
    input  logic        err_out_of_frame,
    input  logic        event_chirp,
    input  logic        event_frame,
    input  logic        event_dropped,
    input  logic        frame_open,
    input  logic [1:0]  free_halves,
    input  logic        fft_busy,
    input  logic        event_spectrum,
    input  logic        event_saturated,

    output logic        coef_request,
    output logic        coef_write,
    output logic [1:0]  coef_type,
    output logic [5:0]  coef_tap,
    output logic [19:0] coef_write_data,
    input  logic        coef_done,
    input  logic [19:0] coef_read_data
);

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_CTRL = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS = 8'h02;
    localparam logic [7:0] ADDRESS_GATES = 8'h03;
    localparam logic [7:0] ADDRESS_TYPE0 = 8'h04;
    localparam logic [7:0] ADDRESS_COEF_ADDR = 8'h08;
    localparam logic [7:0] ADDRESS_COEF_DATA = 8'h09;
    localparam logic [7:0] ADDRESS_COUNTER0 = 8'h0A;

    localparam logic [31:0] ID_VALUE = {8'd3, 8'd64, 8'd40, 8'(LANES)};

    logic        write_access;
    logic        write_ctrl;
    logic        write_status;
    logic        write_gates;
    logic        write_coef_addr;
    logic        coef_access;
    logic        gates_clk;
    logic [6:0]  gates_field;
    logic [6:0]  gates_clamped;
    logic [3:0]  status_errors;
    logic [3:0]  status_set;
    logic [3:0]  status_clear;
    logic        status_saturation;
    logic        saturation_clear;
    logic        coef_addr_clk;
    logic        coef_addr_enable;
    logic [5:0]  tap_field;
    logic [5:0]  tap_clamped;
    logic        coef_data_clk;
    logic [4:0]  count_event;
    logic [31:0] counter_value [5];
    logic [31:0] register_data;

    assign write_access = reg_valid & reg_write;
    assign write_ctrl = write_access & (reg_address == ADDRESS_CTRL);
    assign write_status = write_access & (reg_address == ADDRESS_STATUS);
    assign write_gates = write_access & (reg_address == ADDRESS_GATES);
    assign write_coef_addr = write_access & (reg_address == ADDRESS_COEF_ADDR);
    assign coef_access = reg_valid & (reg_address == ADDRESS_COEF_DATA);

    // ctrl
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
        end else if (write_ctrl) begin
            run <= reg_write_data[0];
        end
    end

    // status, set wins over clear
    assign status_set = {err_out_of_frame, err_type_change, err_frame_length, err_chirp_length};
    assign status_clear = write_status ? reg_write_data[3:0] : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_errors <= 4'b0000;
        end else begin
            status_errors <= status_set | (status_errors & ~status_clear);
        end
    end

    // saturation flag, set by the event that SATURATED counts
    assign saturation_clear = write_status & reg_write_data[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_saturation <= 1'b0;
        end else begin
            status_saturation <= event_saturated | (status_saturation & ~saturation_clear);
        end
    end

    // gates, clamped to 1..64
    assign gates_field = reg_write_data[6:0];

    always_comb begin
        if (gates_field == 7'd0) begin
            gates_clamped = 7'd1;
        end else if (gates_field > 7'd64) begin
            gates_clamped = 7'd64;
        end else begin
            gates_clamped = gates_field;
        end
    end

    pcp_clock_gate u_gates_gate (
        .clk         (clk),
        .enable      (write_gates),
        .test_enable (scan_en),
        .gated_clk   (gates_clk)
    );

    always_ff @(posedge gates_clk or negedge rst_n) begin
        if (!rst_n) begin
            gates <= 7'd64;
        end else begin
            gates <= gates_clamped;
        end
    end

    // chirp types: taps clamped to 1..40, shift
    for (genvar t = 0; t < 4; t++) begin : gen_type
        logic       write_type;
        logic       type_clk;
        logic [5:0] taps_field;
        logic [5:0] taps_clamped;
        logic [5:0] type_taps;
        logic [3:0] type_shift;

        assign write_type = write_access & (reg_address == ADDRESS_TYPE0 + 8'(t));
        assign taps_field = reg_write_data[5:0];

        always_comb begin
            if (taps_field == 6'd0) begin
                taps_clamped = 6'd1;
            end else if (taps_field > 6'd40) begin
                taps_clamped = 6'd40;
            end else begin
                taps_clamped = taps_field;
            end
        end

        pcp_clock_gate u_type_gate (
            .clk         (clk),
            .enable      (write_type),
            .test_enable (scan_en),
            .gated_clk   (type_clk)
        );

        always_ff @(posedge type_clk or negedge rst_n) begin
            if (!rst_n) begin
                type_taps <= 6'd40;
                type_shift <= 4'd0;
            end else begin
                type_taps <= taps_clamped;
                type_shift <= reg_write_data[11:8];
            end
        end

        assign taps[6*t +: 6] = type_taps;
        assign shifts[4*t +: 4] = type_shift;
    end

    // coefficient address, clamped, advanced by every coefficient access
    assign tap_field = reg_write_data[5:0];
    assign tap_clamped = (tap_field > 6'd39) ? 6'd39 : tap_field;
    assign coef_addr_enable = write_coef_addr | coef_done;

    pcp_clock_gate u_coef_addr_gate (
        .clk         (clk),
        .enable      (coef_addr_enable),
        .test_enable (scan_en),
        .gated_clk   (coef_addr_clk)
    );

    always_ff @(posedge coef_addr_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_tap <= 6'd0;
            coef_type <= 2'd0;
        end else if (write_coef_addr) begin
            coef_tap <= tap_clamped;
            coef_type <= reg_write_data[9:8];
        end else if (coef_tap == 6'd39) begin
            coef_tap <= 6'd0;
            coef_type <= coef_type + 2'd1;
        end else begin
            coef_tap <= coef_tap + 6'd1;
        end
    end

    // coefficient access request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_request <= 1'b0;
        end else if (coef_access) begin
            coef_request <= 1'b1;
        end else if (coef_done) begin
            coef_request <= 1'b0;
        end
    end

    // The write data is copied here because the port may load its next
    // payload while a withdrawn access is still pending.
    pcp_clock_gate u_coef_data_gate (
        .clk         (clk),
        .enable      (coef_access),
        .test_enable (scan_en),
        .gated_clk   (coef_data_clk)
    );

    always_ff @(posedge coef_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_write <= 1'b0;
        end else begin
            coef_write <= reg_write;
        end
    end

    always_ff @(posedge coef_data_clk) begin
        coef_write_data <= {reg_write_data[25:16], reg_write_data[9:0]};
    end

    // counters: an event in the cycle of the clearing write is counted
    assign count_event = {event_saturated, event_dropped, event_spectrum, event_frame, event_chirp};

    for (genvar c = 0; c < 5; c++) begin : gen_counter
        logic        clear;
        logic        counter_enable;
        logic        counter_clk;
        logic [31:0] count;

        assign clear = write_access & (reg_address == ADDRESS_COUNTER0 + 8'(c));
        assign counter_enable = clear | count_event[c];

        pcp_clock_gate u_counter_gate (
            .clk         (clk),
            .enable      (counter_enable),
            .test_enable (scan_en),
            .gated_clk   (counter_clk)
        );

        always_ff @(posedge counter_clk or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else if (clear) begin
                count <= {31'd0, count_event[c]};
            end else begin
                count <= count + 32'd1;
            end
        end

        assign counter_value[c] = count;
    end

    // read multiplexer
    always_comb begin
        register_data = '0;
        case (reg_address)
            ADDRESS_ID: register_data = ID_VALUE;
            ADDRESS_CTRL: register_data[0] = run;
            ADDRESS_STATUS: register_data[11:0] = {free_halves, fft_busy, frame_open, 3'b000, status_saturation, status_errors};
            ADDRESS_GATES: register_data[6:0] = gates;
            8'h04: register_data[11:0] = {shifts[3:0], 2'b00, taps[5:0]};
            8'h05: register_data[11:0] = {shifts[7:4], 2'b00, taps[11:6]};
            8'h06: register_data[11:0] = {shifts[11:8], 2'b00, taps[17:12]};
            8'h07: register_data[11:0] = {shifts[15:12], 2'b00, taps[23:18]};
            ADDRESS_COEF_ADDR: register_data[9:0] = {coef_type, 2'b00, coef_tap};
            8'h0A: register_data = counter_value[0];
            8'h0B: register_data = counter_value[1];
            8'h0C: register_data = counter_value[2];
            8'h0D: register_data = counter_value[3];
            8'h0E: register_data = counter_value[4];
            default: register_data = '0;
        endcase
    end

    // done in the access cycle, or with the coefficient
    assign reg_done = (reg_valid & (reg_address != ADDRESS_COEF_DATA)) | coef_done;

    always_comb begin
        if (coef_done) begin
            reg_read_data = {6'd0, coef_read_data[19:10], 6'd0, coef_read_data[9:0]};
        end else begin
            reg_read_data = register_data;
        end
    end

endmodule
