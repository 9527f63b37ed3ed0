// ============================================================================
// rupa_sig_demap.sv    L-LTF estimate ring and digit-serial hard demap
// ============================================================================

module rupa_sig_demap (
    input  logic         clk,
    input  logic         reset,
    input  logic         readout_valid,
    input  logic [127:0] readout_tones,
    input  logic [9:0]   readout_index,
    input  logic [2:0]   readout_kind,
    input  logic         readout_first,
    input  logic         readout_last,
    output logic         readout_ready,
    input  logic [3:0]   primary,
    input  logic [4:0]   decode_kinds,
    input  logic         lower_half_free,
    input  logic         upper_half_free,
    input  logic         estimate_keep,
    input  logic         begin_block,
    output logic         symbol_begin,
    output logic [2:0]   symbol_kind,
    output logic         coded_valid,
    output logic [5:0]   coded_slot,
    output logic [2:0]   coded_kind,
    output logic         coded_bit,
    output logic         walk_done
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam logic [2:0] KIND_LTF   = 3'd0;
    localparam logic [2:0] KIND_LSIG  = 3'd1;
    localparam logic [2:0] KIND_RLSIG = 3'd2;
    localparam logic [2:0] KIND_SIG1  = 3'd3;
    localparam logic [2:0] KIND_SIG2  = 3'd4;

    localparam int SLICES = 208;

    // Signs of the L-LTF values L(k), k = -26 .. 26 from left to right, from
    // IEEE Std 802.11, clause 17.3.3 "PHY preamble (SYNC)" (long training
    // sequence); 1 marks L(k) = -1, and k = 0 carries no value.
    localparam logic [0:52] LEGACY_TRAINING_NEGATIVE = {
        26'b00110010100000011001010000,
        1'b0,
        26'b01100101011111001101010000
    };

    // Readout position k + 32 of the tone behind a slot. The 52 slots are the
    // SIG data tones in ascending k; the estimate pass reads tone -26 for
    // slots -28 and -27 and tone 26 for slots 27 and 28.
    function automatic logic [5:0] slot_position(input logic [5:0] slot, input logic estimate);
        logic [5:0] position;
        if (slot < 6'd26) begin
            position = slot + 6'd4 + {5'd0, slot >= 6'd7} + {5'd0, slot >= 6'd20};
        end else begin
            position = slot + 6'd7 + {5'd0, slot >= 6'd32} + {5'd0, slot >= 6'd45};
        end
        if (estimate && slot <= 6'd1) begin
            position = 6'd6;
        end
        if (estimate && slot >= 6'd50) begin
            position = 6'd58;
        end
        return position;
    endfunction

    // tone k of a slot sits at position k + 32, so L(k) is entry position - 6
    function automatic logic [51:0] negative_slots();
        logic [51:0] mask;
        for (int slot = 0; slot < 52; slot++) begin
            mask[slot] = LEGACY_TRAINING_NEGATIVE[slot_position(6'(slot), 1'b1) - 6'd6];
        end
        return mask;
    endfunction

    localparam logic [51:0] NEGATIVE_SLOTS = negative_slots();

    // ------------------------------------------------------------------------
    // Walk over the slots of one readout
    // ------------------------------------------------------------------------
    logic [9:0] beat_next;
    logic       walk_active;
    logic [2:0] walk_type;
    logic [5:0] slot;
    logic [5:0] slot_final;
    logic [3:0] slot_beat;
    logic [1:0] slot_lane;
    logic       slot_closes_beat;
    logic [7:0] ring_phase;

    logic       in_region;
    logic       needed_beat;
    logic       slot_aligned;
    logic       half_free;
    logic       hold;
    logic       capture;
    logic       tone_load;
    logic       transfer;
    logic       begin_decoded;
    logic [5:0] begin_first;
    logic [5:0] begin_final;
    logic [5:0] attribute_slot;
    logic [5:0] attribute_position;
    logic [5:0] following_position;

    // The primary channel is fixed for a burst, so a registered copy serves.
    logic [3:0] primary_held;

    always_ff @(posedge clk) begin
        primary_held <= primary;
    end

    assign in_region    = beat_next[9:4] == {2'b00, primary_held};
    assign needed_beat  = walk_active && in_region && beat_next[3:0] == slot_beat;
    assign slot_aligned = ring_phase == {slot, 2'b00};

    always_comb begin
        case (walk_type)
            KIND_LSIG: half_free = lower_half_free;
            KIND_SIG1: half_free = lower_half_free;
            KIND_RLSIG: half_free = upper_half_free;
            KIND_SIG2: half_free = upper_half_free;
            default: half_free = 1'b1;
        endcase
    end

    // A needed beat is held until its last slot passes the tap, so the readout
    // stalls here instead of being copied into a beat register.
    assign hold          = needed_beat && !(slot_aligned && half_free && slot_closes_beat);
    assign readout_ready = !reset && !hold && !begin_block;
    assign transfer      = readout_valid && readout_ready;
    assign capture       = tone_load && readout_valid;
    assign tone_load     = needed_beat && slot_aligned && half_free;

    // Beat 0 of a readout never holds a needed tone, so the first beat is
    // always taken and its handshake needs no hold term.
    assign symbol_begin = readout_valid && readout_first && !reset && !begin_block;
    assign symbol_kind  = readout_kind;

    always_comb begin
        begin_decoded = readout_kind <= KIND_SIG2 && decode_kinds[readout_kind];
        if (readout_kind == KIND_LSIG || readout_kind == KIND_RLSIG) begin
            begin_first = 6'd2;
            begin_final = 6'd49;
        end else begin
            begin_first = 6'd0;
            begin_final = 6'd51;
        end
    end

    // Slot attributes, loaded with each new slot. The first slot of every
    // kind reads beat 1 and never closes it: lane 2 (tone -26) for the L-LTF
    // and L-SIG kinds, lane 0 (tone -28) for SIG1 and SIG2.
    assign attribute_slot     = slot + 6'd1;
    assign attribute_position = slot_position(attribute_slot, walk_type == KIND_LTF);
    assign following_position = slot_position(attribute_slot + 6'd1, walk_type == KIND_LTF);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_next   <= '0;
            walk_active <= 1'b0;
            walk_type   <= KIND_LTF;
            slot        <= '0;
            slot_final  <= '0;
        end else begin
            if (transfer) begin
                beat_next <= readout_last ? 10'd0 : readout_index + 10'd1;
            end
            if (symbol_begin) begin
                walk_active <= begin_decoded;
                walk_type   <= readout_kind;
                slot        <= begin_first;
                slot_final  <= begin_final;
            end else if (capture) begin
                slot <= slot + 6'd1;
                if (slot == slot_final) begin
                    walk_active <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (symbol_begin) begin
            slot_beat        <= 4'd1;
            slot_lane        <= readout_kind == KIND_SIG1 || readout_kind == KIND_SIG2 ? 2'd0 : 2'd2;
            slot_closes_beat <= 1'b0;
        end else if (capture) begin
            slot_beat        <= attribute_position[5:2];
            slot_lane        <= attribute_position[1:0];
            slot_closes_beat <= slot == slot_final - 6'd1 || following_position[5:2] != attribute_position[5:2];
        end
    end

    // ------------------------------------------------------------------------
    // Estimate ring
    // ------------------------------------------------------------------------
    // The estimate ring rotates one slice every cycle, so none of its 1,664
    // flip-flops needs an enable. A slice is 4 bits of I and 4 of Q of one
    // L-LTF tone, most significant digit first; ring_phase numbers the slice
    // in position 1, the one that reaches the tap in the next cycle.
    logic [7:0]  estimate_ring [SLICES];
    logic [31:0] tone;
    logic [6:0]  capture_delay;
    logic [5:0]  slot_tone;
    logic [2:0]  kind_tone;
    logic        final_tone;
    logic [5:0]  slot_result;
    logic [2:0]  kind_result;
    logic        final_result;
    logic        negative_result;
    logic [1:0]  digit;
    logic        estimate_write;
    logic [7:0]  estimate_slice;

    always_ff @(posedge clk) begin
        if (reset) begin
            ring_phase <= '0;
        end else if (ring_phase == 8'(SLICES - 1)) begin
            ring_phase <= '0;
        end else begin
            ring_phase <= ring_phase + 8'd1;
        end
    end

    assign digit          = ring_phase[1:0] - 2'd1;
    assign estimate_write = kind_tone == KIND_LTF && capture_delay[3:0] != 4'd0;

    always_comb begin
        case (digit)
            2'd0: estimate_slice = {tone[31:28], tone[15:12]};
            2'd1: estimate_slice = {tone[27:24], tone[11:8]};
            2'd2: estimate_slice = {tone[23:20], tone[7:4]};
            default: estimate_slice = {tone[19:16], tone[3:0]};
        endcase
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < SLICES - 1; index++) begin
            estimate_ring[index] <= estimate_ring[index + 1];
        end
        if (estimate_write) begin
            estimate_ring[SLICES - 1] <= estimate_slice;
        end else if (estimate_keep) begin
            estimate_ring[SLICES - 1] <= estimate_ring[0];
        end else begin
            estimate_ring[SLICES - 1] <= 8'h00;
        end
    end

    // ------------------------------------------------------------------------
    // Tone capture and pipeline tags
    // ------------------------------------------------------------------------
    // The tone registers load on every aligned cycle, valid or not: the
    // earliest such cycle is the last one that still uses the previous tone,
    // and only a real capture starts the pipeline tags.
    always_ff @(posedge clk) begin
        if (reset) begin
            capture_delay <= '0;
        end else begin
            capture_delay <= {capture_delay[5:0], capture};
        end
    end

    always_ff @(posedge clk) begin
        if (tone_load) begin
            tone       <= readout_tones[32 * slot_lane +: 32];
            slot_tone  <= slot;
            kind_tone  <= walk_type;
            final_tone <= slot == slot_final;
        end
    end

    always_ff @(posedge clk) begin
        if (capture_delay[3]) begin
            slot_result  <= slot_tone;
            kind_result  <= kind_tone;
            final_result <= final_tone;
        end
    end

    assign negative_result = NEGATIVE_SLOTS[slot_result];

    // ------------------------------------------------------------------------
    // Digit-serial dot product
    // ------------------------------------------------------------------------
    // Each tone takes four cycles: Y times one signed or unsigned 4-bit digit
    // of the stored L-LTF tone, accumulated by Horner's rule. The result is
    // the exact Re(Y) Re(Yltf) + Im(Y) Im(Yltf); L(k) is applied to its sign,
    // because -32768 times L(k) = -1 does not fit the 16-bit estimate.
    logic               first_digit;
    logic [3:0]         digit_in_phase;
    logic [3:0]         digit_quadrature;
    logic signed [17:0] low_in_phase;
    logic signed [17:0] high_in_phase;
    logic signed [17:0] low_quadrature;
    logic signed [17:0] high_quadrature;
    logic signed [21:0] product_sum;
    logic signed [32:0] accumulator;
    logic signed [32:0] accumulator_base;
    logic               accumulator_positive;

    // Y times a 2-bit digit; the upper half of the leading digit is signed
    function automatic logic signed [17:0] half_product(input logic [15:0] value, input logic [1:0] half,
                                                       input logic leading);
        logic signed [17:0] term;
        term = half[0] ? 18'(signed'(value)) : 18'sd0;
        if (half[1] && leading) begin
            term = term - (18'(signed'(value)) <<< 1);
        end else if (half[1]) begin
            term = term + (18'(signed'(value)) <<< 1);
        end
        return term;
    endfunction

    always_ff @(posedge clk) begin
        first_digit <= ring_phase[1:0] == 2'd0;
    end

    assign digit_in_phase   = estimate_ring[0][3:0];
    assign digit_quadrature = estimate_ring[0][7:4];

    always_ff @(posedge clk) begin
        low_in_phase    <= half_product(tone[15:0], digit_in_phase[1:0], 1'b0);
        high_in_phase   <= half_product(tone[15:0], digit_in_phase[3:2], first_digit);
        low_quadrature  <= half_product(tone[31:16], digit_quadrature[1:0], 1'b0);
        high_quadrature <= half_product(tone[31:16], digit_quadrature[3:2], first_digit);
        product_sum     <= (22'(high_in_phase) <<< 2) + 22'(low_in_phase)
                           + (22'(high_quadrature) <<< 2) + 22'(low_quadrature);
    end

    assign accumulator_base = capture_delay[2] ? 33'sd0 : accumulator <<< 4;

    always_ff @(posedge clk) begin
        accumulator <= accumulator_base + 33'(product_sum);
    end

    assign accumulator_positive = !accumulator[32] && accumulator != 33'sd0;

    // ------------------------------------------------------------------------
    // Hard decision
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            coded_valid <= 1'b0;
            walk_done   <= 1'b0;
        end else begin
            coded_valid <= capture_delay[6] && kind_result != KIND_LTF;
            walk_done   <= capture_delay[6] && final_result;
        end
    end

    always_ff @(posedge clk) begin
        coded_slot <= slot_result;
        coded_kind <= kind_result;
        coded_bit  <= negative_result ? accumulator[32] : accumulator_positive;
    end

endmodule
