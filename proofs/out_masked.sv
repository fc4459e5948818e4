module out_masked (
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

    // bin data held at 0 while bin_valid is low
    pcp_out u_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .bin_valid      (bin_valid),
        .bin_data       (bin_valid ? bin_data : 32'd0),
        .bin_last       (bin_last),
        .bin_user       (bin_user),
        .credit_return  (credit_return),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tready  (m_axis_tready),
        .event_spectrum (event_spectrum)
    );

endmodule
