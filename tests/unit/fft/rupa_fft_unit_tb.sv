// ============================================================================
// rupa_fft_unit_tb.sv    Unit testbench of the FFT engine
// ============================================================================

`timescale 1ns / 1ps

module rupa_fft_unit_tb;

    parameter int LANES = 4;

    localparam int MAXIMUM_SYMBOLS = 256;
    localparam int MAXIMUM_LINES = MAXIMUM_SYMBOLS * 4099;

    // ------------------------------------------------------------------------
    // Clock, reset and the unit
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         fill_begin = 1'b0;
    logic         fill_size = 1'b0;
    logic [23:0]  fill_tag = '0;
    logic         fill_begin_ready;
    logic         fill_valid = 1'b0;
    logic [255:0] fill_word = '0;
    logic [15:0]  fill_peak = '0;
    logic         fill_ready;
    logic         readout_valid;
    logic         readout_ready = 1'b0;
    logic [127:0] readout_tones;
    logic [9:0]   readout_index;
    logic [4:0]   readout_exponent;
    logic         readout_size;
    logic [23:0]  readout_tag;
    logic         readout_first;
    logic         readout_last;

    always #0.4165 clk = ~clk;

    rupa_fft #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .fill_begin       (fill_begin),
        .fill_size        (fill_size),
        .fill_tag         (fill_tag),
        .fill_begin_ready (fill_begin_ready),
        .fill_valid       (fill_valid),
        .fill_word        (fill_word),
        .fill_peak        (fill_peak),
        .fill_ready       (fill_ready),
        .readout_valid    (readout_valid),
        .readout_ready    (readout_ready),
        .readout_tones    (readout_tones),
        .readout_index    (readout_index),
        .readout_exponent (readout_exponent),
        .readout_size     (readout_size),
        .readout_tag      (readout_tag),
        .readout_first    (readout_first),
        .readout_last     (readout_last)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0] count_line [1];
    logic [31:0] symbol_lines [MAXIMUM_LINES];
    logic [31:0] expected_lines [MAXIMUM_LINES];
    int          symbol_count;
    int          symbol_start [MAXIMUM_SYMBOLS];
    int          expected_start [MAXIMUM_SYMBOLS];
    int          points [MAXIMUM_SYMBOLS];
    string       vectors;
    int          pace;
    int          guard;
    int          stall;
    int          errors;
    longint      cycle;

    initial begin
        int line;
        int expected_line;
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "tests/unit/fft/vectors";
        end
        if (!$value$plusargs("pace=%d", pace)) begin
            pace = 8;
        end
        if (!$value$plusargs("guard=%d", guard)) begin
            guard = 256;
        end
        if (!$value$plusargs("stall=%d", stall)) begin
            stall = 0;
        end
        $readmemh({vectors, "/count.hex"}, count_line);
        $readmemh({vectors, "/symbols.hex"}, symbol_lines);
        $readmemh({vectors, "/expected.hex"}, expected_lines);
        symbol_count = int'(count_line[0]);
        line = 0;
        expected_line = 0;
        for (int symbol = 0; symbol < symbol_count; symbol++) begin
            points[symbol] = symbol_lines[line] != 0 ? 4096 : 1024;
            symbol_start[symbol] = line;
            expected_start[symbol] = expected_line;
            line += 3 + points[symbol];
            expected_line += 1 + points[symbol];
        end
        errors = 0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Fill driver: one word every pace cycles, guard cycles between windows
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge, so a handshake is seen by both sides
    // at the same rising edge. The first symbol is offered in the first cycle
    // after reset, and a reset in mid-traffic starts the sequence again.
    int reset_at;
    int reset_cycles;
    int resets_done = 0;

    task automatic drive_symbols();
        for (int symbol = 0; symbol < symbol_count; symbol++) begin
            int base;
            base = symbol_start[symbol];
            if (symbol != 0) begin
                @(negedge clk);
            end
            while (!fill_begin_ready) @(negedge clk);
            fill_begin = 1'b1;
            fill_size = symbol_lines[base][0];
            fill_tag = symbol_lines[base + 1][23:0];
            @(negedge clk);
            fill_begin = 1'b0;
            for (int word = 0; word < points[symbol] / 8; word++) begin
                repeat (pace - 1) @(negedge clk);
                for (int lane = 0; lane < 8; lane++) begin
                    fill_word[32*lane +: 32] = symbol_lines[base + 3 + 8 * word + lane];
                end
                fill_peak = word == points[symbol] / 8 - 1 ? symbol_lines[base + 2][15:0] : 16'hxxxx;
                fill_valid = 1'b1;
                while (!fill_ready) @(negedge clk);
                @(negedge clk);
                fill_valid = 1'b0;
            end
            repeat (guard) @(negedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("reset_at=%d", reset_at)) begin
            reset_at = 0;
        end
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
            reset_cycles = 1;
        end
        cycle = 0;
        repeat (8) @(negedge clk);
        reset = 1'b0;
        forever begin
            fork
                drive_symbols();
                begin
                    @(posedge reset);
                end
            join_any
            disable fork;
            if (!reset) begin
                break;
            end
            fill_begin = 1'b0;
            fill_valid = 1'b0;
            while (reset) @(negedge clk);
        end
    end

    initial begin
        if ($value$plusargs("reset_at=%d", reset_at) && reset_at > 0) begin
            wait (cycle == longint'(reset_at));
            @(negedge clk);
            reset = 1'b1;
            resets_done = 1;
            repeat (reset_cycles) @(negedge clk);
            reset = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Readout monitor
    // ------------------------------------------------------------------------

    int          readout_symbol = 0;
    logic [31:0] random_state = 32'h1234_5678;

    always @(posedge clk) begin
        random_state <= {random_state[30:0], random_state[31] ^ random_state[21] ^ random_state[1] ^ random_state[0]};
        readout_ready <= int'(random_state[6:0] % 100) >= stall;
    end

    always @(posedge clk) begin
        if (reset) begin
            readout_symbol <= 0;
        end else if (readout_valid && readout_ready) begin
            int base;
            base = expected_start[readout_symbol];
            if (readout_exponent != expected_lines[base][4:0]) begin
                errors++;
                if (errors < 10) $display("symbol %0d exponent %0d, expected %0d", readout_symbol, readout_exponent, expected_lines[base][4:0]);
            end
            if (readout_size != (points[readout_symbol] == 4096) || readout_tag != symbol_lines[symbol_start[readout_symbol] + 1][23:0]) begin
                errors++;
                if (errors < 10) $display("symbol %0d size or tag wrong", readout_symbol);
            end
            if (readout_first != (readout_index == 0) || readout_last != (int'(readout_index) == points[readout_symbol] / 4 - 1)) begin
                errors++;
                if (errors < 10) $display("symbol %0d first or last wrong at %0d", readout_symbol, readout_index);
            end
            for (int lane = 0; lane < 4; lane++) begin
                if (readout_tones[32*lane +: 32] != expected_lines[base + 1 + 4 * int'(readout_index) + lane]) begin
                    errors++;
                    if (errors < 10) $display("symbol %0d tone %0d: %h, expected %h", readout_symbol, 4 * readout_index + 10'(lane),
                                                                        readout_tones[32*lane +: 32], expected_lines[base + 1 + 4 * int'(readout_index) + lane]);
                end
            end
            if (readout_last) begin
                readout_symbol <= readout_symbol + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Cycle counts
    // ------------------------------------------------------------------------

    longint start_cycle;
    longint finish_cycle;
    longint previous_finish = 0;
    int     finished = 0;

    always @(posedge clk) begin
        if (!reset && dut.engine_start) begin
            start_cycle <= cycle;
        end
        if (!reset && dut.engine_finish) begin
            finished <= finished + 1;
            previous_finish <= cycle;
            $display("symbol %0d: %0d points, transform %0d cycles, %0d cycles since the previous transform ended",
                              finished, points[finished], cycle - start_cycle + 1, previous_finish == 0 ? 0 : cycle - previous_finish);
        end
    end

    initial begin
        wait (!reset);
        while ((readout_symbol < symbol_count || (reset_at > 0 && resets_done == 0)) && cycle < 64'd5_000_000) @(posedge clk);
        repeat (20) @(posedge clk);
        if (readout_symbol < symbol_count) begin
            $display("timeout after %0d symbols", readout_symbol);
            errors++;
        end
        if (errors == 0) begin
            $display("UNIT PASS %0d symbols, %0d cycles", symbol_count, cycle);
        end else begin
            $display("UNIT FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
