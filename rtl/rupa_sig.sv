// ============================================================================
// rupa_sig.sv    SIG decoder on the primary 20 MHz channel
// ============================================================================

module rupa_sig (
    input  logic         clk,
    input  logic         reset,
    input  logic         readout_valid,
    input  logic [127:0] readout_tones,
    input  logic [9:0]   readout_index,
    input  logic [23:0]  readout_tag,
    input  logic         readout_first,
    input  logic         readout_last,
    output logic         readout_ready,
    input  logic [3:0]   primary,
    input  logic [1:0]   format,
    output logic         lsig_done,
    output logic         lsig_valid,
    output logic [11:0]  lsig_length,
    output logic         decision_done,
    output logic [7:0]   sig_flags,
    output logic [23:0]  lsig_bits,
    output logic [23:0]  rlsig_bits,
    output logic [51:0]  siga_bits
);

    localparam logic [2:0] KIND_LTF   = 3'd0;
    localparam logic [2:0] KIND_LSIG  = 3'd1;
    localparam logic [2:0] KIND_RLSIG = 3'd2;
    localparam logic [2:0] KIND_SIG1  = 3'd3;
    localparam logic [2:0] KIND_SIG2  = 3'd4;

    localparam logic [1:0] TRELLIS_LSIG  = 2'd0;
    localparam logic [1:0] TRELLIS_RLSIG = 2'd1;
    localparam logic [1:0] TRELLIS_SIGA  = 2'd2;

    // ------------------------------------------------------------------------
    // Readout skid register
    // ------------------------------------------------------------------------
    // The demap holds a beat for the estimate ring and the Viterbi halves. A
    // beat that arrives while it holds waits here, so readout_ready comes
    // straight from a flip-flop and the engine's handshake stays short.
    logic         held_valid;
    logic [127:0] held_tones;
    logic [9:0]   held_index;
    logic [2:0]   held_kind;
    logic         held_first;
    logic         held_last;
    logic         beat_valid;
    logic [127:0] beat_tones;
    logic [9:0]   beat_index;
    logic [2:0]   beat_kind;
    logic         beat_first;
    logic         beat_last;
    logic         beat_ready;

    assign readout_ready = !held_valid;
    assign beat_valid    = held_valid || readout_valid;
    assign beat_tones    = held_valid ? held_tones : readout_tones;
    assign beat_index    = held_valid ? held_index : readout_index;
    assign beat_kind     = held_valid ? held_kind : readout_tag[2:0];
    assign beat_first    = held_valid ? held_first : readout_first;
    assign beat_last     = held_valid ? held_last : readout_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else if (held_valid) begin
            held_valid <= !beat_ready;
        end else begin
            held_valid <= readout_valid && !beat_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (!held_valid) begin
            held_tones <= readout_tones;
            held_index <= readout_index;
            held_kind  <= readout_tag[2:0];
            held_first <= readout_first;
            held_last  <= readout_last;
        end
    end

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------
    logic [4:0]  decode_kinds;
    logic        lower_half_free;
    logic        upper_half_free;
    logic        estimate_keep;
    logic        symbol_begin;
    logic [2:0]  symbol_kind;
    logic        coded_valid;
    logic [5:0]  coded_slot;
    logic [2:0]  coded_kind;
    logic        coded_bit;
    logic        walk_done;
    logic [5:0]  pair_index;
    logic [1:0]  pair_bits;
    logic        viterbi_abort;
    logic        viterbi_start;
    logic [1:0]  viterbi_trellis;
    logic        viterbi_idle;
    logic        lower_busy;
    logic        upper_busy;
    logic        trace_valid;
    logic        trace_bit;
    logic [5:0]  trace_index;
    logic        trace_siga;
    logic        viterbi_done;
    logic [1:0]  done_trellis;
    logic [51:0] decoded;
    logic        parity_ok;
    logic        rate_ok;
    logic [1:0]  decoded_length_mod;
    logic        crc_ok;
    logic        format_ok;
    logic        decide_plain;
    logic [1:0]  length_mod;

    // The demap takes no readout in a cycle that gives a result, so a
    // result and the start of the next burst never meet.
    rupa_sig_demap u_demap (
        .clk             (clk),
        .reset           (reset),
        .readout_valid   (beat_valid),
        .readout_tones   (beat_tones),
        .readout_index   (beat_index),
        .readout_kind    (beat_kind),
        .readout_first   (beat_first),
        .readout_last    (beat_last),
        .readout_ready   (beat_ready),
        .primary         (primary),
        .decode_kinds    (decode_kinds),
        .lower_half_free (lower_half_free),
        .upper_half_free (upper_half_free),
        .estimate_keep   (estimate_keep),
        .begin_block     (viterbi_done || decide_plain),
        .symbol_begin    (symbol_begin),
        .symbol_kind     (symbol_kind),
        .coded_valid     (coded_valid),
        .coded_slot      (coded_slot),
        .coded_kind      (coded_kind),
        .coded_bit       (coded_bit),
        .walk_done       (walk_done)
    );

    rupa_sig_deinterleave u_deinterleave (
        .clk         (clk),
        .coded_valid (coded_valid),
        .coded_slot  (coded_slot),
        .coded_kind  (coded_kind),
        .coded_bit   (coded_bit),
        .pair_index  (pair_index),
        .pair_bits   (pair_bits)
    );

    rupa_sig_viterbi u_viterbi (
        .clk           (clk),
        .reset         (reset),
        .abort         (viterbi_abort),
        .start         (viterbi_start),
        .start_trellis (viterbi_trellis),
        .idle          (viterbi_idle),
        .lower_busy    (lower_busy),
        .upper_busy    (upper_busy),
        .pair_index    (pair_index),
        .pair_bits     (pair_bits),
        .trace_valid   (trace_valid),
        .trace_bit     (trace_bit),
        .trace_index   (trace_index),
        .trace_siga    (trace_siga),
        .done          (viterbi_done),
        .done_trellis  (done_trellis),
        .decoded       (decoded)
    );

    rupa_sig_check u_check (
        .clk                (clk),
        .clear              (viterbi_start && viterbi_trellis == TRELLIS_SIGA),
        .trace_valid        (trace_valid),
        .trace_siga         (trace_siga),
        .trace_index        (trace_index),
        .trace_bit          (trace_bit),
        .decoded            (decoded),
        .format             (format),
        .length_mod         (length_mod),
        .parity_ok          (parity_ok),
        .rate_ok            (rate_ok),
        .decoded_length_mod (decoded_length_mod),
        .crc_ok             (crc_ok),
        .format_ok          (format_ok)
    );

    // ------------------------------------------------------------------------
    // Burst sequence
    // ------------------------------------------------------------------------
    // An L-LTF readout opens a burst. The later kinds are decoded in rising
    // order, each at most once, and only while the burst is live; a readout
    // out of that order is taken and ignored. A skipped window therefore only
    // leaves its own results at zero.
    logic       burst_live;
    logic [2:0] last_kind;
    logic       estimate_pending;
    logic       sig1_taken;
    logic       lsig_decided;
    logic       pending_lsig;
    logic       pending_rlsig;
    logic       pending_siga;
    logic       siga_missing;
    logic       parity_held;
    logic       rate_held;
    logic       rl_match;
    logic       siga_valid;
    logic       ltf_begin;
    logic       walk_counts;
    logic       lsig_ok;
    logic       siga_accept;

    always_comb begin
        decode_kinds[KIND_LTF]   = 1'b1;
        decode_kinds[KIND_LSIG]  = burst_live && last_kind == KIND_LTF;
        decode_kinds[KIND_RLSIG] = burst_live && last_kind == KIND_LSIG;
        decode_kinds[KIND_SIG1]  = burst_live && (last_kind == KIND_LSIG || last_kind == KIND_RLSIG);
        decode_kinds[KIND_SIG2]  = burst_live && last_kind != KIND_LTF && last_kind != KIND_SIG2;
    end

    // A walk counts only for a live burst whose L-LTF walk has finished: one
    // that ends later belongs to a burst that was dropped or decided.
    assign ltf_begin       = symbol_begin && symbol_kind == KIND_LTF;
    assign walk_counts     = walk_done && burst_live && !estimate_pending && coded_kind != KIND_LTF;
    assign viterbi_abort   = ltf_begin;
    assign lower_half_free = !(lower_busy || pending_lsig || pending_siga);
    assign upper_half_free = !(upper_busy || pending_rlsig || pending_siga);
    assign lsig_ok         = parity_ok && rate_ok;

    // one trellis at a time, in the order the symbols came
    always_comb begin
        viterbi_start   = 1'b0;
        viterbi_trellis = TRELLIS_LSIG;
        decide_plain    = 1'b0;
        if (viterbi_idle && !viterbi_done) begin
            if (pending_lsig) begin
                viterbi_start = 1'b1;
            end else if (pending_rlsig && lsig_decided) begin
                viterbi_start   = 1'b1;
                viterbi_trellis = TRELLIS_RLSIG;
            end else if (pending_siga && !pending_rlsig && !siga_missing) begin
                viterbi_start   = 1'b1;
                viterbi_trellis = TRELLIS_SIGA;
            end else if (pending_siga && !pending_rlsig) begin
                decide_plain = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            burst_live       <= 1'b0;
            last_kind        <= KIND_LTF;
            estimate_pending <= 1'b0;
            estimate_keep    <= 1'b0;
            sig1_taken       <= 1'b0;
            lsig_decided     <= 1'b0;
            pending_lsig     <= 1'b0;
            pending_rlsig    <= 1'b0;
            pending_siga     <= 1'b0;
            siga_missing     <= 1'b0;
        end else begin
            if (walk_done && coded_kind == KIND_LTF) begin
                estimate_pending <= 1'b0;
            end

            // finished walks queue their trellis
            if (walk_counts && coded_kind == KIND_LSIG) begin
                pending_lsig <= 1'b1;
            end
            if (walk_counts && coded_kind == KIND_RLSIG) begin
                pending_rlsig <= 1'b1;
            end
            if (walk_counts && coded_kind == KIND_SIG2) begin
                pending_siga  <= 1'b1;
                siga_missing  <= !sig1_taken;
                estimate_keep <= 1'b0;
            end

            if (viterbi_start && viterbi_trellis == TRELLIS_LSIG) begin
                pending_lsig <= 1'b0;
            end
            if (viterbi_start && viterbi_trellis == TRELLIS_RLSIG) begin
                pending_rlsig <= 1'b0;
            end
            if ((viterbi_start && viterbi_trellis == TRELLIS_SIGA) || decide_plain) begin
                pending_siga <= 1'b0;
            end

            if (viterbi_done && done_trellis == TRELLIS_LSIG) begin
                lsig_decided <= 1'b1;
                if (!lsig_ok) begin
                    burst_live    <= 1'b0;
                    estimate_keep <= 1'b0;
                    pending_rlsig <= 1'b0;
                    pending_siga  <= 1'b0;
                end
            end
            if ((viterbi_done && done_trellis == TRELLIS_SIGA) || decide_plain) begin
                burst_live <= 1'b0;
            end

            if (symbol_begin && !ltf_begin && decode_kinds[symbol_kind]) begin
                last_kind <= symbol_kind;
                if (symbol_kind == KIND_SIG1) begin
                    sig1_taken <= 1'b1;
                end
            end

            // a new burst drops whatever the last one left unfinished
            if (ltf_begin) begin
                burst_live       <= 1'b1;
                last_kind        <= KIND_LTF;
                estimate_pending <= 1'b1;
                estimate_keep    <= 1'b1;
                sig1_taken       <= 1'b0;
                lsig_decided     <= 1'b0;
                pending_lsig     <= 1'b0;
                pending_rlsig    <= 1'b0;
                pending_siga     <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    assign siga_accept = parity_held && rate_held && rl_match && crc_ok && format_ok;

    always_ff @(posedge clk) begin
        if (reset) begin
            lsig_done     <= 1'b0;
            decision_done <= 1'b0;
            lsig_valid    <= 1'b0;
            sig_flags     <= '0;
            siga_valid    <= 1'b0;
        end else begin
            lsig_done     <= 1'b0;
            decision_done <= 1'b0;

            if (viterbi_done && done_trellis == TRELLIS_LSIG) begin
                lsig_done   <= 1'b1;
                lsig_valid  <= lsig_ok;
                if (!lsig_ok) begin
                    decision_done <= 1'b1;
                    sig_flags     <= {6'd0, rate_ok, parity_ok};
                end
            end
            if (viterbi_done && done_trellis == TRELLIS_SIGA) begin
                decision_done <= 1'b1;
                siga_valid    <= 1'b1;
                sig_flags     <= {length_mod, siga_accept, format_ok, crc_ok, rl_match, rate_held, parity_held};
            end
            if (decide_plain) begin
                decision_done <= 1'b1;
                sig_flags     <= {length_mod, 3'd0, rl_match, rate_held, parity_held};
            end

            if (ltf_begin) begin
                lsig_valid <= 1'b0;
                sig_flags  <= '0;
                siga_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (viterbi_done && done_trellis == TRELLIS_LSIG) begin
            lsig_bits   <= decoded[23:0];
            parity_held <= parity_ok;
            rate_held   <= rate_ok;
            length_mod  <= lsig_ok ? decoded_length_mod : 2'd0;
        end
        if (viterbi_done && done_trellis == TRELLIS_RLSIG) begin
            rlsig_bits <= decoded[23:0];
            rl_match   <= decoded[23:0] == lsig_bits;
        end
        if (ltf_begin) begin
            rlsig_bits <= '0;
            rl_match   <= 1'b0;
        end
    end

    assign lsig_length = lsig_valid ? lsig_bits[16:5] : 12'd0;
    assign siga_bits   = siga_valid ? decoded : 52'd0;

endmodule
