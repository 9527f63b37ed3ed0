// ============================================================================
// rupa_sig_tb.sv    Unit testbench of the SIG decoder
// ============================================================================

`timescale 1ns / 1ps

module rupa_sig_tb;

    localparam int MAX_BEATS  = 65536;
    localparam int MAX_EVENTS = 1024;
    localparam int DRAIN      = 8000;

    logic         clk;
    logic         reset;
    logic         readout_valid;
    logic [127:0] readout_tones;
    logic [9:0]   readout_index;
    logic [23:0]  readout_tag;
    logic         readout_first;
    logic         readout_last;
    logic         readout_ready;
    logic [3:0]   primary;
    logic [1:0]   format;
    logic         lsig_done;
    logic         lsig_valid;
    logic [11:0]  lsig_length;
    logic         decision_done;
    logic [7:0]   sig_flags;
    logic [23:0]  lsig_bits;
    logic [23:0]  rlsig_bits;
    logic [51:0]  siga_bits;

    rupa_sig dut (
        .clk           (clk),
        .reset         (reset),
        .readout_valid (readout_valid),
        .readout_tones (readout_tones),
        .readout_index (readout_index),
        .readout_tag   (readout_tag),
        .readout_first (readout_first),
        .readout_last  (readout_last),
        .readout_ready (readout_ready),
        .primary       (primary),
        .format        (format),
        .lsig_done     (lsig_done),
        .lsig_valid    (lsig_valid),
        .lsig_length   (lsig_length),
        .decision_done (decision_done),
        .sig_flags     (sig_flags),
        .lsig_bits     (lsig_bits),
        .rlsig_bits    (rlsig_bits),
        .siga_bits     (siga_bits)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------
    logic [175:0] beats  [MAX_BEATS];
    logic [127:0] events [MAX_EVENTS];
    logic [31:0]  meta   [2];
    string        folder;
    bit           verbose;
    int           beat_count;
    int           event_count;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/sig_unit";
        end
        verbose = $test$plusargs("verbose");
        $readmemh({folder, "/meta.hex"}, meta);
        $readmemh({folder, "/readouts.hex"}, beats);
        $readmemh({folder, "/events.hex"}, events);
        beat_count  = int'(meta[0]);
        event_count = int'(meta[1]);
    end

    initial begin
        clk = 1'b0;
        forever #0.4167 clk = !clk;
    end

    // ------------------------------------------------------------------------
    // Readout source
    // ------------------------------------------------------------------------
    int  cycle;
    int  errors;
    int  stall_cycles;
    int  stall_worst;
    int  sig2_end_cycle;
    int  latency_worst;
    int  lsig_end_cycle;
    int  lsig_latency_worst;
    bit  source_done;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        int gap;
        cycle              = 0;
        errors             = 0;
        stall_worst        = 0;
        latency_worst      = 0;
        lsig_latency_worst = 0;
        sig2_end_cycle     = -1;
        lsig_end_cycle     = -1;
        source_done        = 1'b0;
        readout_valid      = 1'b0;
        readout_tones      = '0;
        readout_index      = '0;
        readout_tag        = '0;
        readout_first      = 1'b0;
        readout_last       = 1'b0;
        primary            = '0;
        format             = '0;
        reset              = 1'b1;
        repeat (4) @(posedge clk);
        #0.1;
        reset = 1'b0;

        for (int beat = 0; beat < beat_count; beat++) begin
            gap = int'(beats[beat][175:160]);
            repeat (gap) @(posedge clk);
            #0.1;
            readout_valid = 1'b1;
            readout_tones = beats[beat][127:0];
            readout_index = beats[beat][137:128];
            readout_tag   = {21'd0, beats[beat][141:139]};
            primary       = beats[beat][145:142];
            format        = beats[beat][147:146];
            readout_first = readout_index == 10'd0;
            readout_last  = readout_index == 10'd255;
            if (readout_first) begin
                stall_cycles = 0;
                if (readout_tag[2:0] == 3'd0) begin
                    sig2_end_cycle = -1;
                    lsig_end_cycle = -1;
                end
            end
            // ready depends on registers only, so it is settled at the falling edge
            @(negedge clk);
            while (!readout_ready) begin
                stall_cycles++;
                @(negedge clk);
            end
            @(posedge clk);
            #0.1;
            readout_valid = 1'b0;
            if (readout_last) begin
                if (stall_cycles > stall_worst) begin
                    stall_worst = stall_cycles;
                end
                if (readout_tag[2:0] == 3'd4) begin
                    sig2_end_cycle = cycle;
                end
                if (readout_tag[2:0] == 3'd1) begin
                    lsig_end_cycle = cycle;
                end
            end
        end
        source_done = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------
    int next_event;

    task automatic expect_lsig();
        logic [127:0] event_word;
        if (next_event >= event_count) begin
            $display("ERROR cycle %0d: lsig_done with no event left", cycle);
            errors++;
            return;
        end
        event_word = events[next_event];
        next_event++;
        if (event_word[127:124] != 4'd1) begin
            $display("ERROR cycle %0d: lsig_done where event %0d is a decision", cycle, next_event - 1);
            errors++;
        end else if (lsig_valid != event_word[123] || lsig_length != event_word[122:111]) begin
            $display("ERROR cycle %0d: event %0d lsig valid %0d length %0d, expected %0d %0d",
                     cycle, next_event - 1, lsig_valid, lsig_length, event_word[123], event_word[122:111]);
            errors++;
        end
        if (verbose) begin
            $display("cycle %0d: event %0d lsig valid %0d length %0d latency %0d", cycle, next_event - 1,
                     lsig_valid, lsig_length, cycle - lsig_end_cycle);
        end
        if (lsig_end_cycle >= 0 && cycle - lsig_end_cycle > lsig_latency_worst) begin
            lsig_latency_worst = cycle - lsig_end_cycle;
        end
    endtask

    task automatic expect_decision();
        logic [127:0] event_word;
        if (next_event >= event_count) begin
            $display("ERROR cycle %0d: decision_done with no event left", cycle);
            errors++;
            return;
        end
        event_word = events[next_event];
        next_event++;
        if (event_word[127:124] != 4'd2) begin
            $display("ERROR cycle %0d: decision_done where event %0d is an L-SIG result", cycle, next_event - 1);
            errors++;
        end else if (sig_flags != event_word[110:103] || siga_bits != event_word[102:51]
                     || rlsig_bits != event_word[50:27] || lsig_bits != event_word[26:3]) begin
            $display("ERROR cycle %0d: event %0d flags %h lsig %h rlsig %h siga %h", cycle, next_event - 1,
                     sig_flags, lsig_bits, rlsig_bits, siga_bits);
            $display("                expected flags %h lsig %h rlsig %h siga %h",
                     event_word[110:103], event_word[26:3], event_word[50:27], event_word[102:51]);
            errors++;
        end
        if (verbose) begin
            $display("cycle %0d: event %0d decision flags %h latency %0d", cycle, next_event - 1, sig_flags,
                     sig2_end_cycle >= 0 ? cycle - sig2_end_cycle : -1);
        end
        if (sig2_end_cycle >= 0 && cycle - sig2_end_cycle > latency_worst) begin
            latency_worst = cycle - sig2_end_cycle;
        end
        sig2_end_cycle = -1;
    endtask

    initial begin
        next_event = 0;
        forever begin
            @(posedge clk);
            #0.2;
            if (!reset && lsig_done) begin
                expect_lsig();
            end
            if (!reset && decision_done) begin
                expect_decision();
            end
        end
    end

    initial begin
        wait (source_done);
        repeat (DRAIN) @(posedge clk);
        if (next_event != event_count) begin
            $display("ERROR: %0d of %0d events seen", next_event, event_count);
            errors++;
        end
        $display("FIGURE sig_decision_latency %0d", latency_worst);
        $display("FIGURE sig_lsig_latency %0d", lsig_latency_worst);
        $display("FIGURE sig_readout_stall %0d", stall_worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
