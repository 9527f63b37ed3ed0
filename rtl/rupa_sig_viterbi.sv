// ============================================================================
// rupa_sig_viterbi.sv    K=7 rate-1/2 Viterbi decoder sequencing
// ============================================================================

module rupa_sig_viterbi (
    input  logic        clk,
    input  logic        reset,
    input  logic        abort,
    input  logic        start,
    input  logic [1:0]  start_trellis,
    output logic        idle,
    output logic        lower_busy,
    output logic        upper_busy,
    output logic [5:0]  pair_index,
    input  logic [1:0]  pair_bits,
    output logic        trace_valid,
    output logic        trace_bit,
    output logic [5:0]  trace_index,
    output logic        trace_siga,
    output logic        done,
    output logic [1:0]  done_trellis,
    output logic [51:0] decoded
);

    localparam logic [1:0] TRELLIS_LSIG  = 2'd0;
    localparam logic [1:0] TRELLIS_RLSIG = 2'd1;
    localparam logic [1:0] TRELLIS_SIGA  = 2'd2;

    // a pass that ends at a later step leaves more than 17 columns to trace
    localparam logic [5:0] FINAL_PASS_LIMIT = 6'd22;

    // ------------------------------------------------------------------------
    // Step sequencing
    // ------------------------------------------------------------------------
    // A trellis starts at a revolution boundary and takes one revolution of
    // 16 cycles per step. The survivor ring holds 17 columns, so a pass that
    // ends at step L > 22 traces columns L to L - 16 and the next pass
    // recomputes steps 0 to L - 17 from the start metrics: SIG-A runs three
    // passes (51, 34 and 17), L-SIG and RL-SIG two (23 and 6). The step
    // registers change in cycle 14, one cycle ahead of the ring, because the
    // metric units look one cycle ahead.
    logic [3:0] revolution;
    logic       waiting;
    logic [1:0] trellis;
    logic [5:0] pair_base;
    logic       running;
    logic [5:0] step;
    logic [2:0] step_position;
    logic [5:0] last_step;
    logic [1:0] received;
    logic       copy_armed;
    logic       trace_armed;
    logic [5:0] trace_from;
    logic [5:0] trace_stop;
    logic [5:0] trace_first_position;
    logic       trace_final;
    logic       tracing;
    logic [5:0] trace_end;
    logic       trace_completes;
    logic [5:0] trace_position;

    logic        step_boundary;
    logic        last;
    logic        another_pass;
    logic        copy;
    logic        trellis_start;
    logic [63:0] decisions;

    assign step_boundary = revolution == 4'd14;
    assign last          = step == last_step;
    assign another_pass  = last_step > FINAL_PASS_LIMIT;
    assign copy          = copy_armed && revolution == 4'd1;
    assign trellis_start = waiting && step_boundary;

    assign idle       = !(waiting || running || copy_armed || trace_armed || tracing);
    assign lower_busy = (waiting || running) && trellis != TRELLIS_RLSIG;
    assign upper_busy = (waiting || running) && trellis != TRELLIS_LSIG;

    always_ff @(posedge clk) begin
        if (reset) begin
            revolution <= '0;
        end else begin
            revolution <= revolution + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || abort) begin
            waiting     <= 1'b0;
            running     <= 1'b0;
            copy_armed  <= 1'b0;
            trace_armed <= 1'b0;
            tracing     <= 1'b0;
            done        <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start) begin
                waiting <= 1'b1;
            end

            if (step_boundary && waiting) begin
                waiting <= 1'b0;
                running <= 1'b1;
            end else if (step_boundary && running) begin
                copy_armed <= step >= 6'd6;
                if (last) begin
                    trace_armed <= 1'b1;
                    running     <= another_pass;
                end
            end

            if (revolution == 4'd1) begin
                copy_armed <= 1'b0;
                if (trace_armed) begin
                    trace_armed <= 1'b0;
                    tracing     <= 1'b1;
                end
            end

            if (tracing && trace_index == trace_end) begin
                tracing <= 1'b0;
                done    <= trace_completes;
            end
        end
    end

    // pair_index points at the coded pair of the step that starts next
    always_ff @(posedge clk) begin
        if (start) begin
            trellis    <= start_trellis;
            pair_base  <= start_trellis == TRELLIS_RLSIG ? 6'd26 : 6'd0;
            pair_index <= start_trellis == TRELLIS_RLSIG ? 6'd26 : 6'd0;
        end

        if (step_boundary && waiting) begin
            step          <= '0;
            step_position <= '0;
            last_step     <= trellis == TRELLIS_SIGA ? 6'd51 : 6'd23;
            received      <= pair_bits;
            pair_index    <= pair_index + 6'd1;
        end else if (step_boundary && running) begin
            received <= pair_bits;
            if (another_pass && step + 6'd1 == last_step) begin
                pair_index <= pair_base;
            end else begin
                pair_index <= pair_index + 6'd1;
            end
            if (last) begin
                trace_from           <= step;
                trace_stop           <= another_pass ? last_step - 6'd16 : 6'd0;
                trace_final          <= !another_pass;
                trace_first_position <= 6'b000001 << step_position;
                step                 <= '0;
                step_position        <= '0;
                last_step            <= last_step - 6'd17;
            end else begin
                step          <= step + 6'd1;
                step_position <= step_position == 3'd5 ? 3'd0 : step_position + 3'd1;
            end
        end

        if (revolution == 4'd1 && trace_armed) begin
            trace_index     <= trace_from;
            trace_position  <= trace_first_position;
            trace_end       <= trace_stop;
            trace_completes <= trace_final;
        end else if (tracing) begin
            trace_index    <= trace_index - 6'd1;
            trace_position <= {trace_position[0], trace_position[5:1]};
        end
    end

    assign done_trellis = trellis;
    assign trace_valid  = tracing;
    assign trace_siga   = trellis == TRELLIS_SIGA;

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------
    rupa_sig_acs u_acs (
        .clk         (clk),
        .reset       (reset),
        .step_active (running),
        .first_step  (step == 6'd0),
        .position    (step_position),
        .revolution  (revolution),
        .received    (received),
        .ring_keep   (!idle),
        .decisions   (decisions)
    );

    rupa_sig_traceback u_traceback (
        .clk       (clk),
        .copy      (copy),
        .column    (decisions),
        .ring_keep (!idle),
        .clear     (trellis_start),
        .trace     (tracing),
        .decide    (trace_index >= 6'd6),
        .position  (trace_position),
        .trace_bit (trace_bit),
        .decoded   (decoded)
    );

endmodule
