// ============================================================================
// rupa_fft_multiplier.sv    Sum of two Booth products, two stages
// ============================================================================

module rupa_fft_multiplier (
    input  logic        clk,
    input  logic [17:0] first_value,
    input  logic [7:0]  first_one,
    input  logic [7:0]  first_two,
    input  logic [7:0]  first_negative,
    input  logic [17:0] second_value,
    input  logic [7:0]  second_one,
    input  logic [7:0]  second_two,
    input  logic [7:0]  second_negative,
    output logic [19:0] product_high,
    output logic        product_sticky
);

    localparam int WIDTH = 34;
    localparam int ROWS  = 19;

    // Each row is stored as {~sign, low 18 bits}, and the sign correction of
    // all sixteen rows is the constant -2^19 * (4^8 - 1) / 3.
    localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-(64'sd1 <<< 19) * 64'sd21845);

    logic [WIDTH-1:0] row [ROWS];
    logic [WIDTH-1:0] first_carry_in;
    logic [WIDTH-1:0] second_carry_in;

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    function automatic logic [WIDTH-1:0] booth_row(
        input logic [17:0] value,
        input logic        one,
        input logic        two,
        input logic        negative,
        input int          position
    );
        logic [18:0] selected;
        logic [18:0] inverted;
        selected = ({19{one}} & {value[17], value}) | ({19{two}} & {value, 1'b0});
        inverted = selected ^ {19{negative}};
        return WIDTH'({~inverted[18], inverted[17:0]}) << (2 * position);
    endfunction

    // Rows of equal weight from the two products sit next to each other, which
    // gives the smallest tree after constant propagation.
    always_comb begin
        first_carry_in = '0;
        second_carry_in = '0;
        for (int digit = 0; digit < 8; digit++) begin
            row[3 + 2 * digit] = booth_row(first_value, first_one[digit], first_two[digit], first_negative[digit], digit);
            row[4 + 2 * digit] = booth_row(second_value, second_one[digit], second_two[digit], second_negative[digit], digit);
            first_carry_in[2 * digit] = first_negative[digit];
            second_carry_in[2 * digit] = second_negative[digit];
        end
        row[0] = first_carry_in;
        row[1] = second_carry_in;
        row[2] = SIGN_CORRECTION;
    end

    // ------------------------------------------------------------------------
    // Carry-save tree, 19 rows to 2 in six levels
    // ------------------------------------------------------------------------

    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] first,
        input logic [WIDTH-1:0] second,
        input logic [WIDTH-1:0] third
    );
        logic [WIDTH-1:0] sum;
        logic [WIDTH-1:0] carry;
        sum = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    logic [WIDTH-1:0] level1 [13];
    logic [WIDTH-1:0] level2 [9];
    logic [WIDTH-1:0] level3 [6];
    logic [WIDTH-1:0] level4 [4];
    logic [WIDTH-1:0] level5 [3];
    logic [WIDTH-1:0] level6 [2];

    always_comb begin
        for (int group = 0; group < 6; group++) begin
            {level1[2*group+1], level1[2*group]} = compress(row[3*group], row[3*group+1], row[3*group+2]);
        end
        level1[12] = row[18];

        for (int group = 0; group < 4; group++) begin
            {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
        end
        level2[8] = level1[12];

        for (int group = 0; group < 3; group++) begin
            {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
        end

        for (int group = 0; group < 2; group++) begin
            {level4[2*group+1], level4[2*group]} = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
        end

        {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
        level5[2] = level4[3];

        {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    end

    // ------------------------------------------------------------------------
    // Carry-propagate add
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    logic [WIDTH-1:0] total;

    always_ff @(posedge clk) begin
        partial_sum <= level6[0];
        partial_carry <= level6[1];
    end

    assign total = partial_sum + partial_carry;

    always_ff @(posedge clk) begin
        product_high <= total[32:13];
        product_sticky <= |total[12:0];
    end

endmodule
