// ============================================================================
// rupa_power_square.sv    Tone power I*I + Q*Q in carry-save form
// ============================================================================

module rupa_power_square (
    input  logic [31:0] folded,
    output logic [31:0] partial_rows [4]
);

    localparam int ROWS = 16;

    logic [31:0] rows [2][ROWS];

    // Each half holds a sign and the low 15 bits of x, inverted when x is
    // negative. With y = ~x for a negative x, x*x = y*y + sign*(2y + 1) and
    // every row stays unsigned.
    for (genvar part = 0; part < 2; part++) begin : g_part
        logic        sign;
        logic [14:0] magnitude;
        logic [31:0] wide;
        assign sign      = folded[16*part+15];
        assign magnitude = folded[16*part+14 -: 15];
        assign wide      = 32'(magnitude);

        // Square of the magnitude, one row per bit
        for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_row
            logic [31:0] upper;
            logic [31:0] diagonal;
            assign upper    = (wide >> (bit_index + 1)) << (2 * bit_index + 2);
            assign diagonal = 32'(1) << (2 * bit_index);
            assign rows[part][bit_index] = {32{magnitude[bit_index]}} & (upper | diagonal);
        end

        // Sign correction
        assign rows[part][15] = {32{sign}} & {16'b0, magnitude, 1'b1};

        // Each square is reduced on its own, so the tree is two levels shorter
        // than one over both, and the four rows are registered before the rest
        rupa_power_compress #(
            .WIDTH (32),
            .ROWS  (ROWS)
        ) u_compress (
            .rows      (rows[part]),
            .sum_row   (partial_rows[2*part]),
            .carry_row (partial_rows[2*part+1])
        );
    end

endmodule
