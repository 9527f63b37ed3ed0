// ============================================================================
// rupa_fft.sv    FFT engine, symbol buffers and readout
// ============================================================================

module rupa_fft #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         fill_begin,
    input  logic         fill_size,
    input  logic [23:0]  fill_tag,
    output logic         fill_begin_ready,
    input  logic         fill_valid,
    input  logic [255:0] fill_word,
    input  logic [15:0]  fill_peak,
    output logic         fill_ready,

    output logic         readout_valid,
    input  logic         readout_ready,
    output logic [127:0] readout_tones,
    output logic [9:0]   readout_index,
    output logic [4:0]   readout_exponent,
    output logic         readout_size,
    output logic [23:0]  readout_tag,
    output logic         readout_first,
    output logic         readout_last
);

    // ------------------------------------------------------------------------
    // Types and constants
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        BUFFER_FREE,
        BUFFER_FILLING,
        BUFFER_FULL,
        BUFFER_TRANSFORMING,
        BUFFER_DONE,
        BUFFER_READING
    } buffer_state_t;

    typedef enum logic [1:0] {
        ENGINE_IDLE,
        ENGINE_FETCH,
        ENGINE_DRAIN
    } engine_state_t;

    localparam logic [1:0] PERMUTATION_NONE   = 2'd0;
    localparam logic [1:0] PERMUTATION_FIRST  = 2'd1;
    localparam logic [1:0] PERMUTATION_SECOND = 2'd2;

    // Word address of group g of a pass, with the two digit bits of the pass
    // at zero. Size 1 is 4096 points (six passes), size 0 is 1024 points.
    function automatic logic [8:0] group_base(input logic size, input logic [2:0] pass, input logic [6:0] group);
        if (size) begin
            case (pass)
                3'd1:    return {group[6:5], 2'b00, group[4:0]};
                3'd2:    return {group[6:3], 2'b00, group[2:0]};
                3'd3:    return {group[6:1], 2'b00, group[0]};
                3'd4:    return {group[6:5], 1'b0, group[4:0], 1'b0};
                default: return {2'b00, group[6:0]};
            endcase
        end else begin
            case (pass)
                3'd1:    return {2'b00, group[4:3], 2'b00, group[2:0]};
                3'd2:    return {2'b00, group[4:1], 2'b00, group[0]};
                3'd3:    return {2'b00, group[4:3], 1'b0, group[2:0], 1'b0};
                default: return {4'b0000, group[4:0]};
            endcase
        end
    endfunction

    function automatic logic [8:0] digit_high_bit(input logic size, input logic [2:0] pass);
        if (size) begin
            case (pass)
                3'd1:    return 9'b0_0100_0000;
                3'd2:    return 9'b0_0001_0000;
                3'd3:    return 9'b0_0000_0100;
                3'd4:    return 9'b0_0000_0001;
                default: return 9'b1_0000_0000;
            endcase
        end else begin
            case (pass)
                3'd1:    return 9'b0_0001_0000;
                3'd2:    return 9'b0_0000_0100;
                3'd3:    return 9'b0_0000_0001;
                default: return 9'b0_0100_0000;
            endcase
        end
    endfunction

    function automatic logic [8:0] digit_low_bit(input logic size, input logic [2:0] pass);
        if (size) begin
            case (pass)
                3'd1:    return 9'b0_0010_0000;
                3'd2:    return 9'b0_0000_1000;
                3'd3:    return 9'b0_0000_0010;
                3'd4:    return 9'b0_0100_0000;
                default: return 9'b0_1000_0000;
            endcase
        end else begin
            case (pass)
                3'd1:    return 9'b0_0000_1000;
                3'd2:    return 9'b0_0000_0010;
                3'd3:    return 9'b0_0001_0000;
                default: return 9'b0_0010_0000;
            endcase
        end
    endfunction

    // Twiddle exponent of output 1 in 4096ths of a turn, j * 4^pass scaled to
    // 4096 points, with j taken from the word address and lane of the group.
    function automatic logic [9:0] twiddle_exponent(
        input logic       size,
        input logic [2:0] pass,
        input logic [8:0] base,
        input logic [2:0] lane
    );
        if (size) begin
            case (pass)
                3'd0:    return {base[6:0], lane};
                3'd1:    return {base[4:0], lane[2], base[8], base[7], 2'b00};
                3'd2:    return {base[2:0], base[6], base[8], base[7], 4'b0000};
                3'd3:    return {base[0], base[6], base[8], base[7], 6'b00_0000};
                3'd4:    return {base[8], base[7], 8'b0000_0000};
                default: return 10'd0;
            endcase
        end else begin
            case (pass)
                3'd0:    return {base[4:0], lane, 2'b00};
                3'd1:    return {base[2:0], lane[2], base[6], base[5], 4'b0000};
                3'd2:    return {base[0], base[4], base[6], base[5], 6'b00_0000};
                3'd3:    return {base[6], base[5], 8'b0000_0000};
                default: return 10'd0;
            endcase
        end
    endfunction

    // Buffer word that holds readout word w, the tones k = 8 w .. 8 w + 7 with
    // the top bit of k turned, in the final layout of the transform.
    function automatic logic [8:0] readout_address(input logic size, input logic [8:0] word);
        logic [8:0] tone_word;
        if (size) begin
            tone_word = word ^ 9'h100;
            return {tone_word[8], tone_word[7], tone_word[5], tone_word[0], tone_word[2], tone_word[1], tone_word[4], tone_word[3], tone_word[6]};
        end else begin
            tone_word = word ^ 9'h040;
            return {2'b00, tone_word[6], tone_word[5], tone_word[3], tone_word[0], tone_word[2], tone_word[1], tone_word[4]};
        end
    endfunction

    // Magnitude flags |v| >= 4096, 8192, 16384 of one 16-bit value
    function automatic logic [2:0] magnitude_flags(input logic [15:0] value);
        logic [2:0] flags;
        for (int index = 0; index < 3; index++) begin
            logic [15:0] upper_mask;
            logic [15:0] lower_mask;
            lower_mask = (16'd1 << (12 + index)) - 16'd1;
            upper_mask = 16'h7fff & ~lower_mask;
            if (value[15]) begin
                flags[index] = (value & upper_mask) != upper_mask || (value & lower_mask) == 16'd0;
            end else begin
                flags[index] = (value & upper_mask) != 16'd0;
            end
        end
        return flags;
    endfunction

    function automatic logic [1:0] shift_of_flags(input logic [2:0] flags);
        if (flags[2]) begin
            return 2'd3;
        end
        if (flags[1]) begin
            return 2'd2;
        end
        if (flags[0]) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    // ------------------------------------------------------------------------
    // Clock gate and slot counter
    // ------------------------------------------------------------------------

    logic engine_clock;
    logic engine_busy;

    rupa_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (engine_busy | reset),
        .test_enable (scan_en),
        .gated_clk   (engine_clock)
    );

    // The engine reads on frame offsets 0 and 2 and the readout on odd cycles,
    // so the two never meet in the network read register.
    logic [3:0] slot;
    logic [3:0] frame_offset;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= '0;
        end else begin
            slot <= slot + 4'd1;
        end
    end

    assign frame_offset = LANES == 4 ? {1'b0, slot[2:0]} : slot;

    // ------------------------------------------------------------------------
    // Buffer states and symbol information
    // ------------------------------------------------------------------------

    buffer_state_t buffer_state [2];
    logic          buffer_size [2];
    logic [23:0]   buffer_tag [2];
    logic [1:0]    buffer_first_shift [2];
    logic [4:0]    buffer_exponent [2];
    logic          fill_pointer;
    logic          engine_pointer;
    logic          readout_pointer;

    logic          fill_accept;
    logic          fill_write;
    logic          fill_last;
    logic          engine_start;
    logic          engine_finish;
    logic          readout_start;
    logic          readout_handshake;

    buffer_state_t buffer_state_next [2];
    logic          fill_pointer_next;

    // Next state, also read by the fill ready registers
    always_comb begin
        for (int index = 0; index < 2; index++) begin
            buffer_state_next[index] = buffer_state[index];
            if (fill_accept && fill_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_FILLING;
            end
            if (fill_write && fill_last && fill_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_FULL;
            end
            if (engine_start && engine_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_TRANSFORMING;
            end
            if (engine_finish && engine_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_DONE;
            end
            if (readout_start && readout_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_READING;
            end
            if (readout_handshake && readout_last && readout_pointer == 1'(index)) begin
                buffer_state_next[index] = BUFFER_FREE;
            end
        end
        fill_pointer_next = fill_pointer ^ (fill_write && fill_last);
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_state[0] <= BUFFER_FREE;
            buffer_state[1] <= BUFFER_FREE;
            fill_pointer <= 1'b0;
            engine_pointer <= 1'b0;
            readout_pointer <= 1'b0;
        end else begin
            buffer_state[0] <= buffer_state_next[0];
            buffer_state[1] <= buffer_state_next[1];
            fill_pointer <= fill_pointer_next;
            if (engine_finish) begin
                engine_pointer <= ~engine_pointer;
            end
            if (readout_handshake && readout_last) begin
                readout_pointer <= ~readout_pointer;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill
    // ------------------------------------------------------------------------

    logic [8:0] fill_count;
    logic       fill_size_current;
    logic       fill_active;
    logic       engine_writing;
    logic       engine_writing_next;

    assign fill_active = buffer_state[fill_pointer] == BUFFER_FILLING;
    assign fill_size_current = buffer_size[fill_pointer];
    assign fill_accept = fill_begin && fill_begin_ready;
    assign fill_write = fill_valid && fill_ready;
    assign fill_last = fill_count == (fill_size_current ? 9'd511 : 9'd127);

    // Both ready signals are registered from the next buffer state, because
    // the ingress decides its sample admission on them. A fill word is taken
    // only in a cycle in which the engine does not request a write. In reset
    // the begin ready reads high, which no unit sees, and is right for the
    // first cycle after reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            fill_begin_ready <= 1'b1;
            fill_ready <= 1'b0;
        end else begin
            fill_begin_ready <= buffer_state_next[fill_pointer_next] == BUFFER_FREE;
            fill_ready <= buffer_state_next[fill_pointer_next] == BUFFER_FILLING && !engine_writing_next;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_count <= '0;
        end else if (fill_accept) begin
            fill_count <= '0;
        end else if (fill_write) begin
            fill_count <= fill_count + 9'd1;
        end
    end

    // Symbol information is reset so that the readout fields are known from
    // the first cycle after reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_size[0] <= 1'b0;
            buffer_size[1] <= 1'b0;
            buffer_tag[0] <= '0;
            buffer_tag[1] <= '0;
        end else if (fill_accept) begin
            buffer_size[fill_pointer] <= fill_size;
            buffer_tag[fill_pointer] <= fill_tag;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_write && fill_last) begin
            buffer_first_shift[fill_pointer] <= shift_of_flags({fill_peak[15] | fill_peak[14], fill_peak[13], fill_peak[12]});
        end
    end

    // ------------------------------------------------------------------------
    // Pass sequencer
    // ------------------------------------------------------------------------

    engine_state_t engine_state;
    logic          engine_size;
    logic [2:0]    pass;
    logic [2:0]    last_pass;
    logic [6:0]    last_group;
    logic [6:0]    fetch_group;
    logic [6:0]    butterfly_group;
    logic [6:0]    write_group;
    logic          first_fetched;
    logic [1:0]    groups_in_flight;
    logic [1:0]    shift;
    logic [4:0]    exponent;
    logic [2:0]    peak_flags;
    logic [1:0]    next_shift;
    logic [1:0]    permutation;
    logic          pass_done;

    logic          engine_read_first;
    logic          engine_read_second;
    logic          engine_write_first;
    logic          engine_write_second;
    logic          engine_access;

    logic          butterfly_output_valid;
    logic          butterfly_output_last_next;
    logic [2:0]    butterfly_output_lane;
    logic          butterfly_output_parity;
    logic [127:0]  butterfly_output_samples;
    logic          lane_active;
    logic          lane_last;
    logic          group_load_second;

    assign engine_busy = engine_state != ENGINE_IDLE;
    assign last_pass = engine_size ? 3'd5 : 3'd4;
    assign last_group = engine_size ? 7'd127 : 7'd31;
    assign next_shift = shift_of_flags(peak_flags);
    assign permutation = pass == 3'd0 ? PERMUTATION_FIRST : pass == 3'd1 ? PERMUTATION_SECOND : PERMUTATION_NONE;

    assign engine_start = engine_state == ENGINE_IDLE && buffer_state[engine_pointer] == BUFFER_FULL;
    assign engine_read_first = engine_state == ENGINE_FETCH && frame_offset == 4'd0;
    assign engine_read_second = engine_state == ENGINE_FETCH && frame_offset == 4'd2 && first_fetched;
    assign engine_write_first = butterfly_output_valid && butterfly_output_lane == 3'd7;
    assign engine_writing = engine_write_first || engine_write_second;
    assign engine_access = engine_read_first || engine_read_second || engine_writing;
    assign pass_done = engine_state == ENGINE_DRAIN && groups_in_flight == 2'd0;
    assign engine_finish = pass_done && pass == last_pass;

    // The butterfly's clock is gated, so its output changes at the next edge
    // only while the engine is busy.
    assign engine_writing_next = engine_write_first || (engine_busy ? butterfly_output_last_next : engine_write_first);

    always_ff @(posedge clk) begin
        if (reset) begin
            engine_state <= ENGINE_IDLE;
            engine_write_second <= 1'b0;
            groups_in_flight <= '0;
            first_fetched <= 1'b0;
        end else begin
            engine_write_second <= engine_write_first;
            groups_in_flight <= groups_in_flight + 2'(engine_read_second) - 2'(engine_write_second);
            if (engine_read_first) begin
                first_fetched <= 1'b1;
            end else if (engine_read_second) begin
                first_fetched <= 1'b0;
            end
            case (engine_state)
                ENGINE_IDLE: begin
                    if (engine_start) begin
                        engine_state <= ENGINE_FETCH;
                    end
                end
                ENGINE_FETCH: begin
                    if (engine_read_second && fetch_group == last_group) begin
                        engine_state <= ENGINE_DRAIN;
                    end
                end
                default: begin
                    if (engine_finish) begin
                        engine_state <= ENGINE_IDLE;
                    end else if (pass_done) begin
                        engine_state <= ENGINE_FETCH;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (engine_start) begin
            engine_size <= buffer_size[engine_pointer];
            pass <= '0;
            shift <= buffer_first_shift[engine_pointer];
            exponent <= 5'(buffer_first_shift[engine_pointer]);
        end else if (pass_done && !engine_finish) begin
            pass <= pass + 3'd1;
            shift <= next_shift;
            exponent <= exponent + 5'(next_shift);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            buffer_exponent[0] <= '0;
            buffer_exponent[1] <= '0;
        end else if (engine_finish) begin
            buffer_exponent[engine_pointer] <= exponent;
        end
    end

    // Group counters of the read, butterfly and write stages
    always_ff @(posedge clk) begin
        if (reset || engine_start || pass_done) begin
            fetch_group <= '0;
            butterfly_group <= '0;
            write_group <= '0;
        end else begin
            if (engine_read_second) begin
                fetch_group <= fetch_group + 7'd1;
            end
            if (lane_active && lane_last) begin
                butterfly_group <= butterfly_group + 7'd1;
            end
            if (engine_write_second) begin
                write_group <= write_group + 7'd1;
            end
        end
    end

    // Block floating point peak of the results of this pass
    logic [2:0] result_flags;

    always_comb begin
        result_flags = '0;
        for (int index = 0; index < 8; index++) begin
            result_flags = result_flags | magnitude_flags(butterfly_output_samples[16*index +: 16]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset || engine_start || pass_done) begin
            peak_flags <= '0;
        end else if (butterfly_output_valid) begin
            peak_flags <= peak_flags | result_flags;
        end
    end

    // ------------------------------------------------------------------------
    // Engine addresses
    // ------------------------------------------------------------------------

    logic [8:0] fetch_base;
    logic [8:0] write_base;
    logic [8:0] engine_base;
    logic [8:0] pair_base;
    logic [8:0] high_bit;
    logic [8:0] low_bit;
    logic       pair_second;
    logic       pair_parity;
    logic [8:0] word_even;
    logic [8:0] word_odd;

    always_comb begin
        fetch_base = group_base(engine_size, pass, fetch_group);
        write_base = group_base(engine_size, pass, write_group);
        high_bit = digit_high_bit(engine_size, pass);
        low_bit = digit_low_bit(engine_size, pass);
        engine_base = engine_writing ? write_base : fetch_base;
        pair_second = engine_read_second || engine_write_second;
        pair_base = pair_second ? engine_base | high_bit : engine_base;
        pair_parity = (^engine_base) ^ pair_second;
        word_even = pair_parity ? pair_base | low_bit : pair_base;
        word_odd = pair_parity ? pair_base : pair_base | low_bit;
    end

    // ------------------------------------------------------------------------
    // Butterfly lanes
    // ------------------------------------------------------------------------

    logic [2:0]   lane;
    logic         phase;
    logic [8:0]   butterfly_base;
    logic         butterfly_parity;
    logic [9:0]   butterfly_exponent;
    logic [127:0] butterfly_samples;

    assign lane_last = lane == 3'd7 && (LANES == 4 || phase);
    assign butterfly_base = group_base(engine_size, pass, butterfly_group);
    assign butterfly_parity = ^butterfly_base;
    assign butterfly_exponent = twiddle_exponent(engine_size, pass, butterfly_base, lane);

    always_ff @(posedge clk) begin
        if (reset) begin
            lane_active <= 1'b0;
            lane <= '0;
            phase <= 1'b0;
        end else if (group_load_second) begin
            lane_active <= 1'b1;
            lane <= '0;
            phase <= 1'b0;
        end else if (lane_active) begin
            if (lane_last) begin
                lane_active <= 1'b0;
            end
            if (LANES == 4 || phase) begin
                lane <= lane + 3'd1;
            end
            if (LANES == 2) begin
                phase <= ~phase;
            end
        end
    end

    rupa_fft_butterfly #(
        .LANES (LANES)
    ) u_butterfly (
        .clk              (engine_clock),
        .reset            (reset),
        .input_valid      (lane_active),
        .input_phase      (phase),
        .input_lane       (lane),
        .input_parity     (butterfly_parity),
        .input_samples    (butterfly_samples),
        .input_exponent   (butterfly_exponent),
        .shift            (shift),
        .output_valid     (butterfly_output_valid),
        .output_last_next (butterfly_output_last_next),
        .output_lane      (butterfly_output_lane),
        .output_parity    (butterfly_output_parity),
        .output_samples   (butterfly_output_samples)
    );

    // ------------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------------

    logic       readout_active;
    logic       readout_read;
    logic       readout_advance;
    logic [9:0] readout_request_count;
    logic [9:0] readout_beat;
    logic [8:0] readout_word_address;
    logic       readout_macro;
    logic [1:0] readout_occupancy;
    logic [2:0] readout_token;
    logic [2:0] readout_macro_token;
    logic [2:0] readout_inflight;
    logic       readout_size_current;

    assign readout_size_current = buffer_size[readout_pointer];
    assign readout_active = buffer_state[readout_pointer] == BUFFER_READING;
    assign readout_start = buffer_state[readout_pointer] == BUFFER_DONE;
    assign readout_word_address = readout_address(readout_size_current, readout_request_count[8:0]);
    assign readout_macro = ^readout_word_address;

    // Three words of space cover the three cycles from a read to its arrival,
    // whatever the consumer does meanwhile. A read is issued on the credits
    // of the registered occupancy alone, so the consumer's ready never
    // reaches the macro ports. At full rate a word leaves every second cycle
    // and the credit is back in time for the next read slot.
    assign readout_inflight = 3'(readout_token[0]) + 3'(readout_token[1]) + 3'(readout_token[2]);
    assign readout_read = readout_active && slot[0]
                       && readout_request_count != (readout_size_current ? 10'd512 : 10'd128)
                       && 3'(readout_occupancy) + readout_inflight <= 3'd2;

    assign readout_valid = readout_occupancy != 2'd0;
    assign readout_handshake = readout_valid && readout_ready;
    assign readout_advance = readout_handshake;
    assign readout_index = readout_beat;
    assign readout_first = readout_beat == 10'd0;
    assign readout_last = readout_beat == (readout_size_current ? 10'd1023 : 10'd255);
    assign readout_exponent = buffer_exponent[readout_pointer];
    assign readout_size = readout_size_current;
    assign readout_tag = buffer_tag[readout_pointer];

    always_ff @(posedge clk) begin
        if (reset || readout_start) begin
            readout_request_count <= '0;
            readout_beat <= '0;
        end else begin
            if (readout_read) begin
                readout_request_count <= readout_request_count + 10'd1;
            end
            if (readout_handshake) begin
                readout_beat <= readout_beat + 10'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // Address register at edge 0, macro at edge 1, network read register at
    // edge 2, read group register or readout word at edge 3.
    logic [2:0] first_token;
    logic [2:0] second_token;
    logic [1:0] buffer_token;
    logic       read_buffer;
    logic       group_load_first;

    assign read_buffer = engine_read_first || engine_read_second ? engine_pointer : readout_pointer;
    assign group_load_first = first_token[2];
    assign group_load_second = second_token[2];

    always_ff @(posedge clk) begin
        if (reset) begin
            first_token <= '0;
            second_token <= '0;
            readout_token <= '0;
        end else begin
            first_token <= {first_token[1:0], engine_read_first};
            second_token <= {second_token[1:0], engine_read_second};
            readout_token <= {readout_token[1:0], readout_read};
        end
    end

    always_ff @(posedge clk) begin
        buffer_token <= {buffer_token[0], read_buffer};
        readout_macro_token <= {readout_macro_token[1:0], readout_macro};
    end

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------

    logic       write_request [2][2];
    logic       read_request [2][2];
    logic [7:0] request_address [2][2];
    logic       store_request [2][2];
    logic [7:0] store_address [2][2];
    logic       macro_enable [2][2];
    logic       macro_write [2][2];
    logic [7:0] macro_address [2][2];

    always_comb begin
        for (int buffer_index = 0; buffer_index < 2; buffer_index++) begin
            for (int macro_index = 0; macro_index < 2; macro_index++) begin
                logic engine_here;
                logic readout_here;
                logic fill_here;
                engine_here = engine_access && engine_pointer == 1'(buffer_index);
                readout_here = readout_read && readout_pointer == 1'(buffer_index) && readout_macro == 1'(macro_index);
                fill_here = fill_write && fill_pointer == 1'(buffer_index) && (^fill_count) == 1'(macro_index);
                write_request[buffer_index][macro_index] = (engine_here && engine_writing) || fill_here;
                read_request[buffer_index][macro_index] = (engine_here && !engine_writing) || readout_here;
                if (engine_here) begin
                    request_address[buffer_index][macro_index] = macro_index == 0 ? word_even[8:1] : word_odd[8:1];
                end else if (readout_here) begin
                    request_address[buffer_index][macro_index] = readout_word_address[8:1];
                end else begin
                    request_address[buffer_index][macro_index] = fill_count[8:1];
                end
            end
        end
    end

    // Write requests wait one cycle here while their data passes the write
    // data registers in the network.
    always_ff @(posedge clk) begin
        for (int buffer_index = 0; buffer_index < 2; buffer_index++) begin
            for (int macro_index = 0; macro_index < 2; macro_index++) begin
                if (reset) begin
                    store_request[buffer_index][macro_index] <= 1'b0;
                end else begin
                    store_request[buffer_index][macro_index] <= write_request[buffer_index][macro_index];
                end
                if (write_request[buffer_index][macro_index]) begin
                    store_address[buffer_index][macro_index] <= request_address[buffer_index][macro_index];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int buffer_index = 0; buffer_index < 2; buffer_index++) begin
            for (int macro_index = 0; macro_index < 2; macro_index++) begin
                if (reset) begin
                    macro_enable[buffer_index][macro_index] <= 1'b0;
                    macro_write[buffer_index][macro_index] <= 1'b0;
                end else begin
                    macro_enable[buffer_index][macro_index] <= store_request[buffer_index][macro_index] || read_request[buffer_index][macro_index];
                    macro_write[buffer_index][macro_index] <= store_request[buffer_index][macro_index];
                end
                if (store_request[buffer_index][macro_index]) begin
                    macro_address[buffer_index][macro_index] <= store_address[buffer_index][macro_index];
                end else if (read_request[buffer_index][macro_index]) begin
                    macro_address[buffer_index][macro_index] <= request_address[buffer_index][macro_index];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer macros and network
    // ------------------------------------------------------------------------

    logic [255:0] write_data [2][2];
    logic [255:0] buffer0_m0_read_data;
    logic [255:0] buffer0_m1_read_data;
    logic [255:0] buffer1_m0_read_data;
    logic [255:0] buffer1_m1_read_data;

    rupa_sram_256x256 u_buf0_m0 (
        .clk        (clk),
        .enable     (macro_enable[0][0]),
        .write      (macro_write[0][0]),
        .address    (macro_address[0][0]),
        .write_data (write_data[0][0]),
        .read_data  (buffer0_m0_read_data)
    );

    rupa_sram_256x256 u_buf0_m1 (
        .clk        (clk),
        .enable     (macro_enable[0][1]),
        .write      (macro_write[0][1]),
        .address    (macro_address[0][1]),
        .write_data (write_data[0][1]),
        .read_data  (buffer0_m1_read_data)
    );

    rupa_sram_256x256 u_buf1_m0 (
        .clk        (clk),
        .enable     (macro_enable[1][0]),
        .write      (macro_write[1][0]),
        .address    (macro_address[1][0]),
        .write_data (write_data[1][0]),
        .read_data  (buffer1_m0_read_data)
    );

    rupa_sram_256x256 u_buf1_m1 (
        .clk        (clk),
        .enable     (macro_enable[1][1]),
        .write      (macro_write[1][1]),
        .address    (macro_address[1][1]),
        .write_data (write_data[1][1]),
        .read_data  (buffer1_m1_read_data)
    );

    logic select_shift;

    // The read chains move on every butterfly, and once more as a group's
    // second pair lands so that a first group after a pause starts at lane 0.
    assign select_shift = LANES == 4 || group_load_second || (lane_active && phase);

    rupa_network #(
        .LANES (LANES)
    ) u_network (
        .clk                  (clk),
        .engine_clock         (engine_clock),
        .reset                (reset),
        .buffer0_m0_read_data (buffer0_m0_read_data),
        .buffer0_m1_read_data (buffer0_m1_read_data),
        .buffer1_m0_read_data (buffer1_m0_read_data),
        .buffer1_m1_read_data (buffer1_m1_read_data),
        .capture_buffer       (buffer_token[1]),
        .group_load_first     (group_load_first),
        .group_load_second    (group_load_second),
        .select_shift         (select_shift),
        .select_parity        (butterfly_parity),
        .butterfly_samples    (butterfly_samples),
        .result_valid         (butterfly_output_valid),
        .result_lane          (butterfly_output_lane),
        .result_parity        (butterfly_output_parity),
        .permutation          (permutation),
        .result_samples       (butterfly_output_samples),
        .engine_writing       (engine_writing),
        .engine_write_second  (engine_write_second),
        .engine_buffer        (engine_pointer),
        .write_data           (write_data),
        .fill_word            (fill_word),
        .readout_push         (readout_token[2]),
        .readout_push_macro   (readout_macro_token[2]),
        .readout_advance      (readout_advance),
        .readout_occupancy    (readout_occupancy),
        .readout_tones        (readout_tones)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    logic engine_macro_read;

    assign engine_macro_read = macro_enable[engine_pointer][0] && macro_enable[engine_pointer][1]
                            && !macro_write[engine_pointer][0] && !macro_write[engine_pointer][1];

    // Read latency: each read group load comes exactly three edges after the
    // address register took the read, and the macros were read in between. A
    // reset inside those three edges drops the read.
    assert property (@(posedge clk) disable iff (reset)
        $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || group_load_first == $past(engine_read_first, 3));
    assert property (@(posedge clk) disable iff (reset)
        $past(reset, 1) || $past(reset, 2) || $past(reset, 3) || group_load_second == $past(engine_read_second, 3));
    assert property (@(posedge clk) disable iff (reset) !group_load_first || $past(engine_macro_read, 2));
    assert property (@(posedge clk) disable iff (reset) !group_load_second || $past(engine_macro_read, 2));

    // Write latency: the port registers take each write exactly two edges
    // after its request, as the write data register takes its data. A read
    // of a macro never meets a waiting write.
    logic [3:0] write_requested;
    logic [3:0] write_waiting;
    logic [3:0] write_issued;
    logic [3:0] read_requested;

    assign write_requested = {write_request[1][1], write_request[1][0], write_request[0][1], write_request[0][0]};
    assign write_waiting = {store_request[1][1], store_request[1][0], store_request[0][1], store_request[0][0]};
    assign write_issued = {macro_write[1][1], macro_write[1][0], macro_write[0][1], macro_write[0][0]};
    assign read_requested = {read_request[1][1], read_request[1][0], read_request[0][1], read_request[0][0]};

    assert property (@(posedge clk) disable iff (reset)
        $past(reset, 1) || $past(reset, 2) || write_issued == $past(write_requested, 2));
    assert property (@(posedge clk) disable iff (reset) (write_waiting & read_requested) == 4'd0);

    // Engine reads and writes keep to their frame offsets
    assert property (@(posedge clk) disable iff (reset) !((engine_read_first || engine_read_second) && engine_writing));
    assert property (@(posedge clk) disable iff (reset) !(engine_read_first && readout_read));
    assert property (@(posedge clk) disable iff (reset) !(readout_token[2] && (group_load_first || group_load_second)));

endmodule
