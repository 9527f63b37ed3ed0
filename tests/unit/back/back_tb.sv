// ============================================================================
// back_tb.sv    Unit testbench of the power stage, grid and output
// ============================================================================

`timescale 1ns / 1ps

module back_tb;

    localparam int MAX_COMMANDS = 32768;
    localparam int MAX_WORDS    = 8192;
    localparam int MAX_UPDATES  = 8192;
    localparam int TIMEOUT      = 2000000;

    localparam logic [3:0] END         = 4'd0;
    localparam logic [3:0] TABLE_WRITE = 4'd1;
    localparam logic [3:0] TABLE_COUNT = 4'd2;
    localparam logic [3:0] GROUP       = 4'd3;
    localparam logic [3:0] RECORD      = 4'd4;
    localparam logic [3:0] EVENT       = 4'd5;
    localparam logic [3:0] WAIT        = 4'd6;
    localparam logic [3:0] WAIT_DONE   = 4'd7;
    localparam logic [3:0] HOLD        = 4'd8;
    localparam logic [3:0] WAIT_GRID   = 4'd9;

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic reset;

    always #0.5 clk = ~clk;

    logic         readout_valid;
    logic         readout_ready;
    logic [127:0] readout_tones;
    logic [9:0]   readout_index;
    logic [4:0]   readout_exponent;
    logic [23:0]  readout_tag;
    logic         readout_first;
    logic         readout_last;
    logic         table_write;
    logic [7:0]   table_address;
    logic [31:0]  table_data;
    logic [8:0]   table_count;
    logic         update_valid;
    logic [7:0]   update_row;
    logic [2:0]   update_bin;
    logic [47:0]  update_sum;
    logic         update_first;
    logic         update_ready;
    logic         burst_done;
    logic         grid_readout_start;
    logic [2:0]   grid_readout_bins;
    logic         grid_readout_valid;
    logic [63:0]  grid_readout_data;
    logic         grid_readout_last;
    logic         grid_readout_ready;
    logic         grid_busy;
    logic         clear_done;
    logic         record_valid;
    logic [15:0]  record_burst;
    logic [15:0]  record_flags;
    logic [15:0]  record_symbols;
    logic [15:0]  record_length;
    logic [23:0]  record_lsig;
    logic [23:0]  record_rlsig;
    logic [51:0]  record_siga;
    logic [2:0]   record_bins;
    logic         event_dropped_burst;
    logic         event_dropped_config_word;
    logic         event_discarded_table_packet;
    logic         event_dropped_samples;
    logic [12:0]  event_dropped_count;
    logic [63:0]  m_axis_tdata;
    logic [1:0]   m_axis_tuser;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready;

    rupa_power u_power (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .readout_valid    (readout_valid),
        .readout_ready    (readout_ready),
        .readout_tones    (readout_tones),
        .readout_index    (readout_index),
        .readout_exponent (readout_exponent),
        .readout_tag      (readout_tag),
        .readout_first    (readout_first),
        .readout_last     (readout_last),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_data       (table_data),
        .table_count      (table_count),
        .update_valid     (update_valid),
        .update_row       (update_row),
        .update_bin       (update_bin),
        .update_sum       (update_sum),
        .update_first     (update_first),
        .update_ready     (update_ready),
        .burst_done       (burst_done)
    );

    rupa_grid u_grid (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .update_valid  (update_valid),
        .update_row    (update_row),
        .update_bin    (update_bin),
        .update_sum    (update_sum),
        .update_first  (update_first),
        .update_ready  (update_ready),
        .readout_start (grid_readout_start),
        .readout_bins  (grid_readout_bins),
        .readout_valid (grid_readout_valid),
        .readout_data  (grid_readout_data),
        .readout_last  (grid_readout_last),
        .readout_ready (grid_readout_ready),
        .clear_done    (clear_done)
    );

    rupa_output u_output (
        .clk                          (clk),
        .reset                        (reset),
        .record_valid                 (record_valid),
        .record_burst                 (record_burst),
        .record_flags                 (record_flags),
        .record_symbols               (record_symbols),
        .record_length                (record_length),
        .record_lsig                  (record_lsig),
        .record_rlsig                 (record_rlsig),
        .record_siga                  (record_siga),
        .record_bins                  (record_bins),
        .burst_done                   (burst_done),
        .grid_readout_start           (grid_readout_start),
        .grid_readout_bins            (grid_readout_bins),
        .grid_readout_valid           (grid_readout_valid),
        .grid_readout_data            (grid_readout_data),
        .grid_readout_last            (grid_readout_last),
        .grid_readout_ready           (grid_readout_ready),
        .grid_busy                    (grid_busy),
        .event_dropped_burst          (event_dropped_burst),
        .event_dropped_config_word    (event_dropped_config_word),
        .event_discarded_table_packet (event_discarded_table_packet),
        .event_dropped_samples        (event_dropped_samples),
        .event_dropped_count          (event_dropped_count),
        .m_axis_tdata                 (m_axis_tdata),
        .m_axis_tuser                 (m_axis_tuser),
        .m_axis_tlast                 (m_axis_tlast),
        .m_axis_tvalid                (m_axis_tvalid),
        .m_axis_tready                (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [255:0] commands [MAX_COMMANDS];
    logic [67:0]  expected [MAX_WORDS];
    logic [63:0]  updates  [MAX_UPDATES];
    logic [31:0]  meta     [3];
    string        folder;
    int           errors;
    int           word_count;
    int           update_count;
    int           done_count;
    logic         hold;
    logic [15:0]  lfsr;
    int           readout_gaps;
    int           bypass_cycles;
    int           blocked_cycles;
    int           stall_cycles;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER");
        end
        if (!$value$plusargs("gaps=%d", readout_gaps)) begin
            readout_gaps = 1;
        end
        $readmemh({folder, "/commands.hex"}, commands);
        $readmemh({folder, "/expected.hex"}, expected);
        $readmemh({folder, "/updates.hex"}, updates);
        $readmemh({folder, "/meta.hex"}, meta);
    end

    // ------------------------------------------------------------------------
    // Output side: random backpressure and checks
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        lfsr          <= reset ? 16'hace1 : {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        m_axis_tready <= !hold && (lfsr[3:0] > 4'd4);
    end

    always @(posedge clk) begin
        if (!reset && m_axis_tvalid && m_axis_tready) begin
            if (word_count >= meta[1]) begin
                $display("ERROR extra word %h user %b last %b", m_axis_tdata, m_axis_tuser, m_axis_tlast);
                errors++;
            end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} !== expected[word_count][66:0]) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR word %0d: got %b %b %h, expected %b %b %h", word_count,
                             m_axis_tlast, m_axis_tuser, m_axis_tdata,
                             expected[word_count][66], expected[word_count][65:64], expected[word_count][63:0]);
                end
            end
            word_count++;
        end
        if (!reset && update_valid && update_ready) begin
            if (update_count >= meta[2]) begin
                $display("ERROR extra update row %0d", update_row);
                errors++;
            end else if ({update_row, 1'b0, update_bin, update_sum, 3'b000, update_first} !== updates[update_count]) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR update %0d: got row %0d bin %0d sum %h first %b, expected %h", update_count,
                             update_row, update_bin, update_sum, update_first, updates[update_count]);
                end
            end
            update_count++;
        end
        if (!reset && burst_done) begin
            done_count++;
        end
        if (!reset && u_grid.add_valid && u_grid.add_bypass) begin
            bypass_cycles++;
        end
        if (!reset && u_grid.read_valid && u_grid.read_blocked) begin
            blocked_cycles++;
        end
        if (!reset && update_valid && !update_ready) begin
            stall_cycles++;
        end
    end

    // ------------------------------------------------------------------------
    // Command sequencer
    // ------------------------------------------------------------------------

    task automatic step();
        @(negedge clk);
    endtask

    initial begin
        int           index;
        int           cycles;
        logic [255:0] word;
        logic [3:0]   opcode;

        errors        = 0;
        word_count    = 0;
        update_count  = 0;
        done_count    = 0;
        bypass_cycles  = 0;
        blocked_cycles = 0;
        stall_cycles   = 0;
        hold          = 1'b0;
        reset         = 1'b1;
        readout_valid = 1'b0;
        table_write   = 1'b0;
        table_count   = '0;
        record_valid  = 1'b0;
        event_dropped_burst          = 1'b0;
        event_dropped_config_word    = 1'b0;
        event_discarded_table_packet = 1'b0;
        event_dropped_samples        = 1'b0;
        event_dropped_count          = '0;
        repeat (4) step();
        reset = 1'b0;
        wait (clear_done);
        step();

        index = 0;
        forever begin
            word   = commands[index];
            opcode = word[255:252];
            index++;
            case (opcode)
                TABLE_WRITE: begin
                    table_write   = 1'b1;
                    table_address = word[39:32];
                    table_data    = word[31:0];
                    step();
                    table_write   = 1'b0;
                end
                TABLE_COUNT: begin
                    table_count = word[8:0];
                    step();
                end
                GROUP: begin
                    if (readout_gaps != 0 && $urandom_range(0, 4) == 0) begin
                        step();
                    end
                    readout_valid    = 1'b1;
                    readout_tones    = word[127:0];
                    readout_index    = word[137:128];
                    readout_exponent = word[142:138];
                    readout_tag      = word[166:143];
                    readout_first    = word[167];
                    readout_last     = word[168];
                    @(posedge clk);
                    while (!readout_ready) begin
                        @(posedge clk);
                    end
                    step();
                    readout_valid = 1'b0;
                end
                RECORD: begin
                    record_valid   = 1'b1;
                    record_length  = word[15:0];
                    record_symbols = word[31:16];
                    record_flags   = word[47:32];
                    record_burst   = word[63:48];
                    record_lsig    = word[87:64];
                    record_rlsig   = word[111:88];
                    record_siga    = word[163:112];
                    record_bins    = word[166:164];
                    step();
                    record_valid = 1'b0;
                end
                EVENT: begin
                    event_dropped_burst          = word[0];
                    event_dropped_config_word    = word[1];
                    event_discarded_table_packet = word[2];
                    event_dropped_samples        = word[3];
                    event_dropped_count          = word[16:4];
                    step();
                    event_dropped_burst          = 1'b0;
                    event_dropped_config_word    = 1'b0;
                    event_discarded_table_packet = 1'b0;
                    event_dropped_samples        = 1'b0;
                end
                WAIT: begin
                    repeat (int'(word[31:0])) step();
                end
                WAIT_DONE: begin
                    while (done_count < int'(word[15:0])) begin
                        step();
                    end
                end
                HOLD: begin
                    hold = word[0];
                    step();
                end
                WAIT_GRID: begin
                    while (grid_busy) begin
                        step();
                    end
                end
                default: begin
                    cycles = 0;
                    while (word_count < meta[1] && cycles < 100000) begin
                        step();
                        cycles++;
                    end
                    repeat (20) step();
                    if (word_count != meta[1] || update_count != meta[2]) begin
                        $display("ERROR %0d of %0d words, %0d of %0d updates", word_count, meta[1],
                                 update_count, meta[2]);
                        errors++;
                    end
                    $display("%0d bypass cycles, %0d blocked reads, %0d update stalls", bypass_cycles,
                             blocked_cycles, stall_cycles);
                    $display("%0d words, %0d updates, %0d burst_done, %0d errors", word_count, update_count,
                             done_count, errors);
                    if (errors == 0) begin
                        $display("BENCH PASS");
                    end else begin
                        $display("BENCH FAIL");
                    end
                    $finish;
                end
            endcase
        end
    end

    initial begin
        repeat (TIMEOUT) @(posedge clk);
        $display("ERROR timeout: %0d words, %0d updates", word_count, update_count);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
