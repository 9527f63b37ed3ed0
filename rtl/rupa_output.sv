// ============================================================================
// rupa_output.sv    Record queue, drop counters and output stream
// ============================================================================

module rupa_output (
    input  logic        clk,
    input  logic        reset,

    // SIG records from the ingress
    input  logic        record_valid,
    input  logic [15:0] record_burst,
    input  logic [15:0] record_flags,
    input  logic [15:0] record_symbols,
    input  logic [15:0] record_length,
    input  logic [23:0] record_lsig,
    input  logic [23:0] record_rlsig,
    input  logic [51:0] record_siga,
    input  logic [2:0]  record_bins,

    input  logic        burst_done,

    // Grid readout
    output logic        grid_readout_start,
    output logic [2:0]  grid_readout_bins,
    input  logic        grid_readout_valid,
    input  logic [63:0] grid_readout_data,
    input  logic        grid_readout_last,
    output logic        grid_readout_ready,
    output logic        grid_busy,

    // Drop events
    input  logic        event_dropped_burst,
    input  logic        event_dropped_config_word,
    input  logic        event_discarded_table_packet,
    input  logic        event_dropped_samples,
    input  logic [12:0] event_dropped_count,

    // Output stream
    output logic [63:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    localparam int ACCEPTED_FLAG = 5;
    localparam int GRID_ROWS     = 149;
    localparam int CREDIT_WIDTH  = 3;

    localparam logic [1:0] USER_SIG_FIRST  = 2'b01;
    localparam logic [1:0] USER_SIG        = 2'b00;
    localparam logic [1:0] USER_GRID_FIRST = 2'b11;
    localparam logic [1:0] USER_GRID       = 2'b10;

    // ------------------------------------------------------------------------
    // Drop counters
    // ------------------------------------------------------------------------

    logic [15:0] dropped_bursts;
    logic [15:0] dropped_config_words;
    logic [15:0] discarded_table_packets;
    logic [15:0] dropped_samples;

    logic        slots_full;
    logic        record_store;
    logic        record_drop;

    assign record_store = record_valid & ~slots_full;
    assign record_drop  = record_valid & slots_full;

    // Saturating add. A snapshot restarts from zero with this cycle's events.
    function automatic logic [15:0] count_up(input logic [15:0] value, input logic clear, input logic [13:0] increment);
        logic [16:0] total;
        total = 17'(clear ? 16'd0 : value) + 17'(increment);
        return total[16] ? 16'hffff : total[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (reset) begin
            dropped_bursts          <= '0;
            dropped_config_words    <= '0;
            discarded_table_packets <= '0;
            dropped_samples         <= '0;
        end else begin
            dropped_bursts          <= count_up(dropped_bursts, record_store, 14'(event_dropped_burst) + 14'(record_drop));
            dropped_config_words    <= count_up(dropped_config_words, record_store, 14'(event_dropped_config_word));
            discarded_table_packets <= count_up(discarded_table_packets, record_store, 14'(event_discarded_table_packet));
            dropped_samples         <= count_up(dropped_samples, record_store, event_dropped_samples ? 14'(event_dropped_count) : 14'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Record queue, two slots, head in slot 0
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [15:0] burst;
        logic [15:0] flags;
        logic [15:0] symbols;
        logic [15:0] length;
        logic [23:0] lsig;
        logic [23:0] rlsig;
        logic [51:0] siga;
        logic [2:0]  bin_count;
        logic [63:0] counters;
    } record_t;

    record_t incoming;
    record_t head;
    record_t second;
    record_t slot [2];
    logic    slot_valid [2];
    logic    head_pop;
    logic    store_in_first;

    assign incoming.burst    = record_burst;
    assign incoming.flags    = record_flags;
    assign incoming.symbols  = record_symbols;
    assign incoming.length   = record_length;
    assign incoming.lsig     = record_lsig;
    assign incoming.rlsig    = record_rlsig;
    assign incoming.siga     = record_siga;
    assign incoming.counters = {dropped_samples, discarded_table_packets, dropped_config_words, dropped_bursts};

    logic [2:0] bin_count;

    always_comb begin
        case (record_bins)
            3'd0:    bin_count = 3'd1;
            3'd7:    bin_count = 3'd6;
            default: bin_count = record_bins;
        endcase
    end

    assign incoming.bin_count = bin_count;

    // A record frees its slot when its last SIG word leaves the sender. While
    // that word waits in the skid register the slot still counts as taken, so
    // a record is refused exactly when it would be with the word unsent.
    logic skid_valid;
    logic skid_record_end;

    assign head           = slot[0];
    assign second         = slot[1];
    assign slots_full     = skid_record_end ? slot_valid[0] : slot_valid[1];
    assign store_in_first = ~slot_valid[0] | (head_pop & ~slot_valid[1]);

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid[0] <= 1'b0;
            slot_valid[1] <= 1'b0;
        end else begin
            if (head_pop) begin
                slot_valid[0] <= slot_valid[1];
                slot_valid[1] <= 1'b0;
            end
            if (record_store && store_in_first) begin
                slot_valid[0] <= 1'b1;
            end
            if (record_store && !store_in_first) begin
                slot_valid[1] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (record_store && store_in_first) begin
            slot[0] <= incoming;
        end else if (head_pop) begin
            slot[0] <= slot[1];
        end
        if (record_store && !store_in_first) begin
            slot[1] <= incoming;
        end
    end

    // ------------------------------------------------------------------------
    // Walk completions not yet claimed by a record
    // ------------------------------------------------------------------------

    logic [CREDIT_WIDTH-1:0] done_credit;
    logic                    credit_take;

    always_ff @(posedge clk) begin
        if (reset) begin
            done_credit <= '0;
        end else begin
            done_credit <= done_credit + CREDIT_WIDTH'(burst_done) - CREDIT_WIDTH'(credit_take);
        end
    end

    // ------------------------------------------------------------------------
    // Sender
    // ------------------------------------------------------------------------

    typedef enum logic [1:0] {
        SEND_IDLE,
        SEND_SIG,
        SEND_GRID_HEADER,
        SEND_GRID
    } send_t;

    send_t       send_state;
    logic [1:0]  word_index;
    logic        sending_accepted;
    logic [15:0] grid_burst;
    logic [15:0] grid_symbols;
    logic [2:0]  grid_bins;

    logic        head_accepted;
    logic        head_walked;
    logic        head_start;
    logic        emit_ready;
    logic [63:0] sig_word;

    // The sender moves only while the skid register is empty, so it is never
    // more than the skid word ahead of the port.
    assign emit_ready    = ~skid_valid;
    assign head_accepted = head.flags[ACCEPTED_FLAG];
    assign head_walked   = (head.symbols == 16'd0) | (done_credit != '0);
    assign head_start    = (send_state == SEND_IDLE) & slot_valid[0] & (~head_accepted | head_walked) & emit_ready;
    assign credit_take   = head_start & head_accepted & (head.symbols != 16'd0);
    assign head_pop      = (send_state == SEND_SIG) & emit_ready & (word_index == 2'd3);

    assign grid_readout_start = head_start & head_accepted;
    assign grid_readout_bins  = head.bin_count;
    assign grid_readout_ready = (send_state == SEND_GRID) & emit_ready;

    always_comb begin
        case (word_index)
            2'd0:    sig_word = {head.burst, head.flags, head.symbols, head.length};
            2'd1:    sig_word = {16'd0, head.rlsig, head.lsig};
            2'd2:    sig_word = {12'd0, head.siga};
            default: sig_word = head.counters;
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            send_state       <= SEND_IDLE;
            word_index       <= '0;
            sending_accepted <= 1'b0;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (head_start) begin
                        send_state       <= SEND_SIG;
                        word_index       <= '0;
                        sending_accepted <= head_accepted;
                    end
                end
                SEND_SIG: begin
                    if (emit_ready) begin
                        word_index <= word_index + 2'd1;
                        if (word_index == 2'd3 && sending_accepted) begin
                            send_state <= SEND_GRID_HEADER;
                        end else if (word_index == 2'd3) begin
                            send_state <= SEND_IDLE;
                        end
                    end
                end
                SEND_GRID_HEADER: begin
                    if (emit_ready) begin
                        send_state <= SEND_GRID;
                    end
                end
                default: begin
                    if (grid_readout_ready && grid_readout_valid && grid_readout_last) begin
                        send_state       <= SEND_IDLE;
                        sending_accepted <= 1'b0;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (head_start) begin
            grid_burst   <= head.burst;
            grid_symbols <= head.symbols;
            grid_bins    <= head.bin_count;
        end
    end

    // ------------------------------------------------------------------------
    // Output and skid registers
    // ------------------------------------------------------------------------

    // m_axis_tready reaches only the output register and the skid flag. A word
    // that the sender offers while the port stalls waits in the skid register.
    logic        emit_valid;
    logic [63:0] emit_data;
    logic [1:0]  emit_user;
    logic        emit_last;
    logic        port_load;
    logic [63:0] skid_data;
    logic [1:0]  skid_user;
    logic        skid_last;

    always_comb begin
        emit_valid = 1'b0;
        emit_data  = grid_readout_data;
        emit_user  = USER_GRID;
        emit_last  = grid_readout_last;
        case (send_state)
            SEND_SIG: begin
                emit_valid = 1'b1;
                emit_data  = sig_word;
                emit_user  = (word_index == 2'd0) ? USER_SIG_FIRST : USER_SIG;
                emit_last  = (word_index == 2'd3);
            end
            SEND_GRID_HEADER: begin
                emit_valid = 1'b1;
                emit_data  = {grid_burst, grid_symbols, 5'd0, grid_bins, 8'(GRID_ROWS), 16'd0};
                emit_user  = USER_GRID_FIRST;
                emit_last  = 1'b0;
            end
            SEND_GRID: begin
                emit_valid = grid_readout_valid;
            end
            default: begin
            end
        endcase
    end

    assign port_load       = ~m_axis_tvalid | m_axis_tready;
    assign skid_record_end = skid_valid & ~skid_user[1] & skid_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata  <= '0;
            m_axis_tuser  <= '0;
            m_axis_tlast  <= 1'b0;
        end else if (port_load) begin
            if (skid_valid) begin
                m_axis_tvalid <= 1'b1;
                m_axis_tdata  <= skid_data;
                m_axis_tuser  <= skid_user;
                m_axis_tlast  <= skid_last;
            end else begin
                m_axis_tvalid <= emit_valid;
                if (send_state != SEND_IDLE) begin
                    m_axis_tdata <= emit_data;
                    m_axis_tuser <= emit_user;
                    m_axis_tlast <= emit_last;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (port_load) begin
            skid_valid <= 1'b0;
        end else if (emit_valid && emit_ready) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_ready) begin
            skid_data <= emit_data;
            skid_user <= emit_user;
            skid_last <= emit_last;
        end
    end

    // ------------------------------------------------------------------------
    // Grid in use
    // ------------------------------------------------------------------------

    // Any queued record reads as busy, so a burst's data is admitted only when
    // its own record will find the queue empty. A record's last SIG word and a
    // grid word in the skid register count as not yet sent.
    assign grid_busy = slot_valid[0]
                     | slot_valid[1]
                     | skid_record_end
                     | sending_accepted
                     | (done_credit != '0)
                     | (skid_valid & skid_user[1]);

endmodule
