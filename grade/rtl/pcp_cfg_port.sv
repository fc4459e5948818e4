module pcp_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        reg_valid,
    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic [31:0] reg_read_data
);

    logic        request_in;
    logic        cfg_request_level;
    logic        ack_seen;
    logic        accept;
    logic        ack_rise;
    logic        payload_clk;
    logic        read_capture;
    logic        rdata_clk;
    logic        hold_write;
    logic [7:0]  hold_address;
    logic [31:0] hold_write_data;

    logic        request_seen;
    logic        start;
    logic        busy;
    logic        withdrawn;
    logic        ack_level;
    logic        read_hold_clk;
    logic [31:0] read_data_hold;

    // cfg side: request pin register
    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            request_in <= 1'b0;
        end else begin
            request_in <= cfg_req;
        end
    end

    // new request only once both acknowledges are low
    assign accept = request_in & ~cfg_ack & ~cfg_request_level & ~ack_seen;
    assign ack_rise = cfg_request_level & ack_seen;

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_request_level <= 1'b0;
        end else if (accept) begin
            cfg_request_level <= 1'b1;
        end else if (ack_rise) begin
            cfg_request_level <= 1'b0;
        end
    end

    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_ack <= 1'b0;
        end else if (ack_rise) begin
            cfg_ack <= 1'b1;
        end else if (!request_in) begin
            cfg_ack <= 1'b0;
        end
    end

    // payload hold, no reset
    // The master holds the payload pins until cfg_ack rises, so they are
    // sampled straight from the pins in the cycle that accepts the request.
    // Without a reset the core can still perform a request that it saw just
    // before a register-port reset with the right address and data.
    pcp_clock_gate u_payload_gate (
        .clk         (cfg_clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
        hold_write <= cfg_we;
        hold_address <= cfg_addr;
        hold_write_data <= cfg_wdata;
    end

    pcp_sync u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_rst_n),
        .d     (ack_level),
        .q     (ack_seen)
    );

    // read data capture
    assign read_capture = ack_rise & ~hold_write;

    pcp_clock_gate u_rdata_gate (
        .clk         (cfg_clk),
        .enable      (read_capture),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge cfg_rst_n) begin
        if (!cfg_rst_n) begin
            cfg_rdata <= '0;
        end else begin
            cfg_rdata <= read_data_hold;
        end
    end

    // core side: request synchronizer
    pcp_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_request_level),
        .q     (request_seen)
    );

    assign start = request_seen & ~busy & ~ack_level;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_valid <= 1'b0;
        end else begin
            reg_valid <= start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (reg_done) begin
            busy <= 1'b0;
        end
    end

    // A request level that falls before the acknowledge can only come from a
    // register-port reset. The access still completes but is not acknowledged,
    // so that a late acknowledge is never taken for the next request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            withdrawn <= 1'b0;
        end else if (reg_done) begin
            withdrawn <= 1'b0;
        end else if (busy && !request_seen) begin
            withdrawn <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level <= 1'b0;
        end else if (reg_done) begin
            ack_level <= request_seen & ~withdrawn;
        end else if (!request_seen) begin
            ack_level <= 1'b0;
        end
    end

    // read data hold, no reset
    pcp_clock_gate u_read_hold_gate (
        .clk         (clk),
        .enable      (reg_done),
        .test_enable (scan_en),
        .gated_clk   (read_hold_clk)
    );

    always_ff @(posedge read_hold_clk) begin
        read_data_hold <= reg_read_data;
    end

    // access strobe payload
    assign reg_write = hold_write;
    assign reg_address = hold_address;
    assign reg_write_data = hold_write_data;

endmodule
