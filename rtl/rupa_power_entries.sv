// ============================================================================
// rupa_power_entries.sv    Allocation entry fetch and prefetch queue
// ============================================================================

module rupa_power_entries (
    input  logic        clk,
    input  logic        reset,

    // Table writes from the configuration parser
    input  logic        table_write,
    input  logic [7:0]  table_address,
    input  logic [31:0] table_data,
    input  logic [8:0]  table_count,

    // Walk control
    input  logic        restart,
    input  logic        stop,
    input  logic        pop,
    output logic        head_valid,
    output logic        head_ready,
    output logic [11:0] head_start,
    output logic [12:0] head_end,
    output logic [7:0]  head_row,
    output logic        fetch_busy,

    // Table macro pins
    output logic        memory_enable,
    output logic        memory_write,
    output logic [7:0]  memory_address,
    output logic [31:0] memory_write_data,
    input  logic [31:0] memory_read_data
);

    localparam int DEPTH       = 4;
    localparam int UNALLOCATED = 148;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic        active;
    logic [8:0]  entry_count;
    logic [8:0]  fetch_index;
    logic        fetch_done;
    logic        read_request;
    logic [7:0]  read_address;
    logic        read_pending;
    logic        fetch_valid;
    logic [31:0] fetch_word;
    logic        write_request;
    logic [7:0]  write_address;
    logic [2:0]  occupancy;

    logic        slot_valid [DEPTH];
    logic [11:0] slot_start [DEPTH];
    logic [12:0] slot_end   [DEPTH];
    logic [7:0]  slot_row   [DEPTH];

    // ------------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------------

    // Writes come only while no burst holds the table, so they never meet a
    // walk. A read is still held back in a cycle that takes a write.
    assign memory_enable  = write_request | read_request;
    assign memory_write   = write_request;
    assign memory_address = write_request ? write_address : read_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_request <= 1'b0;
        end else begin
            write_request <= table_write;
        end
    end

    always_ff @(posedge clk) begin
        if (table_write) begin
            write_address     <= table_address;
            memory_write_data <= table_data;
        end
    end

    // ------------------------------------------------------------------------
    // Fetch pipeline
    // ------------------------------------------------------------------------

    logic [2:0] in_flight;
    logic       room;
    logic       issue;
    logic       flush;

    assign flush     = restart | stop;
    assign in_flight = 3'(read_request) + 3'(read_pending) + 3'(fetch_valid);
    assign room      = (occupancy + in_flight) < 3'(DEPTH);
    assign issue     = active & (fetch_index < entry_count) & room & ~table_write;

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            read_request <= 1'b0;
            read_pending <= 1'b0;
            fetch_valid  <= 1'b0;
        end else begin
            read_request <= issue;
            read_pending <= read_request;
            fetch_valid  <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            read_address <= fetch_index[7:0];
        end
        if (read_pending) begin
            fetch_word <= memory_read_data;
        end
    end

    // fetch_done tells that every entry has been requested, registered
    // because the walk's head ready depends on it
    always_ff @(posedge clk) begin
        if (reset || stop) begin
            active      <= 1'b0;
            entry_count <= '0;
            fetch_index <= '0;
            fetch_done  <= 1'b0;
        end else if (restart) begin
            active      <= 1'b1;
            entry_count <= table_count;
            fetch_index <= '0;
            fetch_done  <= table_count == 9'd0;
        end else if (issue) begin
            fetch_index <= fetch_index + 9'd1;
            fetch_done  <= fetch_index + 9'd1 == entry_count;
        end
    end

    // ------------------------------------------------------------------------
    // Entry decode
    // ------------------------------------------------------------------------

    logic [11:0] new_start;
    logic [12:0] new_end;
    logic [7:0]  new_row;

    assign new_start = fetch_word[11:0];
    assign new_end   = 13'(fetch_word[11:0]) + 13'(fetch_word[23:12]);
    assign new_row   = (fetch_word[31:24] > 8'(UNALLOCATED)) ? 8'(UNALLOCATED) : fetch_word[31:24];

    // ------------------------------------------------------------------------
    // Prefetch queue, head in slot 0
    // ------------------------------------------------------------------------

    logic       push;
    logic [2:0] push_slot;

    assign push      = fetch_valid;
    assign push_slot = occupancy - 3'(pop);

    always_ff @(posedge clk) begin
        if (reset || flush) begin
            occupancy <= '0;
        end else begin
            occupancy <= occupancy + 3'(push) - 3'(pop);
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        logic next_valid;
        if (slot < DEPTH - 1) begin : g_shift
            assign next_valid = slot_valid[slot+1];
        end else begin : g_last
            assign next_valid = 1'b0;
        end

        always_ff @(posedge clk) begin
            if (reset || flush) begin
                slot_valid[slot] <= 1'b0;
            end else if (push && push_slot == 3'(slot)) begin
                slot_valid[slot] <= 1'b1;
            end else if (pop) begin
                slot_valid[slot] <= next_valid;
            end
        end

        always_ff @(posedge clk) begin
            if (push && push_slot == 3'(slot)) begin
                slot_start[slot] <= new_start;
                slot_end[slot]   <= new_end;
                slot_row[slot]   <= new_row;
            end else if (pop && slot < DEPTH - 1) begin
                slot_start[slot] <= slot_start[(slot+1) % DEPTH];
                slot_end[slot]   <= slot_end[(slot+1) % DEPTH];
                slot_row[slot]   <= slot_row[(slot+1) % DEPTH];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    logic exhausted;

    assign exhausted  = fetch_done & (in_flight == 3'd0);
    assign head_valid = slot_valid[0];
    assign head_ready = slot_valid[0] | exhausted;
    assign head_start = slot_start[0];
    assign head_end   = slot_end[0];
    assign head_row   = slot_row[0];
    assign fetch_busy = write_request | in_flight != 3'd0;

endmodule
