// ============================================================================
// rupa_sig_deinterleave.sv    Coded bit store in deinterleaved order
// ============================================================================

module rupa_sig_deinterleave (
    input  logic       clk,
    input  logic       coded_valid,
    input  logic [5:0] coded_slot,
    input  logic [2:0] coded_kind,
    input  logic       coded_bit,
    input  logic [5:0] pair_index,
    output logic [1:0] pair_bits
);

    localparam logic [2:0] KIND_LSIG  = 3'd1;
    localparam logic [2:0] KIND_RLSIG = 3'd2;
    localparam logic [2:0] KIND_SIG2  = 3'd4;

    // L-SIG position j = 3 (i mod 16) + floor(i / 16), inverted; entry j of
    // the table is bits 6j + 5 .. 6j
    function automatic logic [287:0] legacy_table();
        logic [287:0] table_value;
        for (int position = 0; position < 48; position++) begin
            table_value[6 * position +: 6] = 6'(16 * (position % 3) + position / 3);
        end
        return table_value;
    endfunction

    localparam logic [287:0] LEGACY_INDEX = legacy_table();

    logic         legacy;
    logic [5:0]   legacy_position;
    logic [5:0]   half_index;
    logic [6:0]   index;
    logic [103:0] coded;

    // ------------------------------------------------------------------------
    // Coded bit index
    // ------------------------------------------------------------------------
    // SIG symbols: position j = 4 (i mod 13) + floor(i / 13), so
    // i = 13 (j mod 4) + floor(j / 4). L-SIG starts at slot 2 (tone -26).
    assign legacy          = coded_kind == KIND_LSIG || coded_kind == KIND_RLSIG;
    assign legacy_position = coded_slot - 6'd2;

    always_comb begin
        if (legacy) begin
            half_index = LEGACY_INDEX[6 * legacy_position +: 6];
        end else begin
            half_index = 6'd13 * {4'd0, coded_slot[1:0]} + {2'd0, coded_slot[5:2]};
        end
        if (coded_kind == KIND_RLSIG || coded_kind == KIND_SIG2) begin
            index = {1'b0, half_index} + 7'd52;
        end else begin
            index = {1'b0, half_index};
        end
    end

    // ------------------------------------------------------------------------
    // Store
    // ------------------------------------------------------------------------
    // L-SIG and SIG1 fill bits 0 to 51, RL-SIG and SIG2 bits 52 to 103
    always_ff @(posedge clk) begin
        if (coded_valid) begin
            coded[index] <= coded_bit;
        end
    end

    assign pair_bits = coded[{pair_index, 1'b0} +: 2];

endmodule
