// ============================================================================
// rupa_grid_accumulate.sv    Saturating sum and count of one grid entry
// ============================================================================

module rupa_grid_accumulate #(
    parameter bit PREFIX = 1'b1
) (
    input  logic [63:0] entry,
    input  logic [47:0] sum,
    input  logic        first,
    output logic [63:0] result
);

    logic [47:0] total;
    logic        total_carry;
    logic [16:0] count;

    // The bank read data arrives late in the cycle, so its sum uses the
    // prefix adder. An operand from a register has time for a plain add.
    if (PREFIX) begin : g_prefix
        rupa_grid_adder #(
            .WIDTH (48)
        ) u_sum_adder (
            .left  (entry[63:16]),
            .right (sum),
            .sum   (total),
            .carry (total_carry)
        );
    end else begin : g_plain
        assign {total_carry, total} = 49'(entry[63:16]) + 49'(sum);
    end

    assign count = 17'(entry[15:0]) + 17'(first);

    // All ones on a carry out gives the saturated value
    assign result = {total | {48{total_carry}}, count[15:0] | {16{count[16]}}};

endmodule
