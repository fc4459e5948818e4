module pcp_prefix_adder #(
    parameter int WIDTH = 28
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic [WIDTH-1:0] sum
);

    // kogge-stone: level k joins groups 2^(k-1) bits apart
    function automatic int prefix_levels(int width);
        int levels;
        levels = 1;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [LEVELS:0][WIDTH-1:0] group_generate;
    logic [LEVELS-1:0][WIDTH-1:0] group_propagate;

    // bit generate and propagate
    assign half_sum = a ^ b;
    assign group_generate[0] = a & b;
    assign group_propagate[0] = half_sum;

    // prefix levels
    for (genvar k = 1; k <= LEVELS; k++) begin : gen_level
        localparam int DISTANCE = 1 << (k - 1);

        for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
            if (i >= DISTANCE) begin : gen_join
                assign group_generate[k][i] = group_generate[k-1][i] | (group_propagate[k-1][i] & group_generate[k-1][i-DISTANCE]);
            end else begin : gen_pass
                assign group_generate[k][i] = group_generate[k-1][i];
            end

            // A group that reaches bit 0 needs no propagate, as there is no
            // carry-in, and the last level needs none at all.
            if (k < LEVELS && i >= 2 * DISTANCE) begin : gen_propagate
                assign group_propagate[k][i] = group_propagate[k-1][i] & group_propagate[k-1][i-DISTANCE];
            end else if (k < LEVELS) begin : gen_no_propagate
                assign group_propagate[k][i] = 1'b0;
            end
        end
    end

    // sum, wrapping at WIDTH bits
    assign sum[0] = half_sum[0];

    for (genvar i = 1; i < WIDTH; i++) begin : gen_sum
        assign sum[i] = half_sum[i] ^ group_generate[LEVELS][i-1];
    end

endmodule
