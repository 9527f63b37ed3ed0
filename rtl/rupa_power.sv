// ============================================================================
// rupa_power.sv    Tone power stage with segmented sums
// ============================================================================

module rupa_power (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // Data symbol readout
    input  logic         readout_valid,
    output logic         readout_ready,
    input  logic [127:0] readout_tones,
    input  logic [9:0]   readout_index,
    input  logic [4:0]   readout_exponent,
    input  logic [23:0]  readout_tag,
    input  logic         readout_first,
    input  logic         readout_last,

    // Allocation table writes
    input  logic         table_write,
    input  logic [7:0]   table_address,
    input  logic [31:0]  table_data,
    input  logic [8:0]   table_count,

    // Grid updates
    output logic         update_valid,
    output logic [7:0]   update_row,
    output logic [2:0]   update_bin,
    output logic [47:0]  update_sum,
    output logic         update_first,
    input  logic         update_ready,

    output logic         burst_done
);

    localparam int ROWS        = 149;
    localparam int UNALLOCATED = 148;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic power_clk;
    logic advance;
    logic busy;
    logic work_held;
    logic gate_enable;

    // The whole unit holds while an update waits for the grid, so the gate
    // enable doubles as the pipeline stall.
    //
    // The gate's clock pin sits at the top of the unit's clock subtree, about
    // 400 ps ahead of the registers, so the work inside the unit reaches the
    // enable through one free-running register. It holds whether work was
    // inside or entered in the cycle before, which covers every cycle with
    // work inside. The one cycle enabled after the work has left changes no
    // state, since every valid is low then.
    always_ff @(posedge clk) begin
        if (reset) begin
            work_held <= 1'b0;
        end else begin
            work_held <= busy | table_write;
        end
    end

    assign advance     = ~(update_valid & ~update_ready);
    assign gate_enable = reset | table_write | (advance & (readout_valid | work_held));

    rupa_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (power_clk)
    );

    // ------------------------------------------------------------------------
    // Input queue, two groups deep
    // ------------------------------------------------------------------------

    // The groups stay where they were written and a pointer selects the one
    // being walked, so the walk's consume reaches only the pointer and the
    // valid flags. The pointer is kept twice, one copy for the fields that
    // the walk decides on and one for the tones, to split its fanout.

    typedef struct packed {
        logic [127:0] tones;
        logic [9:0]   index;
        logic [4:0]   exponent;
        logic [2:0]   bin;
        logic         accepted;
        logic         burst_last;
        logic         last;
    } group_t;

    group_t incoming;
    group_t current;
    group_t queue [2];
    logic   queue_valid [2];
    logic   read_select_walk;
    logic   read_select_data;
    logic   write_select;
    logic   current_valid;
    logic   take;
    logic   consume;

    assign incoming.tones      = readout_tones;
    assign incoming.index      = readout_index;
    assign incoming.exponent   = readout_exponent;
    assign incoming.bin        = readout_tag[22:20];
    assign incoming.accepted   = readout_tag[23];
    assign incoming.burst_last = readout_tag[3];
    assign incoming.last       = readout_last;

    assign readout_ready = ~(queue_valid[0] & queue_valid[1]) & advance;
    assign take          = readout_valid & readout_ready;

    assign current_valid      = read_select_walk ? queue_valid[1] : queue_valid[0];
    assign current.index      = read_select_walk ? queue[1].index : queue[0].index;
    assign current.accepted   = read_select_walk ? queue[1].accepted : queue[0].accepted;
    assign current.burst_last = read_select_walk ? queue[1].burst_last : queue[0].burst_last;
    assign current.last       = read_select_walk ? queue[1].last : queue[0].last;
    assign current.tones      = read_select_data ? queue[1].tones : queue[0].tones;
    assign current.exponent   = read_select_data ? queue[1].exponent : queue[0].exponent;
    assign current.bin        = read_select_data ? queue[1].bin : queue[0].bin;

    always_ff @(posedge power_clk) begin
        if (reset) begin
            queue_valid[0] <= 1'b0;
            queue_valid[1] <= 1'b0;
            write_select   <= 1'b0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (take && write_select == 1'(index)) begin
                    queue_valid[index] <= 1'b1;
                end else if (consume && read_select_walk == 1'(index)) begin
                    queue_valid[index] <= 1'b0;
                end
            end
            write_select <= write_select ^ take;
        end
    end

    // The two copies are identical, so each is kept from being merged
    (* keep *) always_ff @(posedge power_clk) begin
        if (reset) begin
            read_select_walk <= 1'b0;
        end else begin
            read_select_walk <= read_select_walk ^ consume;
        end
    end

    (* keep *) always_ff @(posedge power_clk) begin
        if (reset) begin
            read_select_data <= 1'b0;
        end else begin
            read_select_data <= read_select_data ^ consume;
        end
    end

    always_ff @(posedge power_clk) begin
        for (int index = 0; index < 2; index++) begin
            if (take && write_select == 1'(index)) begin
                queue[index] <= incoming;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Allocation table and entry queue
    // ------------------------------------------------------------------------

    logic        entry_restart;
    logic        entry_stop;
    logic        entry_pop;
    logic        head_valid;
    logic        head_ready;
    logic [11:0] head_start;
    logic [12:0] head_end;
    logic [7:0]  head_row;
    logic        fetch_busy;
    logic        alloc_enable;
    logic        alloc_write;
    logic [7:0]  alloc_address;
    logic [31:0] alloc_write_data;
    logic [31:0] alloc_read_data;

    rupa_power_entries u_entries (
        .clk               (power_clk),
        .reset             (reset),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_data        (table_data),
        .table_count       (table_count),
        .restart           (entry_restart),
        .stop              (entry_stop),
        .pop               (entry_pop),
        .head_valid        (head_valid),
        .head_ready        (head_ready),
        .head_start        (head_start),
        .head_end          (head_end),
        .head_row          (head_row),
        .fetch_busy        (fetch_busy),
        .memory_enable     (alloc_enable),
        .memory_write      (alloc_write),
        .memory_address    (alloc_address),
        .memory_write_data (alloc_write_data),
        .memory_read_data  (alloc_read_data)
    );

    rupa_sram_256x32 u_alloc (
        .clk        (power_clk),
        .enable     (alloc_enable),
        .write      (alloc_write),
        .address    (alloc_address),
        .write_data (alloc_write_data),
        .read_data  (alloc_read_data)
    );

    // ------------------------------------------------------------------------
    // Entry pointer walk
    // ------------------------------------------------------------------------

    logic            walk_loaded;
    logic [1:0]      lane;
    logic [ROWS-1:0] touched;

    logic        skip;
    logic        covered;
    logic        end_inside;
    logic        start_inside;
    logic [2:0]  end_offset;
    logic [2:0]  start_offset;
    logic [2:0]  stop_offset;
    logic        boundary;
    logic        pop_at_stop;
    logic [3:0]  mask;
    logic        walk_close;
    logic        symbol_end;

    // The head entry's start and end are compared with the group in words of
    // four tones, and the results (below, at, or one word after the group)
    // are registered. The next group moves them on by one word, and a new
    // head entry costs one cycle in which they are compared afresh, so the
    // walk itself needs only the lane and the low bits.
    typedef struct packed {
        logic below;
        logic same;
        logic next;
    } place_t;

    logic        places_valid;
    place_t      start_place;
    place_t      end_place;
    place_t      start_fresh;
    place_t      end_fresh;
    logic        start_later;
    logic        end_later;
    logic [10:0] group_word;
    logic [10:0] group_plus_one;
    logic [10:0] group_plus_two;
    logic [10:0] start_word;
    logic [10:0] end_word;
    logic        refresh;

    assign group_word     = 11'(current.index);
    assign group_plus_one = group_word + 11'd1;
    assign group_plus_two = group_word + 11'd2;
    assign start_word     = 11'(head_start[11:2]);
    assign end_word       = head_end[12:2];

    assign start_fresh.below = start_word < group_word;
    assign start_fresh.same  = start_word == group_word;
    assign start_fresh.next  = start_word == group_plus_one;
    assign end_fresh.below   = end_word < group_word;
    assign end_fresh.same    = end_word == group_word;
    assign end_fresh.next    = end_word == group_plus_one;
    assign start_later       = start_word == group_plus_two;
    assign end_later         = end_word == group_plus_two;

    // Tone u keeps entry j while start + length > u and is covered once start <= u
    assign skip         = head_valid & (end_place.below | (end_place.same & (head_end[1:0] <= lane)));
    assign covered      = head_valid & (start_place.below | (start_place.same & (head_start[1:0] <= lane)));
    assign end_inside   = head_valid & (end_place.below | end_place.same | (end_place.next & (head_end[1:0] == 2'd0)));
    assign start_inside = head_valid & ~covered
                        & (start_place.below | start_place.same | (start_place.next & (head_start[1:0] == 2'd0)));

    // Both lie in (position, group base + 4], so the low bits give the lane
    assign end_offset   = (head_end[1:0] == 2'd0) ? 3'd4 : {1'b0, head_end[1:0]};
    assign start_offset = (head_start[1:0] == 2'd0) ? 3'd4 : {1'b0, head_start[1:0]};

    assign boundary    = start_inside | end_inside;
    assign stop_offset = start_inside ? start_offset : (end_inside ? end_offset : 3'd4);
    assign pop_at_stop = end_inside & (end_offset == stop_offset);

    logic [4:0] below_stop;

    assign below_stop = (5'd1 << stop_offset) - 5'd1;
    assign mask       = (4'b1111 << lane) & below_stop[3:0];

    assign walk_close = boundary | current.last;

    // Walk step
    typedef enum logic [2:0] {
        STEP_NONE,
        STEP_PASS,
        STEP_LOAD,
        STEP_SKIP,
        STEP_EMIT
    } step_t;

    step_t step;

    always_comb begin
        if (!current_valid || !advance) begin
            step = STEP_NONE;
        end else if (!current.accepted) begin
            step = STEP_PASS;
        end else if (!walk_loaded) begin
            step = STEP_LOAD;
        end else if (!head_ready || (head_valid && !places_valid)) begin
            step = STEP_NONE;
        end else if (skip) begin
            step = STEP_SKIP;
        end else begin
            step = STEP_EMIT;
        end
    end

    assign consume       = (step == STEP_PASS) | ((step == STEP_EMIT) & (stop_offset == 3'd4));
    assign symbol_end    = (step == STEP_EMIT) & (stop_offset == 3'd4) & current.last;
    assign entry_restart = (step == STEP_LOAD);
    assign entry_stop    = symbol_end;
    assign entry_pop     = (step == STEP_SKIP) | ((step == STEP_EMIT) & pop_at_stop);
    assign refresh       = current_valid & current.accepted & walk_loaded & head_valid & ~places_valid;

    always_ff @(posedge power_clk) begin
        if (reset) begin
            walk_loaded <= 1'b0;
            lane        <= 2'd0;
        end else begin
            if (step == STEP_LOAD) begin
                walk_loaded <= 1'b1;
            end
            if (symbol_end) begin
                walk_loaded <= 1'b0;
            end
            if (step == STEP_EMIT) begin
                lane <= stop_offset[1:0];
            end
        end
    end

    // A head entry that leaves or arrives, and every restart, needs a new
    // comparison. Readout groups of a symbol come in order, so the group
    // after a consumed one is always the next word.
    always_ff @(posedge power_clk) begin
        if (reset || entry_restart || entry_stop || entry_pop || !head_valid) begin
            places_valid <= 1'b0;
        end else if (refresh) begin
            places_valid <= 1'b1;
        end
    end

    always_ff @(posedge power_clk) begin
        if (refresh) begin
            start_place <= start_fresh;
            end_place   <= end_fresh;
        end else if (consume) begin
            start_place.below <= start_place.below | start_place.same;
            start_place.same  <= start_place.next;
            start_place.next  <= start_later;
            end_place.below   <= end_place.below | end_place.same;
            end_place.same    <= end_place.next;
            end_place.next    <= end_later;
        end
    end

    // Touched rows of the symbol
    logic [7:0]      close_row;
    logic            close_first;
    logic            head_first;
    logic [ROWS-1:0] head_decode;

    assign close_row   = covered ? head_row : 8'(UNALLOCATED);
    assign head_first  = ~touched[head_row];
    assign close_first = covered ? head_first : ~touched[UNALLOCATED];

    for (genvar row = 0; row < ROWS; row++) begin : g_touched
        assign head_decode[row] = (head_row == 8'(row));

        always_ff @(posedge power_clk) begin
            if (reset || symbol_end) begin
                touched[row] <= 1'b0;
            end else if (step == STEP_EMIT && walk_close) begin
                if (covered ? head_decode[row] : (row == UNALLOCATED)) begin
                    touched[row] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Walk output register
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       close;
        logic       done;
        logic [7:0] row;
        logic [2:0] bin;
        logic       first;
        logic [4:0] exponent;
    } token_t;

    token_t       walk_token;
    logic [127:0] walk_tones;
    logic [3:0]   walk_mask;
    logic [127:0] folded_tones;

    // Sign and inverted low bits for the squares
    for (genvar part = 0; part < 8; part++) begin : g_fold
        logic sign;
        assign sign = current.tones[16*part+15];
        assign folded_tones[16*part +: 16] = {sign, current.tones[16*part +: 15] ^ {15{sign}}};
    end

    always_ff @(posedge power_clk) begin
        if (reset) begin
            walk_token.valid <= 1'b0;
            walk_token.close <= 1'b0;
            walk_token.done  <= 1'b0;
        end else begin
            walk_token.valid <= (step == STEP_EMIT) | ((step == STEP_PASS) & current.last & current.burst_last);
            walk_token.close <= (step == STEP_EMIT) & walk_close;
            walk_token.done  <= current.last & current.burst_last & (symbol_end | (step == STEP_PASS));
        end
    end

    // The tones are taken whole and the lanes outside the segment are masked
    // after the squares, so the step decision reaches four mask bits instead
    // of every tone bit.
    always_ff @(posedge power_clk) begin
        walk_token.row      <= close_row;
        walk_token.bin      <= current.bin;
        walk_token.first    <= close_first;
        walk_token.exponent <= current.exponent;
        walk_tones          <= folded_tones;
        walk_mask           <= (step == STEP_EMIT) ? mask : 4'b0000;
    end

    // ------------------------------------------------------------------------
    // Stage 1: I and Q squares in carry-save form
    // ------------------------------------------------------------------------

    token_t      partial_token;
    logic [31:0] partial_rows [4][4];
    logic [31:0] partial_next [4][4];
    logic [3:0]  partial_mask;

    for (genvar tone = 0; tone < 4; tone++) begin : g_square
        rupa_power_square u_square (
            .folded       (walk_tones[32*tone +: 32]),
            .partial_rows (partial_next[tone])
        );
    end

    always_ff @(posedge power_clk) begin
        if (reset) begin
            partial_token.valid <= 1'b0;
            partial_token.close <= 1'b0;
            partial_token.done  <= 1'b0;
        end else begin
            partial_token.valid <= walk_token.valid;
            partial_token.close <= walk_token.close;
            partial_token.done  <= walk_token.done;
        end
    end

    always_ff @(posedge power_clk) begin
        partial_token.row      <= walk_token.row;
        partial_token.bin      <= walk_token.bin;
        partial_token.first    <= walk_token.first;
        partial_token.exponent <= walk_token.exponent;
        partial_mask           <= walk_mask;
        partial_rows           <= partial_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: tone powers in carry-save form
    // ------------------------------------------------------------------------

    token_t      square_token;
    logic [31:0] square_rows [8];
    logic [31:0] square_next [8];
    logic [3:0]  square_mask;

    for (genvar tone = 0; tone < 4; tone++) begin : g_tone
        rupa_power_compress #(
            .WIDTH (32),
            .ROWS  (4)
        ) u_compress (
            .rows      (partial_rows[tone]),
            .sum_row   (square_next[2*tone]),
            .carry_row (square_next[2*tone+1])
        );
    end

    always_ff @(posedge power_clk) begin
        if (reset) begin
            square_token.valid <= 1'b0;
            square_token.close <= 1'b0;
            square_token.done  <= 1'b0;
        end else begin
            square_token.valid <= partial_token.valid;
            square_token.close <= partial_token.close;
            square_token.done  <= partial_token.done;
        end
    end

    always_ff @(posedge power_clk) begin
        square_token.row      <= partial_token.row;
        square_token.bin      <= partial_token.bin;
        square_token.first    <= partial_token.first;
        square_token.exponent <= partial_token.exponent;
        square_mask           <= partial_mask;
        for (int row = 0; row < 8; row++) begin
            square_rows[row] <= square_next[row];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: group rows
    // ------------------------------------------------------------------------

    token_t      compress_token;
    logic [33:0] group_rows [8];
    logic [33:0] compress_sum_next;
    logic [33:0] compress_carry_next;
    logic [33:0] compress_sum;
    logic [33:0] compress_carry;

    for (genvar row = 0; row < 8; row++) begin : g_group_rows
        assign group_rows[row] = 34'(square_rows[row]) & {34{square_mask[row/2]}};
    end

    rupa_power_compress #(
        .WIDTH (34),
        .ROWS  (8)
    ) u_group_compress (
        .rows      (group_rows),
        .sum_row   (compress_sum_next),
        .carry_row (compress_carry_next)
    );

    always_ff @(posedge power_clk) begin
        if (reset) begin
            compress_token.valid <= 1'b0;
            compress_token.close <= 1'b0;
            compress_token.done  <= 1'b0;
        end else begin
            compress_token.valid <= square_token.valid;
            compress_token.close <= square_token.close;
            compress_token.done  <= square_token.done;
        end
    end

    always_ff @(posedge power_clk) begin
        compress_token.row      <= square_token.row;
        compress_token.bin      <= square_token.bin;
        compress_token.first    <= square_token.first;
        compress_token.exponent <= square_token.exponent;
        compress_sum            <= compress_sum_next;
        compress_carry          <= compress_carry_next;
    end

    // ------------------------------------------------------------------------
    // Stage 4: group total
    // ------------------------------------------------------------------------

    token_t      group_token;
    logic [33:0] group_total;
    logic [33:0] group_next;

    rupa_power_adder #(
        .WIDTH (34)
    ) u_group_adder (
        .left  (compress_sum),
        .right (compress_carry),
        .sum   (group_next),
        .carry ()
    );

    always_ff @(posedge power_clk) begin
        if (reset) begin
            group_token.valid <= 1'b0;
            group_token.close <= 1'b0;
            group_token.done  <= 1'b0;
        end else begin
            group_token.valid <= compress_token.valid;
            group_token.close <= compress_token.close;
            group_token.done  <= compress_token.done;
        end
    end

    always_ff @(posedge power_clk) begin
        group_token.row      <= compress_token.row;
        group_token.bin      <= compress_token.bin;
        group_token.first    <= compress_token.first;
        group_token.exponent <= compress_token.exponent;
        group_total          <= group_next;
    end

    // ------------------------------------------------------------------------
    // Stage 5: segment accumulator, unscaled
    // ------------------------------------------------------------------------

    // Every tone of a segment shares the symbol exponent, so the raw sum is
    // scaled once at the close. 4096 tones of at most 2^31 fit 44 bits.
    logic        segment_close;
    logic        segment_done;
    logic [7:0]  segment_row;
    logic [2:0]  segment_bin;
    logic        segment_first;
    logic [4:0]  segment_exponent;
    logic [43:0] segment_sum;
    logic [43:0] segment_base;
    logic [43:0] segment_next;

    assign segment_base = segment_close ? 44'd0 : segment_sum;

    rupa_power_adder #(
        .WIDTH (44)
    ) u_segment_adder (
        .left  (segment_base),
        .right (group_token.valid ? 44'(group_total) : 44'd0),
        .sum   (segment_next),
        .carry ()
    );

    always_ff @(posedge power_clk) begin
        if (reset) begin
            segment_close <= 1'b0;
            segment_done  <= 1'b0;
            segment_sum   <= '0;
        end else begin
            segment_close <= group_token.valid & group_token.close;
            segment_done  <= group_token.valid & group_token.done;
            segment_sum   <= segment_next;
        end
    end

    always_ff @(posedge power_clk) begin
        if (group_token.valid) begin
            segment_row      <= group_token.row;
            segment_bin      <= group_token.bin;
            segment_first    <= group_token.first;
            segment_exponent <= group_token.exponent;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: scale by 2^(2e), saturate, update register
    // ------------------------------------------------------------------------

    logic [47:0] scaled [6];
    logic        overflow [6];

    assign scaled[0]   = 48'(segment_sum);
    assign overflow[0] = 1'b0;

    // Shift by 2, 4, 8, 16 and 32 bits, keeping 48 bits and a sticky overflow
    for (genvar stage = 0; stage < 5; stage++) begin : g_scale
        localparam int DISTANCE = 2 << stage;
        logic lost;
        assign lost = |scaled[stage][47 -: DISTANCE];
        assign scaled[stage+1]   = segment_exponent[stage] ? {scaled[stage][47-DISTANCE:0], DISTANCE'(0)} : scaled[stage];
        assign overflow[stage+1] = overflow[stage] | (segment_exponent[stage] & lost);
    end

    logic update_done;

    always_ff @(posedge power_clk) begin
        if (reset) begin
            update_valid <= 1'b0;
            update_done  <= 1'b0;
        end else begin
            update_valid <= segment_close;
            update_done  <= segment_done;
        end
    end

    always_ff @(posedge power_clk) begin
        if (segment_close) begin
            update_row   <= segment_row;
            update_bin   <= segment_bin;
            update_first <= segment_first;
            update_sum   <= scaled[5] | {48{overflow[5]}};
        end
    end

    assign burst_done = update_done & advance;

    // Table writes come only while no burst holds the table, so never in a stall
    assert property (@(posedge clk) disable iff (reset) !(table_write && !advance));

    // ------------------------------------------------------------------------
    // Gate enable
    // ------------------------------------------------------------------------

    assign busy = readout_valid
                | queue_valid[0]
                | queue_valid[1]
                | walk_token.valid
                | partial_token.valid
                | square_token.valid
                | compress_token.valid
                | group_token.valid
                | segment_close
                | segment_done
                | update_valid
                | update_done
                | fetch_busy;

endmodule
