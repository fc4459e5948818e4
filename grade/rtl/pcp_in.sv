module pcp_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [31:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    input  logic        run,
    input  logic [6:0]  gates,
    input  logic [23:0] taps,
    input  logic [15:0] shifts,

    output logic        err_chirp_length,
    output logic        err_frame_length,
    output logic        err_type_change,
    output logic        err_out_of_frame,
    output logic        event_chirp,
    output logic        event_frame,
    output logic        event_dropped,
    output logic        frame_open,
    output logic [1:0]  free_halves,
    input  logic        half_release,

    output logic        issue_valid,
    input  logic        issue_ready,
    output logic [11:0] sample_i,
    output logic [11:0] sample_q,
    output logic [1:0]  chirp_type,
    output logic [5:0]  chirp_taps,
    output logic [3:0]  chirp_shift,
    output logic [5:0]  gate,
    output logic [5:0]  chirp,
    output logic        half,
    output logic        frame_last,
    output logic [6:0]  frame_gates
);

    // buffer entry: settings of the handshake cycle, flags and sample
    localparam int ENTRY_BITS = 46;

    logic                  take;
    logic [1:0]            port_type;
    logic [ENTRY_BITS-1:0] port_entry;

    assign take = s_axis_tvalid & s_axis_tready;
    assign port_type = s_axis_tdata[25:24];
    assign port_entry = {gates, shifts[port_type*4 +: 4], taps[port_type*6 +: 6], s_axis_tdata[28:0]};

    // two-entry buffer behind the registered tready
    logic                  head_valid;
    logic                  skid_valid;
    logic [ENTRY_BITS-1:0] head;
    logic [ENTRY_BITS-1:0] skid;
    logic                  pop;
    logic                  head_load;
    logic                  skid_load;
    logic                  head_valid_next;
    logic                  skid_valid_next;
    logic                  head_clk;
    logic                  skid_clk;

    assign head_load = (pop | ~head_valid) & (skid_valid | take);
    assign skid_load = take & head_valid & (skid_valid | ~pop);
    assign head_valid_next = (head_valid & ~pop) | skid_valid | take;
    assign skid_valid_next = skid_load | (skid_valid & ~pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_axis_tready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            skid_valid <= skid_valid_next;
            s_axis_tready <= ~skid_valid_next;
        end
    end

    pcp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (skid_valid) begin
            head <= skid;
        end else begin
            head <= port_entry;
        end
    end

    pcp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
        skid <= port_entry;
    end

    // head fields
    logic [11:0] head_i;
    logic [11:0] head_q;
    logic [1:0]  head_type;
    logic        head_soc;
    logic        head_eoc;
    logic        head_sof;
    logic [5:0]  head_taps;
    logic [3:0]  head_shift;
    logic [6:0]  head_gates;

    assign head_i = head[11:0];
    assign head_q = head[23:12];
    assign head_type = head[25:24];
    assign head_soc = head[26];
    assign head_eoc = head[27];
    assign head_sof = head[28];
    assign head_taps = head[34:29];
    assign head_shift = head[38:35];
    assign head_gates = head[45:39];

    // frame state
    logic       half_held;
    logic       current_half;
    logic [1:0] free_count;
    logic [5:0] chirp_count;
    logic [5:0] gate_count;
    logic [1:0] current_type;
    logic [6:0] current_gates;
    logic [5:0] current_taps;
    logic [3:0] current_shift;

    // checks, in the order of the specification
    logic starts_frame;
    logic chirp_start;
    logic last_gate;
    logic order_error;
    logic soc_error;
    logic type_error;
    logic end_error;
    logic accept;
    logic blocked;
    logic output_free;
    logic take_half;
    logic completes_frame;

    assign starts_frame = head_sof & head_soc;
    assign chirp_start = starts_frame | (gate_count == 6'd0);
    assign last_gate = starts_frame ? (head_gates == 7'd1) : (7'(gate_count) + 7'd1 == current_gates);
    assign order_error = ~starts_frame & frame_open & (head_sof | (gate_count == 6'd0)) & ~head_soc;
    assign soc_error = ~starts_frame & frame_open & (gate_count != 6'd0) & head_soc;
    assign type_error = ~starts_frame & frame_open & (gate_count != 6'd0) & ~head_sof & (head_type != current_type);
    assign end_error = (starts_frame | (frame_open & ~order_error & ~soc_error & ~type_error)) & (head_eoc != last_gate);
    assign accept = (starts_frame | frame_open) & ~order_error & ~soc_error & ~type_error & ~end_error;

    // a frame's first sample waits for run and a free half
    assign blocked = starts_frame & (~run | (~half_held & (free_count == 2'd0)));
    assign output_free = ~issue_valid | issue_ready;
    assign pop = head_valid & (~accept | (output_free & ~blocked));

    assign take_half = pop & accept & starts_frame & ~half_held;
    assign completes_frame = ~starts_frame & head_eoc & (chirp_count == 6'd63);

    logic state_clk;

    pcp_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            half_held <= 1'b0;
            current_half <= 1'b1;
            chirp_count <= '0;
            gate_count <= '0;
            current_type <= '0;
            current_gates <= '0;
        end else if (accept) begin
            frame_open <= ~completes_frame;
            half_held <= ~completes_frame;
            if (take_half) begin
                current_half <= ~current_half;
            end
            if (starts_frame) begin
                current_gates <= head_gates;
            end
            if (chirp_start) begin
                current_type <= head_type;
            end
            if (head_eoc) begin
                gate_count <= '0;
                chirp_count <= starts_frame ? 6'd1 : chirp_count + 6'd1;
            end else begin
                gate_count <= starts_frame ? 6'd1 : gate_count + 6'd1;
                if (starts_frame) begin
                    chirp_count <= '0;
                end
            end
        end else begin
            frame_open <= 1'b0;
        end
    end

    // settings of the chirp
    logic chirp_load;
    logic chirp_clk;

    assign chirp_load = pop & accept & chirp_start;

    pcp_clock_gate u_chirp_gate (
        .clk         (clk),
        .enable      (chirp_load),
        .test_enable (scan_en),
        .gated_clk   (chirp_clk)
    );

    always_ff @(posedge chirp_clk) begin
        current_taps <= head_taps;
        current_shift <= head_shift;
    end

    // free halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= 2'd2;
        end else if (take_half & ~half_release) begin
            free_count <= free_count - 2'd1;
        end else if (half_release & ~take_half) begin
            free_count <= free_count + 2'd1;
        end
    end

    assign free_halves = free_count;

    // issue register
    logic issue_load;
    logic issue_clk;

    assign issue_load = pop & accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (issue_load) begin
            issue_valid <= 1'b1;
        end else if (issue_ready) begin
            issue_valid <= 1'b0;
        end
    end

    pcp_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_load),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        sample_i <= head_i;
        sample_q <= head_q;
        chirp_type <= head_type;
        chirp_taps <= chirp_start ? head_taps : current_taps;
        chirp_shift <= chirp_start ? head_shift : current_shift;
        gate <= starts_frame ? 6'd0 : gate_count;
        chirp <= starts_frame ? 6'd0 : chirp_count;
        half <= take_half ? ~current_half : current_half;
        frame_last <= completes_frame;
        frame_gates <= starts_frame ? head_gates : current_gates;
    end

    // status and count events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_chirp_length <= 1'b0;
            err_frame_length <= 1'b0;
            err_type_change <= 1'b0;
            err_out_of_frame <= 1'b0;
            event_chirp <= 1'b0;
            event_frame <= 1'b0;
            event_dropped <= 1'b0;
        end else begin
            err_chirp_length <= pop & (order_error | soc_error | end_error);
            err_frame_length <= pop & starts_frame & frame_open;
            err_type_change <= pop & type_error;
            err_out_of_frame <= pop & ~starts_frame & ~frame_open;
            event_chirp <= pop & accept & head_eoc;
            event_frame <= pop & accept & completes_frame;
            event_dropped <= pop & ~accept;
        end
    end

endmodule
