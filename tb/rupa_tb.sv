// ============================================================================
// rupa_tb.sv    Self-checking top-level testbench of rupa
// ============================================================================

`timescale 1ns/1ps

module rupa_tb;

  parameter int LANES = 2;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int MAX_BEATS     = 1 << 21;
  localparam int MAX_WORDS     = 1 << 17;
  localparam int MAX_META      = 1 << 16;
  localparam int START_RESET   = 8;
  localparam int CLEAR_CYCLES  = 256;
  localparam int CLEAR_SLACK   = 8;
  localparam int DRAIN_CYCLES  = 16384;
  localparam int IDLE_LIMIT    = 100000;
  localparam int WINDOW_BEATS  = 4352;
  localparam int SIG_WORDS     = 4;

  // A data-symbol marker further than one and a half symbol windows from the
  // previous one belongs to a new burst.
  localparam int BURST_SPACING = WINDOW_BEATS * 3 / 2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic [31:0] s_axis_tdata  = '0;
  logic [1:0]  s_axis_tuser  = '0;
  logic        s_axis_tlast  = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        scan_en       = 1'b0;
  logic [15:0] scan_in       = '0;
  wire  [15:0] scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================

  int period_ps = 833;
  int high_ps   = 417;

  function automatic int clock_period_ps();
    real period_ns;
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    return $rtoi(period_ns * 1000.0 + 0.5);
  endfunction

  initial begin
    period_ps = clock_period_ps();
    high_ps   = (period_ps + 1) / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [47:0] stimulus     [0:MAX_BEATS-1];
  logic [67:0] expected     [0:MAX_WORDS-1];
  logic [67:0] before_reset [0:MAX_WORDS-1];
  logic [31:0] meta         [0:MAX_META-1];

  string  file_names [3] = '{"meta.hex", "stimulus.hex", "expected.hex"};
  string  case_name    = "";
  string  folder       = "";
  int     beats        = 0;
  int     words        = 0;
  int     flags        = 0;
  bit     live         = 1'b0;
  bit     random_ready = 1'b0;
  bit     hold_at_end  = 1'b0;
  bit     first_cuts   = 1'b0;
  int     hold_start   = 0;
  int     hold_end     = 0;
  int     reset_beat   = 0;
  int     reset_length = 0;
  int     resume_beat  = 0;
  int     markers      = 0;
  int     before_words = 0;
  int     seed         = 0;
  int     marker_beat  [$];
  longint marker_cycle [$];

  // Resets of the case, in order: beat count that triggers each, its length,
  // the beat offered after it and the words that may come before it
  int     reset_count   = 0;
  int     reset_beats   [$];
  int     reset_lengths [$];
  int     resume_beats  [$];
  int     before_counts [$];

  // Further m_axis hold windows, first beat and end beat of each
  int     hold_count    = 0;
  int     hold_starts   [$];
  int     hold_ends     [$];

  // ==========================================================================
  // Run state
  // ==========================================================================

  bit          failed          = 1'b0;
  longint      cycle           = 0;
  longint      cycle_limit     = 0;
  longint      last_transfer   = 0;
  longint      done_cycle      = 0;
  int          next_beat       = 0;
  int          accepted        = 0;
  int          gap_left        = 0;
  int          reset_left      = 0;
  bit          reset_pending   = 1'b0;
  bit          case_reset      = 1'b0;
  int          reset_index     = 0;
  int          before_base     = 0;
  bit          before_phase    = 1'b0;
  bit          clear_seen      = 1'b0;
  int          clear_count     = 0;
  int          next_marker     = 0;
  int          received        = 0;
  int          received_before = 0;
  int          drain_left      = 0;
  bit          draining        = 1'b0;
  // rst_n is held low from time zero, so the power-up state seen at the
  // first edge counts as reset and not as the start of the clear
  logic [2:0]  rst_history     = 3'b000;
  logic [15:0] lfsr            = 16'hace1;

  // Output record tracking
  bit          in_record       = 1'b0;
  bit          record_kind     = 1'b0;
  int          record_index    = 0;
  int          record_length   = 0;

  // Stalled output word
  bit          stalled         = 1'b0;
  logic [63:0] stalled_data    = '0;
  logic [1:0]  stalled_user    = '0;
  logic        stalled_last    = 1'b0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string what);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s", case_name, what);
    $error("%s: %s", case_name, what);
    $finish;
  endtask

  function automatic string word_text(input logic [63:0] data, input logic [1:0] user, input logic last);
    return $sformatf("tdata=%016h tuser=%0d tlast=%0d", data, user, last);
  endfunction

  function automatic string status_text();
    return $sformatf("cycle %0d, %0d of %0d beats accepted, %0d of %0d words received, s_axis_tready=%0d m_axis_tvalid=%0d m_axis_tready=%0d",
                     cycle, accepted, beats, received, words, s_axis_tready, m_axis_tvalid, m_axis_tready);
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================

  function automatic bit readable(input string name);
    int handle;
    handle = $fopen({folder, name}, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(output string problem);
    int later_resets;
    int hold_index;
    later_resets = 0;
    problem = "";
    if (!$value$plusargs("test=%s", case_name)) begin
      problem = "no +test=NAME given";
      return;
    end
    void'($value$plusargs("seed=%d", seed));
    lfsr = 16'hace1 ^ seed[15:0];
    if (lfsr == 16'h0)
      lfsr = 16'h1;
    folder = {"tests/cases/", case_name, "/"};

    // Unread entries keep a reserved bit set, so a short file is caught
    for (int i = 0; i < MAX_BEATS; i++)
      stimulus[i] = {8'h00, 5'h1f, 35'h0};
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected[i]     = {1'b1, 67'h0};
      before_reset[i] = {1'b1, 67'h0};
    end
    for (int i = 0; i < MAX_META; i++)
      meta[i] = 32'hffff_ffff;

    foreach (file_names[i])
      if (!readable(file_names[i])) begin
        problem = $sformatf("cannot open %s%s", folder, file_names[i]);
        return;
      end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);

    beats        = meta[0];
    words        = meta[1];
    flags        = meta[2];
    live         = flags[0];
    random_ready = flags[1];
    hold_at_end  = flags[2];
    first_cuts   = flags[3];
    hold_start   = meta[3];
    hold_end     = meta[4];
    reset_beat   = meta[5];
    reset_length = meta[6];
    resume_beat  = meta[7];
    markers      = meta[8];
    if (beats < 0 || beats > MAX_BEATS || words < 0 || words > MAX_WORDS || markers < 0 || markers > MAX_META - 10) begin
      problem = $sformatf("meta.hex out of range: %0d beats, %0d words, %0d markers", beats, words, markers);
      return;
    end
    before_words = meta[9 + markers];
    if (meta[9 + markers] == 32'hffff_ffff) begin
      problem = "meta.hex is shorter than its marker count says";
      return;
    end
    for (int i = 0; i < markers; i++) begin
      marker_beat.push_back(meta[9 + i]);
      marker_cycle.push_back(-1);
    end

    // Reset scenario: the first reset, then any later ones after the words before the first
    if (reset_beat != 0) begin
      reset_beats.push_back(reset_beat);
      reset_lengths.push_back(reset_length);
      resume_beats.push_back(resume_beat);
      before_counts.push_back(before_words);
      later_resets = meta[10 + markers];
      if (later_resets < 0 || 11 + markers + 4 * later_resets > MAX_META) begin
        problem = $sformatf("meta.hex gives %0d later resets", later_resets);
        return;
      end
      for (int i = 0; i < later_resets; i++) begin
        reset_beats.push_back(meta[11 + markers + 4 * i]);
        reset_lengths.push_back(meta[12 + markers + 4 * i]);
        resume_beats.push_back(meta[13 + markers + 4 * i]);
        before_counts.push_back(meta[14 + markers + 4 * i]);
      end
      reset_count = reset_beats.size();
      before_words = 0;
      for (int i = 0; i < reset_count; i++) begin
        if (reset_beats[i] < 1 || reset_beats[i] > beats || reset_lengths[i] < 1 || resume_beats[i] < 0 ||
            resume_beats[i] > beats || before_counts[i] < 0 || (i > 0 && reset_beats[i] <= reset_beats[i - 1])) begin
          problem = $sformatf("meta.hex reset %0d out of range: beat %0d, %0d cycles, resume %0d, %0d words before",
                              i + 1, reset_beats[i], reset_lengths[i], resume_beats[i], before_counts[i]);
          return;
        end
        before_words += before_counts[i];
      end
      if (before_words > MAX_WORDS) begin
        problem = $sformatf("meta.hex gives %0d words before the resets", before_words);
        return;
      end
      if (!readable("expected_before.hex")) begin
        problem = $sformatf("cannot open %sexpected_before.hex", folder);
        return;
      end
      $readmemh({folder, "expected_before.hex"}, before_reset);
      for (int i = 0; i < before_words; i++)
        if (before_reset[i][67]) begin
          problem = $sformatf("expected_before.hex has fewer than %0d words", before_words);
          return;
        end
    end

    // Further hold windows, after the markers and the resets
    hold_index = reset_beat != 0 ? 11 + markers + 4 * later_resets : 10 + markers;
    if (hold_index >= MAX_META || meta[hold_index] == 32'hffff_ffff) begin
      problem = "meta.hex ends before its count of further hold windows";
      return;
    end
    hold_count = meta[hold_index];
    if (hold_count < 0 || hold_index + 2 + 2 * hold_count > MAX_META) begin
      problem = $sformatf("meta.hex gives %0d further hold windows", hold_count);
      return;
    end
    for (int i = 0; i < hold_count; i++) begin
      hold_starts.push_back(meta[hold_index + 1 + 2 * i]);
      hold_ends.push_back(meta[hold_index + 2 + 2 * i]);
      if (hold_starts[i] < 1 || hold_ends[i] <= hold_starts[i] || hold_ends[i] > beats) begin
        problem = $sformatf("meta.hex further hold window %0d out of range: beats %0d to %0d", i + 1, hold_starts[i], hold_ends[i]);
        return;
      end
    end
    if (meta[hold_index + 1 + 2 * hold_count] != 32'hffff_ffff) begin
      problem = $sformatf("meta.hex goes on after its %0d further hold windows", hold_count);
      return;
    end

    for (int i = 0; i < beats; i++)
      if (stimulus[i][39:35] != 5'h0) begin
        problem = $sformatf("stimulus.hex has fewer than %0d beats, or beat %0d is malformed", beats, i);
        return;
      end
    for (int i = 0; i < words; i++)
      if (expected[i][67]) begin
        problem = $sformatf("expected.hex has fewer than %0d words", words);
        return;
      end

    cycle_limit = 4 * longint'(beats) + longint'(200000) + longint'(DRAIN_CYCLES);
    $display("case %s: %0d beats, %0d words, live %0d, random backpressure %0d, hold %0d..%0d%s and %0d more, %0d resets (first at %0d for %0d cycles resuming at %0d), %0d markers, period %0d ps",
             case_name, beats, words, live, random_ready, hold_start, hold_end, hold_at_end ? " from a grid record's end" : "",
             hold_count, reset_count, reset_beat, reset_length, resume_beat, markers, clock_period_ps());
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic offer(input int index);
    s_axis_tvalid <= 1'b1;
    s_axis_tdata  <= stimulus[index][31:0];
    s_axis_tuser  <= stimulus[index][33:32];
    s_axis_tlast  <= stimulus[index][34];
  endtask

  task automatic idle_input();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata  <= '0;
    s_axis_tuser  <= '0;
    s_axis_tlast  <= 1'b0;
  endtask

  // Beat index after the offered one, with its gap
  task automatic advance_input();
    if (next_beat >= beats) begin
      idle_input();
      return;
    end
    gap_left = int'(stimulus[next_beat][47:40]);
    if (gap_left == 0)
      offer(next_beat);
    else
      idle_input();
  endtask

  task automatic note_marker(input int index);
    while (next_marker < markers && marker_beat[next_marker] < index)
      next_marker++;
    if (next_marker < markers && marker_beat[next_marker] == index) begin
      marker_cycle[next_marker] = cycle;
      next_marker++;
    end
  endtask

  // Beat inside a further hold window
  function automatic bit further_hold(input int index);
    for (int i = 0; i < hold_count; i++)
      if (index >= hold_starts[i] && index < hold_ends[i] && index < beats)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic check_word(input logic [63:0] data, input logic [1:0] user, input logic last);
    logic [67:0] want;
    logic [67:0] got;
    got = {1'b0, last, user, data};

    // Order and content
    if (before_phase) begin
      if (received_before >= before_counts[reset_index])
        fail($sformatf("word %0d before reset %0d is beyond the %0d words the block may send then: got %s",
                       received_before, reset_index + 1, before_counts[reset_index], word_text(data, user, last)));
      want = before_reset[before_base + received_before];
      if (got != want)
        fail($sformatf("word %0d before reset %0d: expected %s, got %s", received_before, reset_index + 1,
                       word_text(want[63:0], want[65:64], want[66]), word_text(data, user, last)));
      received_before++;
    end else begin
      if (received >= words)
        fail($sformatf("word %0d is beyond the %0d expected words: got %s", received, words, word_text(data, user, last)));
      want = expected[received];
      if (got != want)
        fail($sformatf("word %0d: expected %s, got %s", received,
                       word_text(want[63:0], want[65:64], want[66]), word_text(data, user, last)));
      received++;
    end

    // Record framing
    if (user[0]) begin
      if (in_record)
        fail($sformatf("record started at cycle %0d before the previous one ended (no tlast after %0d words)", cycle, record_index));
      in_record    = 1'b1;
      record_kind  = user[1];
      record_index = 0;
      record_length = user[1] ? 1 + int'(data[23:16]) * int'(data[31:24]) : SIG_WORDS;
    end else begin
      if (!in_record)
        fail($sformatf("word without the first-word mark outside a record at cycle %0d: %s", cycle, word_text(data, user, last)));
      record_index++;
      if (user[1] != record_kind)
        fail($sformatf("kind bit changed inside a record at word %0d of it: %s", record_index, word_text(data, user, last)));
    end
    if (last != (record_index == record_length - 1))
      fail($sformatf("tlast=%0d on word %0d of a kind %0d record of %0d words", last, record_index, record_kind, record_length));
    if (last)
      in_record = 1'b0;
  endtask

  // ==========================================================================
  // Throughput
  // ==========================================================================

  function automatic int symbol_cycles(output int steady, output int total);
    int     intervals [$];
    int     in_burst;
    longint sum;
    string  listing;
    steady   = 0;
    total    = 0;
    in_burst = 0;
    sum      = 0;
    listing  = "";
    for (int i = 1; i < markers; i++) begin
      if (marker_cycle[i] < 0 || marker_cycle[i - 1] < 0 || marker_beat[i] - marker_beat[i - 1] > BURST_SPACING) begin
        if (in_burst > 0)
          listing = {listing, " |"};
        in_burst = 0;
        continue;
      end
      in_burst++;
      total++;
      listing = {listing, $sformatf(" %0d", marker_cycle[i] - marker_cycle[i - 1])};
      if (in_burst <= 2)
        listing = {listing, "*"};
      if (in_burst > 2) begin
        intervals.push_back(int'(marker_cycle[i] - marker_cycle[i - 1]));
        sum += marker_cycle[i] - marker_cycle[i - 1];
      end
    end
    steady = intervals.size();
    if (total > 0)
      $display("data symbol intervals (* skipped):%s", listing);
    if (steady == 0)
      return 0;
    intervals.sort();
    $display("data symbol intervals: %0d steady of %0d, min %0d, median %0d, max %0d, mean %0d",
             steady, total, intervals[0], intervals[steady / 2], intervals[steady - 1], sum / longint'(steady));
    return intervals[steady / 2];
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================

  string problem;
  bit    s_transfer;
  bit    m_transfer;
  bit gated;
  bit hold;
  bit hold_window;
  bit hold_begun = 1'b0;
  bit running = 1'b0;
  int steady_intervals;
  int burst_intervals;
  int figure;

  // Start-up reset, handled as a reset that resumes at beat 0
  initial begin
    load_case(problem);
    if (problem != "")
      fail(problem);
    reset_left    = START_RESET;
    reset_pending = 1'b1;
    before_phase  = reset_count != 0;
    next_beat     = 0;
    running       = !failed;
  end

  always @(posedge clk) begin
    if (running && !failed) begin
      cycle++;

      s_transfer  = s_axis_tvalid && s_axis_tready;
      m_transfer  = m_axis_tvalid && m_axis_tready;
      rst_history = {rst_history[1:0], rst_n};

      // No transfer from the first edge after rst_n is sampled low until every unit has left reset
      gated = !rst_history[1] || !rst_history[2];
      if (gated) begin
        if (s_transfer)
          fail($sformatf("s_axis transfer at cycle %0d while the block is in reset", cycle));
        if (m_transfer)
          fail($sformatf("m_axis transfer at cycle %0d while the block is in reset: %s", cycle,
                         word_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
        if (in_record)
          $display("record cut by reset at cycle %0d after %0d words", cycle, record_index + 1);
        in_record   = 1'b0;
        stalled     = 1'b0;
        clear_seen  = 1'b0;
        clear_count = 0;
        if (case_reset) begin
          $display("reset %0d entered at cycle %0d with %0d words received", reset_index + 1, cycle, received_before);
          before_base     += before_counts[reset_index];
          received_before = 0;
          reset_index++;
          before_phase    = reset_index < reset_count;
          case_reset      = 1'b0;
        end
      end

      // Post-reset clear, then s_axis_tready rises at once
      if (!gated && !clear_seen) begin
        clear_count++;
        if (!s_axis_tready && clear_count > CLEAR_CYCLES + CLEAR_SLACK)
          fail($sformatf("s_axis_tready still low %0d cycles after reset ended, past the %0d-cycle clear", clear_count, CLEAR_CYCLES));
        if (s_axis_tready) begin
          if (clear_count < CLEAR_CYCLES - 1)
            fail($sformatf("s_axis_tready rose %0d cycles after reset ended, before the %0d-cycle clear", clear_count, CLEAR_CYCLES));
          clear_seen = 1'b1;
          if (s_axis_tvalid)
            $display("beat %0d offered through the clear, accepted in the first ready cycle %0d", next_beat, cycle);
        end
      end

      // Stream rules on m_axis
      if (!gated && stalled) begin
        if (!m_axis_tvalid)
          fail($sformatf("m_axis_tvalid withdrawn at cycle %0d without a transfer of %s", cycle,
                         word_text(stalled_data, stalled_user, stalled_last)));
        if (m_axis_tdata != stalled_data || m_axis_tuser != stalled_user || m_axis_tlast != stalled_last)
          fail($sformatf("m_axis changed at cycle %0d while stalled: was %s, now %s", cycle,
                         word_text(stalled_data, stalled_user, stalled_last), word_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
      end
      stalled      = !gated && m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_user = m_axis_tuser;
      stalled_last = m_axis_tlast;

      // Live input never waits, on samples and configuration words alike
      if (live && !gated && clear_seen && s_axis_tvalid && !s_axis_tready)
        fail($sformatf("s_axis_tready low at cycle %0d on %s beat %0d of a live case", cycle,
                       s_axis_tuser[0] ? "configuration" : "sample", next_beat));

      // Output words
      if (m_transfer) begin
        last_transfer = cycle;
        if (draining)
          fail($sformatf("extra word %0d, %0d cycles after the last expected one: %s", received, cycle - done_cycle,
                         word_text(m_axis_tdata, m_axis_tuser, m_axis_tlast)));
        check_word(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      end

      // Input beats
      if (s_transfer) begin
        last_transfer = cycle;
        note_marker(next_beat);
        accepted++;
        next_beat++;
        if (reset_index < reset_count && !case_reset && accepted == reset_beats[reset_index]) begin
          // Only a case that says so may cut records with its first reset
          if ((reset_index > 0 || !first_cuts) && received_before != before_counts[reset_index])
            fail($sformatf("reset %0d is due at cycle %0d with %0d of the %0d words before it received",
                           reset_index + 1, cycle, received_before, before_counts[reset_index]));
          rst_n         <= 1'b0;
          reset_left    = reset_lengths[reset_index];
          reset_pending = 1'b1;
          case_reset    = 1'b1;
          next_beat     = resume_beats[reset_index];
          gap_left      = 0;
          idle_input();
          $display("rst_n pulled low at cycle %0d for %0d cycles after %0d beats", cycle, reset_lengths[reset_index], accepted);
        end else begin
          advance_input();
        end
      end else if (reset_pending) begin
        // Offered throughout reset and clear, so the first ready cycle takes it
        if (next_beat < beats)
          offer(next_beat);
        if (reset_left > 0)
          reset_left--;
        if (reset_left == 0) begin
          rst_n         <= 1'b1;
          reset_pending = 1'b0;
        end
      end else if (!s_axis_tvalid && gap_left > 0) begin
        gap_left--;
        if (gap_left == 0)
          offer(next_beat);
      end

      // Output backpressure
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      hold_window = hold_start != 0 && next_beat >= hold_start && next_beat < hold_end && next_beat < beats;
      hold = (hold_window && (!hold_at_end || hold_begun)) || further_hold(next_beat);

      // A hold at a grid record's end starts once its third-last word has gone, so the
      // second-last word waits on the port and the last one is not yet offered.
      if (hold_at_end && hold_window && m_transfer && in_record && record_kind && record_index == record_length - 3) begin
        hold_begun = 1'b1;
        hold       = 1'b1;
        $display("hold from cycle %0d, after word %0d of a %0d-word grid record", cycle + 1, record_index, record_length);
      end
      if (hold_at_end && !hold_begun && hold_start != 0 && next_beat >= hold_end)
        fail($sformatf("no grid record reached its end between beats %0d and %0d, so the hold never began", hold_start, hold_end));
      if (reset_pending || gated)
        m_axis_tready <= 1'b1;
      else if (hold)
        m_axis_tready <= 1'b0;
      else if (random_ready)
        m_axis_tready <= (lfsr[3:0] >= 4'd5);
      else
        m_axis_tready <= 1'b1;

      // Completion and drain
      if (!draining && !reset_pending && !case_reset && next_beat >= beats && received >= words && reset_index == reset_count) begin
        draining   = 1'b1;
        drain_left = DRAIN_CYCLES;
        done_cycle = cycle;
        idle_input();
      end
      if (draining) begin
        drain_left--;
        if (drain_left == 0) begin
          if (received != words)
            fail($sformatf("received %0d words, expected %0d", received, words));
          if (in_record)
            fail("the last record has no tlast");
          figure = symbol_cycles(steady_intervals, burst_intervals);
          if (case_name == "workload") begin
            if (steady_intervals == 0)
              fail($sformatf("no steady-state data symbol interval among %0d markers", markers));
            $display("FIGURE symbol_cycles %0d", figure);
            $display("FIGURE lanes %0d", LANES);
          end
          $display("FIGURE cycles %0d", done_cycle);
          $display("case %s: %0d beats, %0d words checked, done at cycle %0d", case_name, accepted, received + received_before, done_cycle);
          if (!failed)
            $display("BENCH PASS");
          $finish;
        end
      end

      // Watchdog
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: cycle limit %0d reached at %s", cycle_limit, status_text()));
      if (!draining && cycle - last_transfer > longint'(IDLE_LIMIT))
        fail($sformatf("watchdog: no transfer on either port for %0d cycles at %s", IDLE_LIMIT, status_text()));
    end
  end

endmodule
