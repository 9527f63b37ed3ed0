// ============================================================================
// grid_tb.sv    Unit testbench of the grid banks and readout
// ============================================================================

`timescale 1ns / 1ps

module grid_tb;

    localparam int MAX_COMMANDS = 262144;
    localparam int MAX_WORDS    = 4096;
    localparam int TIMEOUT      = 1000000;

    localparam logic [3:0] GRID_END     = 4'd0;
    localparam logic [3:0] GRID_UPDATE  = 4'd1;
    localparam logic [3:0] GRID_READOUT = 4'd2;

    logic clk = 1'b0;
    logic reset;

    always #0.5 clk = ~clk;

    logic        update_valid;
    logic [7:0]  update_row;
    logic [2:0]  update_bin;
    logic [47:0] update_sum;
    logic        update_first;
    logic        update_ready;
    logic        readout_start;
    logic [2:0]  readout_bins;
    logic        readout_valid;
    logic [63:0] readout_data;
    logic        readout_last;
    logic        readout_ready;
    logic        clear_done;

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
        .readout_start (readout_start),
        .readout_bins  (readout_bins),
        .readout_valid (readout_valid),
        .readout_data  (readout_data),
        .readout_last  (readout_last),
        .readout_ready (readout_ready),
        .clear_done    (clear_done)
    );

    logic [63:0] commands [MAX_COMMANDS];
    logic [63:0] expected [MAX_WORDS];
    logic [31:0] meta     [2];
    string       folder;
    int          errors;
    int          word_count;
    int          bypass_cycles;
    int          blocked_cycles;
    logic [15:0] lfsr;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $fatal(1, "no +vectors=FOLDER");
        end
        $readmemh({folder, "/grid_commands.hex"}, commands);
        $readmemh({folder, "/grid_expected.hex"}, expected);
        $readmemh({folder, "/grid_meta.hex"}, meta);
    end

    // Readout consumer with random stalls
    always @(negedge clk) begin
        lfsr          <= reset ? 16'h1d0f : {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        readout_ready <= lfsr[2:0] > 3'd2;
    end

    always @(posedge clk) begin
        if (!reset && readout_valid && readout_ready) begin
            if (readout_data !== expected[word_count]) begin
                errors++;
                if (errors < 20) begin
                    $display("ERROR word %0d: got %h, expected %h", word_count, readout_data, expected[word_count]);
                end
            end
            word_count++;
        end
        if (!reset && u_grid.add_valid && u_grid.add_bypass) begin
            bypass_cycles++;
        end
        if (!reset && u_grid.read_valid && u_grid.read_blocked) begin
            blocked_cycles++;
        end
    end

    task automatic step();
        @(negedge clk);
    endtask

    initial begin
        int          index;
        logic [63:0] word;
        int          target;

        errors         = 0;
        word_count     = 0;
        bypass_cycles  = 0;
        blocked_cycles = 0;
        reset          = 1'b1;
        update_valid   = 1'b0;
        readout_start  = 1'b0;
        repeat (4) step();
        reset = 1'b0;

        index = 0;
        forever begin
            word = commands[index];
            case (word[63:60])
                GRID_UPDATE: begin
                    repeat (int'(word[59:56])) step();
                    update_valid = 1'b1;
                    update_row   = word[55:48];
                    update_first = word[47];
                    update_bin   = word[46:44];
                    update_sum   = commands[index+1][47:0];
                    @(posedge clk);
                    while (!update_ready) begin
                        @(posedge clk);
                    end
                    step();
                    update_valid = 1'b0;
                end
                GRID_READOUT: begin
                    target        = word_count + 149 * int'(word[2:0]);
                    readout_start = 1'b1;
                    readout_bins  = word[2:0];
                    step();
                    readout_start = 1'b0;
                    while (word_count < target) begin
                        step();
                    end
                end
                default: begin
                    repeat (20) step();
                    if (word_count != meta[1]) begin
                        $display("ERROR %0d of %0d words", word_count, meta[1]);
                        errors++;
                    end
                    $display("%0d words, %0d bypass cycles, %0d blocked reads, %0d errors", word_count,
                             bypass_cycles, blocked_cycles, errors);
                    if (errors == 0) begin
                        $display("BENCH PASS");
                    end else begin
                        $display("BENCH FAIL");
                    end
                    $finish;
                end
            endcase
            index += 2;
        end
    end

    initial begin
        repeat (TIMEOUT) @(posedge clk);
        $display("ERROR timeout: %0d words", word_count);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
