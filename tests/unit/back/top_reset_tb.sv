// ============================================================================
// top_reset_tb.sv    Port gating of the top level around resets
// ============================================================================

`timescale 1ns / 1ps

module top_reset_tb;

    localparam int MAX_BEATS = 262144;
    localparam int CLEAR     = 256;

    logic        clk = 1'b0;
    logic        rst_n;
    logic [31:0] s_axis_tdata;
    logic [1:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [63:0] m_axis_tdata;
    logic [1:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic [15:0] scan_out;

    always #0.5 clk = ~clk;

    rupa dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    logic [47:0] beats [MAX_BEATS];
    logic [31:0] meta  [64];
    string       folder;
    int          errors;
    int          beat;
    int          cycle;
    int          words;
    int          closed_cycles;

    initial begin
        if (!$value$plusargs("case=%s", folder)) begin
            $fatal(1, "no +case=FOLDER");
        end
        $readmemh({folder, "/stimulus.hex"}, beats);
        $readmemh({folder, "/meta.hex"}, meta);
    end

    // ------------------------------------------------------------------------
    // Gating check against an independent copy of the reset registers
    // ------------------------------------------------------------------------

    logic sampled_n;
    logic units_in_reset;

    always @(posedge clk) begin
        if (sampled_n === 1'b0 || units_in_reset === 1'b1) begin
            closed_cycles++;
            if (s_axis_tready !== 1'b0) begin
                $display("ERROR cycle %0d: s_axis_tready high while the block is in reset", cycle);
                errors++;
            end
            if (m_axis_tvalid !== 1'b0) begin
                $display("ERROR cycle %0d: m_axis_tvalid high while the block is in reset", cycle);
                errors++;
            end
        end
        sampled_n      <= rst_n;
        units_in_reset <= ~sampled_n;
        cycle++;
        if (s_axis_tvalid && s_axis_tready) begin
            beat++;
        end
        if (m_axis_tvalid && m_axis_tready) begin
            words++;
        end
    end

    // Replay source, one beat offered in every cycle
    always @(negedge clk) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata  <= beats[beat % int'(meta[0])][31:0];
        s_axis_tuser  <= beats[beat % int'(meta[0])][33:32];
        s_axis_tlast  <= beats[beat % int'(meta[0])][34];
    end

    task automatic pulse_reset(input int length);
        int low;
        int wait_cycles;
        closed_cycles = 0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (length) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        if (closed_cycles != length + 1) begin
            $display("ERROR reset of %0d cycles closed the ports for %0d cycles, expected %0d", length,
                     closed_cycles, length + 1);
            errors++;
        end

        // Post-reset clear, then the first beat offered is taken at once
        low = 0;
        while (!s_axis_tready && low < 4 * CLEAR) begin
            @(negedge clk);
            low++;
        end
        if (low < CLEAR - 4 || low >= 4 * CLEAR) begin
            $display("ERROR s_axis_tready low for %0d cycles after the reset", low);
            errors++;
        end
        wait_cycles = beat;
        @(posedge clk);
        #0.1;
        if (beat != wait_cycles + 1) begin
            $display("ERROR no transfer in the first cycle after the clear");
            errors++;
        end
        $display("reset of %0d cycles: ports closed %0d cycles, clear %0d cycles", length, closed_cycles, low);
    endtask

    initial begin
        errors        = 0;
        beat          = 0;
        cycle         = 0;
        words         = 0;
        m_axis_tready = 1'b1;
        rst_n         = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Reset with a record word waiting on a held output
        wait (m_axis_tvalid === 1'b1);
        @(negedge clk);
        m_axis_tready = 1'b0;
        repeat (10) @(negedge clk);
        pulse_reset(1);
        m_axis_tready = 1'b1;

        // Reset while the input is taking beats in every cycle
        repeat (2000) @(negedge clk);
        pulse_reset(5);

        // Reset in the first cycle after a clear
        pulse_reset(1);
        pulse_reset(1);

        repeat (100) @(negedge clk);
        $display("%0d cycles, %0d beats, %0d words, %0d errors", cycle, beat, words, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #3000000;
        $display("ERROR timeout");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
