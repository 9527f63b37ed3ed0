// ============================================================================
// rupa_power_compress.sv    Carry-save tree of unsigned rows
// ============================================================================

module rupa_power_compress #(
    parameter int WIDTH = 32,
    parameter int ROWS  = 8
) (
    input  logic [WIDTH-1:0] rows [ROWS],
    output logic [WIDTH-1:0] sum_row,
    output logic [WIDTH-1:0] carry_row
);

    // Rows left after a number of 3:2 levels
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    // Every row must be unsigned and the total must fit WIDTH bits, so no
    // carry is lost at the top of a 3:2 level.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_after(level);
        logic [WIDTH-1:0] partial [COUNT];
        if (level == 0) begin : g_input
            assign partial = rows;
        end else begin : g_compress
            localparam int ABOVE  = rows_after(level - 1);
            localparam int GROUPS = ABOVE / 3;
            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;
                logic [WIDTH-1:0] majority;
                assign first    = g_level[level-1].partial[3*group];
                assign second   = g_level[level-1].partial[3*group+1];
                assign third    = g_level[level-1].partial[3*group+2];
                assign majority = (first & second) | (first & third) | (second & third);
                assign partial[2*group]   = first ^ second ^ third;
                assign partial[2*group+1] = {majority[WIDTH-2:0], 1'b0};
            end
            for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : g_pass
                assign partial[row - GROUPS] = g_level[level-1].partial[row];
            end
        end
    end

    assign sum_row = g_level[LEVELS].partial[0];

    if (rows_after(LEVELS) > 1) begin : g_two
        assign carry_row = g_level[LEVELS].partial[1];
    end else begin : g_one
        assign carry_row = '0;
    end

endmodule
