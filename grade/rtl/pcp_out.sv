module pcp_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        bin_valid,
    input  logic [31:0] bin_data,
    input  logic        bin_last,
    input  logic [7:0]  bin_user,
    output logic        credit_return,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic [7:0]  m_axis_tuser,
    input  logic        m_axis_tready,
    output logic        event_spectrum
);

    // fft_seq holds one credit for each entry
    localparam int ENTRIES = 8;

    logic [40:0] entry [ENTRIES];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  count;
    logic        load_output;
    logic        output_clk;
    logic [40:0] head;

    // fifo entries
    for (genvar index = 0; index < ENTRIES; index++) begin : gen_entry
        logic entry_clk;
        logic [40:0] stored;

        pcp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (bin_valid && (write_pointer == 3'(index))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {bin_user, bin_last, bin_data};
        end

        assign entry[index] = stored;
    end

    assign head = entry[read_pointer];
    assign load_output = (count != 4'd0) && (!m_axis_tvalid || m_axis_tready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            m_axis_tvalid <= 1'b0;
            credit_return <= 1'b0;
            event_spectrum <= 1'b0;
        end else begin
            if (bin_valid) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (load_output) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, bin_valid} - {3'd0, load_output};
            m_axis_tvalid <= load_output || (m_axis_tvalid && !m_axis_tready);
            credit_return <= load_output;
            event_spectrum <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

    // stream output registers
    pcp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        m_axis_tdata <= head[31:0];
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
            m_axis_tuser <= 8'd0;
        end else begin
            m_axis_tlast <= head[32];
            m_axis_tuser <= head[40:33];
        end
    end

endmodule
