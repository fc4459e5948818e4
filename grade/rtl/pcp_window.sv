module pcp_window #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic                  write_enable,
    input  logic [5:0]            write_entry,
    input  logic [23:0]           write_data,
    input  logic [LANES*6-1:0]    read_entry,
    output logic [LANES*24-1:0]   read_data
);

    localparam int ENTRIES = 40;

    logic [ENTRIES-1:0][23:0] entry_value;

    // entries, each behind its own clock gate
    for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
        logic entry_enable;
        logic entry_clk;
        logic [23:0] value;

        assign entry_enable = write_enable & (write_entry == 6'(e));

        pcp_clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_data;
        end

        assign entry_value[e] = value;
    end

    // read ports, and-or of the decoded entries
    for (genvar l = 0; l < LANES; l++) begin : gen_port
        logic [5:0] entry;
        logic [23:0] data;

        assign entry = read_entry[l*6 +: 6];

        always_comb begin
            data = '0;
            for (int e = 0; e < ENTRIES; e++) begin
                data = data | ({24{entry == 6'(e)}} & entry_value[e]);
            end
        end

        assign read_data[l*24 +: 24] = data;
    end

endmodule
