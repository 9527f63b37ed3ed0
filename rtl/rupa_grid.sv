// ============================================================================
// rupa_grid.sv    Grid banks, read-modify-write and readout
// ============================================================================

module rupa_grid (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Updates from the power stage
    input  logic        update_valid,
    input  logic [7:0]  update_row,
    input  logic [2:0]  update_bin,
    input  logic [47:0] update_sum,
    input  logic        update_first,
    output logic        update_ready,

    // Readout and clear
    input  logic        readout_start,
    input  logic [2:0]  readout_bins,
    output logic        readout_valid,
    output logic [63:0] readout_data,
    output logic        readout_last,
    input  logic        readout_ready,

    output logic        clear_done
);

    localparam int BANKS     = 4;
    localparam int LAST_ROW  = 148;
    localparam int FIFO_SIZE = 3;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic bank_clk;
    logic bank_active;

    rupa_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset | bank_active),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    logic        bank_enable     [BANKS];
    logic        bank_write      [BANKS];
    logic [7:0]  bank_address    [BANKS];
    logic [63:0] bank_read_data  [BANKS];
    logic [63:0] bank_write_data;

    rupa_sram_256x64 u_bank0 (
        .clk        (bank_clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[0])
    );

    rupa_sram_256x64 u_bank1 (
        .clk        (bank_clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1])
    );

    rupa_sram_256x64 u_bank2 (
        .clk        (bank_clk),
        .enable     (bank_enable[2]),
        .write      (bank_write[2]),
        .address    (bank_address[2]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[2])
    );

    rupa_sram_256x64 u_bank3 (
        .clk        (bank_clk),
        .enable     (bank_enable[3]),
        .write      (bank_write[3]),
        .address    (bank_address[3]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[3])
    );

    // Bank read in the previous cycle, one-hot
    logic [BANKS-1:0] read_select;
    logic [63:0]      read_word;

    always_comb begin
        read_word = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            read_word = read_word | (bank_read_data[bank] & {64{read_select[bank]}});
        end
    end

    // ------------------------------------------------------------------------
    // Post-reset clear
    // ------------------------------------------------------------------------

    logic       clearing;
    logic [7:0] clear_address;

    logic clear_done_next;

    assign clear_done_next = clear_done | (clearing & (clear_address == 8'd255));

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            clearing      <= 1'b1;
            clear_done    <= 1'b0;
            clear_address <= '0;
        end else begin
            clear_done <= clear_done_next;
            if (clearing) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'd255) begin
                    clearing <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update pipeline: input, read, add, write
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [1:0]  bank;
        logic [7:0]  address;
        logic [47:0] sum;
        logic        first;
    } update_t;

    update_t incoming;
    update_t skid;
    update_t read_stage;
    update_t add_stage;
    logic    skid_valid;
    logic    read_valid;
    logic    add_valid;
    logic    add_bypass;

    logic        write_valid;
    logic [1:0]  write_bank;
    logic [7:0]  write_address;
    logic [63:0] write_word;

    logic        readout_busy;
    logic        take;
    logic        read_bypass;
    logic        read_blocked;
    logic        read_moves;
    logic        read_issue;
    logic        read_free;

    // Row r and bin b map to bank r mod 4, address 6 * (r >> 2) + b
    assign incoming.bank    = update_row[1:0];
    assign incoming.address = {update_row[7:2], 2'b00} + {1'b0, update_row[7:2], 1'b0} + 8'(update_bin);
    assign incoming.sum     = update_sum;
    assign incoming.first   = update_first;

    assign take = update_valid & update_ready;

    // An update of the entry now in the add stage skips its read and takes the
    // sum in flight
    assign read_bypass  = add_valid & (add_stage.bank == read_stage.bank) & (add_stage.address == read_stage.address);
    assign read_blocked = write_valid & (write_bank == read_stage.bank) & ~read_bypass;
    assign read_moves   = read_valid & ~read_blocked;
    assign read_issue   = read_moves & ~read_bypass;
    assign read_free    = ~read_valid | read_moves;

    logic skid_valid_next;

    assign skid_valid_next = ~read_free & (skid_valid | take);

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid_next;
            if (read_free) begin
                read_valid <= skid_valid | take;
            end
        end
    end

    always_ff @(posedge bank_clk) begin
        if (read_free) begin
            read_stage <= skid_valid ? skid : incoming;
        end
        if (!read_free && take) begin
            skid <= incoming;
        end
    end

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            add_valid  <= 1'b0;
            add_bypass <= 1'b0;
        end else begin
            add_valid  <= read_moves;
            add_bypass <= read_bypass;
        end
    end

    always_ff @(posedge bank_clk) begin
        add_stage <= read_stage;
    end

    // ------------------------------------------------------------------------
    // Saturating add, both operands in parallel, select last
    // ------------------------------------------------------------------------

    logic [63:0] memory_result;
    logic [63:0] bypass_result;

    rupa_grid_accumulate u_memory_accumulate (
        .entry  (read_word),
        .sum    (add_stage.sum),
        .first  (add_stage.first),
        .result (memory_result)
    );

    rupa_grid_accumulate #(
        .PREFIX (1'b0)
    ) u_bypass_accumulate (
        .entry  (write_word),
        .sum    (add_stage.sum),
        .first  (add_stage.first),
        .result (bypass_result)
    );

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= add_valid;
        end
    end

    always_ff @(posedge bank_clk) begin
        write_bank    <= add_stage.bank;
        write_address <= add_stage.address;
        write_word    <= add_bypass ? bypass_result : memory_result;
    end

    // ------------------------------------------------------------------------
    // Row-major readout, each entry read then written to zero
    // ------------------------------------------------------------------------

    // Entry (r, b) is read while (r - 1, b) is zeroed in the bank of row r - 1,
    // so both accesses go in one cycle and the rows alternate banks.
    logic       readout_waiting;
    logic       readout_issuing;
    logic [7:0] readout_row;
    logic [2:0] readout_bin;
    logic [2:0] readout_bin_last;
    logic [7:0] base_current;
    logic [7:0] base_previous;
    logic       readout_pending;
    logic       readout_pending_last;
    logic       readout_step;
    logic       readout_reads;
    logic       readout_writes;
    logic [1:0] readout_bank;
    logic [1:0] zero_bank;
    logic [7:0] readout_address;
    logic [7:0] zero_address;
    logic       pipeline_empty;
    logic       row_done;

    logic [63:0] fifo_data  [FIFO_SIZE];
    logic        fifo_last  [FIFO_SIZE];
    logic [2:0]  fifo_count;
    logic        fifo_push;
    logic        fifo_pop;

    assign pipeline_empty  = ~skid_valid & ~read_valid & ~add_valid & ~write_valid;
    assign readout_step    = readout_issuing & ((fifo_count + 3'(readout_pending)) < 3'(FIFO_SIZE));
    assign readout_reads   = readout_step & (readout_row != 8'(LAST_ROW + 1));
    assign readout_writes  = readout_step & (readout_row != 8'd0);
    assign readout_bank    = readout_row[1:0];
    assign zero_bank       = readout_row[1:0] - 2'd1;
    assign readout_address = base_current + 8'(readout_bin);
    assign zero_address    = base_previous + 8'(readout_bin);
    assign row_done        = (readout_bin == readout_bin_last);

    logic readout_waiting_next;
    logic readout_issuing_next;

    // A readout that starts while the previous one still zeroes its last row
    // waits for it, so its bin count is held aside until then.
    logic       readout_held;
    logic [2:0] readout_bin_last_held;

    assign readout_held = readout_waiting & ~readout_issuing;

    always_comb begin
        readout_waiting_next = readout_waiting;
        readout_issuing_next = readout_issuing;
        if (readout_step && row_done && readout_row == 8'(LAST_ROW + 1)) begin
            readout_issuing_next = 1'b0;
        end
        if (readout_start) begin
            readout_waiting_next = 1'b1;
        end else if (readout_held && pipeline_empty) begin
            readout_waiting_next = 1'b0;
            readout_issuing_next = 1'b1;
        end
    end

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            readout_waiting       <= 1'b0;
            readout_issuing       <= 1'b0;
            readout_bin_last      <= '0;
            readout_bin_last_held <= '0;
        end else begin
            readout_waiting <= readout_waiting_next;
            readout_issuing <= readout_issuing_next;
            if (readout_start) begin
                case (readout_bins)
                    3'd0:    readout_bin_last_held <= 3'd0;
                    3'd7:    readout_bin_last_held <= 3'd5;
                    default: readout_bin_last_held <= readout_bins - 3'd1;
                endcase
            end
            if (readout_held) begin
                readout_bin_last <= readout_bin_last_held;
            end
        end
    end

    always_ff @(posedge bank_clk) begin
        if (readout_held) begin
            readout_row   <= '0;
            readout_bin   <= '0;
            base_current  <= '0;
            base_previous <= '0;
        end else if (readout_step) begin
            if (row_done) begin
                readout_bin   <= '0;
                readout_row   <= readout_row + 8'd1;
                base_previous <= base_current;
                if (readout_row[1:0] == 2'd3) begin
                    base_current <= base_current + 8'd6;
                end
            end else begin
                readout_bin <= readout_bin + 3'd1;
            end
        end
    end

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            readout_pending      <= 1'b0;
            readout_pending_last <= 1'b0;
        end else begin
            readout_pending      <= readout_reads;
            readout_pending_last <= readout_reads & row_done & (readout_row == 8'(LAST_ROW));
        end
    end

    always_ff @(posedge bank_clk) begin
        if (read_issue) begin
            read_select <= BANKS'(1) << read_stage.bank;
        end else if (readout_reads) begin
            read_select <= BANKS'(1) << readout_bank;
        end
    end

    // Output queue
    assign fifo_push     = readout_pending;
    assign fifo_pop      = readout_valid & readout_ready;
    assign readout_valid = (fifo_count != 3'd0);
    assign readout_data  = fifo_data[0];
    assign readout_last  = fifo_last[0];

    logic [2:0] fifo_count_next;

    assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);

    always_ff @(posedge bank_clk) begin
        if (reset) begin
            fifo_count <= '0;
        end else begin
            fifo_count <= fifo_count_next;
        end
    end

    for (genvar slot = 0; slot < FIFO_SIZE; slot++) begin : g_fifo
        always_ff @(posedge bank_clk) begin
            if (fifo_push && (fifo_count - 3'(fifo_pop)) == 3'(slot)) begin
                fifo_data[slot] <= read_word;
                fifo_last[slot] <= readout_pending_last;
            end else if (fifo_pop && slot < FIFO_SIZE - 1) begin
                fifo_data[slot] <= fifo_data[(slot+1) % FIFO_SIZE];
                fifo_last[slot] <= fifo_last[(slot+1) % FIFO_SIZE];
            end
        end
    end

    assign readout_busy = readout_waiting | readout_issuing | readout_pending | readout_valid;

    // Readout and updates never overlap
    assert property (@(posedge clk) disable iff (reset) !(readout_issuing && !pipeline_empty));

    // ------------------------------------------------------------------------
    // Update ready
    // ------------------------------------------------------------------------

    // Registered from the next state, so that the power stage's stall starts
    // at a flip-flop. While the gate is closed no term of it can change.
    always_ff @(posedge bank_clk) begin
        if (reset) begin
            update_ready <= 1'b0;
        end else begin
            update_ready <= ~skid_valid_next & clear_done_next & ~readout_waiting_next & ~readout_issuing_next
                          & ~readout_reads & (fifo_count_next == 3'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign bank_write_data = write_valid ? write_word : 64'd0;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
        logic update_write;
        logic update_read;
        logic readout_read;
        logic readout_zero;

        assign update_write = write_valid & (write_bank == 2'(bank));
        assign update_read  = read_issue & (read_stage.bank == 2'(bank));
        assign readout_read = readout_reads & (readout_bank == 2'(bank));
        assign readout_zero = readout_writes & (zero_bank == 2'(bank));

        assign bank_enable[bank] = clearing | update_write | update_read | readout_read | readout_zero;

        // One access per bank and cycle
        assert property (@(posedge clk) disable iff (reset) !(update_write && update_read));
        assert property (@(posedge clk) disable iff (reset) !(readout_read && readout_zero));
        assign bank_write[bank]  = clearing | update_write | readout_zero;

        always_comb begin
            if (clearing) begin
                bank_address[bank] = clear_address;
            end else if (update_write) begin
                bank_address[bank] = write_address;
            end else if (update_read) begin
                bank_address[bank] = read_stage.address;
            end else if (readout_zero) begin
                bank_address[bank] = zero_address;
            end else begin
                bank_address[bank] = readout_address;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gate enable
    // ------------------------------------------------------------------------

    assign bank_active = clearing
                       | update_valid
                       | ~pipeline_empty
                       | readout_start
                       | readout_busy;

endmodule
