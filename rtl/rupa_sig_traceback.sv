// ============================================================================
// rupa_sig_traceback.sv    Survivor ring and traceback
// ============================================================================

module rupa_sig_traceback (
    input  logic        clk,
    input  logic        copy,
    input  logic [63:0] column,
    input  logic        ring_keep,
    input  logic        clear,
    input  logic        trace,
    input  logic        decide,
    input  logic [5:0]  position,
    output logic        trace_bit,
    output logic [51:0] decoded
);

    // ------------------------------------------------------------------------
    // Survivor ring
    // ------------------------------------------------------------------------
    // 17 columns rotate one place per cycle. A column is written every 16
    // cycles, so column n - 1 reaches the tap (the newest place) one cycle
    // after column n, and the traceback reads one column per cycle. Steps are
    // never interrupted within a pass; a gap would let columns collide.
    localparam int COLUMNS = 17;

    logic [63:0] survivor [COLUMNS];

    always_ff @(posedge clk) begin
        for (int index = 0; index < COLUMNS - 1; index++) begin
            survivor[index] <= survivor[index + 1];
        end
        if (copy) begin
            survivor[COLUMNS - 1] <= column;
        end else if (ring_keep) begin
            survivor[COLUMNS - 1] <= survivor[0];
        end else begin
            survivor[COLUMNS - 1] <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Traceback
    // ------------------------------------------------------------------------
    // The traced state is kept as its ring address a = rotl(s, n + 1). The
    // decoded bit b(n) is then bit (n mod 6) of a, and the decision x of
    // column n replaces that bit, which gives the address of the predecessor.
    logic [5:0] address;
    logic       decision;

    assign decision  = survivor[COLUMNS - 1][address];
    assign trace_bit = |(address & position);

    always_ff @(posedge clk) begin
        if (clear) begin
            address <= '0;
        end else if (trace && decide) begin
            address <= decision ? address | position : address & ~position;
        end
    end

    always_ff @(posedge clk) begin
        if (trace) begin
            decoded <= {decoded[50:0], trace_bit};
        end
    end

endmodule
