// ============================================================================
// rupa_power_adder.sv    Kogge-Stone adder for the power pipeline
// ============================================================================

module rupa_power_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] left,
    input  logic [WIDTH-1:0] right,
    output logic [WIDTH-1:0] sum,
    output logic             carry
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] generate_term  [LEVELS+1];
    logic [WIDTH-1:0] propagate_term [LEVELS+1];

    assign generate_term[0]  = left & right;
    assign propagate_term[0] = left ^ right;

    // Prefix levels
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int DISTANCE = 1 << (level - 1);
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            if (bit_index >= DISTANCE) begin : g_combine
                assign generate_term[level][bit_index]  = generate_term[level-1][bit_index]
                                                        | (propagate_term[level-1][bit_index] & generate_term[level-1][bit_index-DISTANCE]);
                assign propagate_term[level][bit_index] = propagate_term[level-1][bit_index] & propagate_term[level-1][bit_index-DISTANCE];
            end else begin : g_pass
                assign generate_term[level][bit_index]  = generate_term[level-1][bit_index];
                assign propagate_term[level][bit_index] = propagate_term[level-1][bit_index];
            end
        end
    end

    // Sum bits
    assign sum   = propagate_term[0] ^ {generate_term[LEVELS][WIDTH-2:0], 1'b0};
    assign carry = generate_term[LEVELS][WIDTH-1];

endmodule
