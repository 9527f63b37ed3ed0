// ============================================================================
// ingress_tb.sv    Ingress and configuration units against a model case
// ============================================================================

module ingress_tb;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         reset = 1'b1;

  logic [31:0]  s_axis_tdata;
  logic [1:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic         config_valid;
  logic [31:0]  config_data;
  logic         config_first;
  logic         config_last;
  logic         config_ready;
  logic [31:0]  register_control;
  logic [31:0]  register_detect;
  logic [31:0]  register_skip;
  logic [31:0]  register_bins;
  logic         live_mode;
  logic         table_lock;
  logic         burst_input_complete;
  logic         table_open;
  logic         table_write;
  logic [7:0]   table_address;
  logic [31:0]  table_data;
  logic [8:0]   table_count;
  logic         event_dropped_config_word;
  logic         event_discarded_table_packet;

  logic         fill_begin;
  logic         fill_size;
  logic [23:0]  fill_tag;
  logic         fill_begin_ready;
  logic         fill_valid;
  logic [255:0] fill_word;
  logic [15:0]  fill_peak;
  logic         fill_ready;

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
  logic         grid_busy;
  logic         grid_clear_done;
  logic         burst_done;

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
  logic         event_dropped_samples;
  logic [12:0]  event_dropped_count;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  rupa_ingress u_ingress (.*);

  rupa_config u_config (
    .clk                          (clk),
    .reset                        (reset),
    .config_valid                 (config_valid),
    .config_data                  (config_data),
    .config_first                 (config_first),
    .config_last                  (config_last),
    .config_ready                 (config_ready),
    .live_mode                    (live_mode),
    .table_lock                   (table_lock),
    .burst_input_complete         (burst_input_complete),
    .register_control             (register_control),
    .register_detect              (register_detect),
    .register_skip                (register_skip),
    .register_bins                (register_bins),
    .table_write                  (table_write),
    .table_address                (table_address),
    .table_data                   (table_data),
    .table_count                  (table_count),
    .table_open                   (table_open),
    .event_dropped_config_word    (event_dropped_config_word),
    .event_discarded_table_packet (event_discarded_table_packet)
  );

  always #1 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [47:0]  stimulus [400000];
  logic [255:0] windows [300000];
  logic [200:0] sigs [64];
  logic [200:0] sigs_before [64];
  logic [191:0] records [64];
  logic [15:0]  thetas [64];
  logic [63:0]  counters [64];
  logic [31:0]  tables [20000];
  logic [7:0]   case_flags [1];
  logic [63:0]  scenario [2];
  logic [31:0]  reset_plan [3];
  bit           checking;
  string        folder;
  int           stall_percent;
  int           release_delay;
  int           errors;
  longint       cycle;

  function automatic void fail(string text);
    if (!checking) begin
      return;
    end
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("release=%d", release_delay)) begin
      release_delay = 1500;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/windows.hex"}, windows);
    $readmemh({folder, "/sig.hex"}, sigs);
    $readmemh({folder, "/sig_before.hex"}, sigs_before);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/theta.hex"}, thetas);
    $readmemh({folder, "/counters.hex"}, counters);
    $readmemh({folder, "/tables.hex"}, tables);
    $readmemh({folder, "/flags.hex"}, case_flags);
    $readmemh({folder, "/scenario.hex"}, scenario);
    $readmemh({folder, "/reset.hex"}, reset_plan);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Source: the case's beats, with their gaps
  // ---------------------------------------------------------------------------
  // A replay source holds each beat until it is taken; a live source offers
  // it for one cycle, and a beat offered while tready is low is lost.
  int  beat_count;
  int  beat = 1;
  int  gap_left;
  int  accepted;
  int  reset_left;
  bit  source_done;
  bit  reset_done;
  bit  opened;
  int  lost_beats;
  int  lost_events;

  initial begin
    cycle         = 0;
    s_axis_tvalid = 1'b0;
    source_done   = 1'b0;
    reset_done    = 1'b0;
    gap_left      = -1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
  end

  always @(posedge clk) begin
    logic taken;
    taken = s_axis_tvalid && s_axis_tready;
    beat_count = int'(stimulus[0]);
    checking   = reset_plan[0] == 0 || reset_done;
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      if (reset_left == 1) begin
        reset      <= 1'b0;
        reset_done <= 1'b1;
        restart_checks();
      end
    end else if (!opened) begin
      opened <= s_axis_tready;
    end else if (!source_done) begin
      if (taken) begin
        accepted++;
      end
      if (s_axis_tvalid && !s_axis_tready && case_flags[0][0]) begin
        lost_beats++;
        fail($sformatf("live beat %0d lost", beat));
      end
      if (taken || (s_axis_tvalid && case_flags[0][0])) begin
        beat++;
        gap_left = -1;
      end
      if (!reset_done && reset_plan[0] != 0 && accepted == int'(reset_plan[0])) begin
        // the next beat is offered during the clear and taken in its first ready cycle
        reset         <= 1'b1;
        reset_left    <= int'(reset_plan[1]);
        beat           = int'(reset_plan[2]) + 1;
        gap_left       = -1;
        s_axis_tvalid <= 1'b0;
      end else if (beat > beat_count) begin
        s_axis_tvalid <= 1'b0;
        source_done    = 1'b1;
      end else if (taken || !s_axis_tvalid || case_flags[0][0]) begin
        if (gap_left < 0) begin
          gap_left = int'(stimulus[beat][47:40]);
        end
        if (gap_left == 0) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata  <= stimulus[beat][31:0];
          s_axis_tuser  <= stimulus[beat][33:32];
          s_axis_tlast  <= stimulus[beat][34];
        end else begin
          s_axis_tvalid <= 1'b0;
          gap_left--;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FFT stand-in: two buffers, each free again some time after its last word
  // ---------------------------------------------------------------------------
  int  buffers_free;
  int  release_at [$];
  int  burst_done_at [$];
  int  words_left;
  bit  window_last_data;

  initial begin
    buffers_free = 2;
  end

  assign fill_begin_ready = buffers_free > 0;
  assign grid_busy        = scenario[0][u_ingress.burst_number[5:0]];

  always @(posedge clk) begin
    fill_ready <= ($urandom_range(99) >= stall_percent);
    grid_clear_done <= cycle > 300;
    burst_done <= 1'b0;
    if (release_at.size() > 0 && release_at[0] <= cycle) begin
      void'(release_at.pop_front());
      buffers_free++;
    end
    if (burst_done_at.size() > 0 && burst_done_at[0] <= cycle) begin
      void'(burst_done_at.pop_front());
      burst_done <= 1'b1;
    end
    if (fill_begin) begin
      buffers_free--;
    end
  end

  // ---------------------------------------------------------------------------
  // Window checks
  // ---------------------------------------------------------------------------
  int  window_line = 1;
  int  window_count;
  int  window_kind;
  int  window_total;
  int  burst_index = -1;
  int  lsig_at = -1;
  int  decision_at = -1;

  initial begin
    window_total = 0;
  end

  always @(posedge clk) begin
    if (!reset && fill_begin) begin
      logic [255:0] header;
      header = windows[window_line];
      window_line++;
      if (!header[255]) begin
        fail("window begins beyond the expected windows");
      end
      if (fill_tag[2:0] != header[226:224] || fill_tag[19:4] != header[223:208] || fill_tag[3] != header[207]
          || fill_tag[22:20] != header[206:204] || fill_tag[23] != (header[226:224] == 3'd5)) begin
        fail($sformatf("tag %h, expected kind %0d index %0d last %0d bin %0d", fill_tag, header[226:224],
                       header[223:208], header[207], header[206:204]));
      end
      if (u_ingress.sample_count - 1 != header[63:32]) begin
        fail($sformatf("window of kind %0d starts at sample %0d, expected %0d", header[226:224],
                       u_ingress.sample_count - 1, header[63:32]));
      end
      if (fill_size != (header[226:224] == 3'd5)) begin
        fail("fill size");
      end
      window_kind = int'(header[226:224]);
      window_last_data = header[207];
      words_left = fill_size ? 512 : 128;
      window_count++;
      if (window_kind == 0) begin
        burst_index++;
      end
    end
    if (!reset && fill_valid && fill_ready) begin
      if (words_left == 0) begin
        fail("fill word outside a window");
      end else begin
        if (fill_word !== windows[window_line]) begin
          fail($sformatf("fill word %0d of window %0d differs", (fill_size ? 512 : 128) - words_left, window_count));
        end
        window_line++;
        words_left--;
        if (words_left == 0) begin
          if (fill_peak !== windows[window_line - (fill_size ? 513 : 129)][15:0]) begin
            fail($sformatf("peak %h expected %h", fill_peak, windows[window_line - (fill_size ? 513 : 129)][15:0]));
          end
          release_at.push_back(int'(cycle) + release_delay);
          if (window_kind == 1) begin
            lsig_at = int'(cycle) + 200;
          end
          if (window_kind == 4) begin
            decision_at = int'(cycle) + (scenario[1][u_ingress.burst_number[5:0]] ? 40000 : 400);
          end
          if (window_kind == 5 && window_last_data) begin
            burst_done_at.push_back(int'(cycle) + release_delay + 500);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SIG decoder stand-in
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    lsig_done     <= 1'b0;
    decision_done <= 1'b0;
    if (cycle == lsig_at) begin
      logic [200:0] entry;
      entry = checking ? sigs[burst_index + 1] : sigs_before[burst_index + 1];
      lsig_done   <= 1'b1;
      lsig_valid  <= entry[200];
      lsig_length <= entry[195:184];
      if (!entry[200]) begin
        decision_done <= 1'b1;
        sig_flags     <= entry[183:176];
        lsig_bits     <= entry[175:152];
        rlsig_bits    <= entry[151:128];
        siga_bits     <= entry[51:0];
      end
    end
    if (cycle == decision_at) begin
      logic [200:0] entry;
      entry = checking ? sigs[burst_index + 1] : sigs_before[burst_index + 1];
      decision_done <= 1'b1;
      sig_flags     <= entry[183:176];
      lsig_bits     <= entry[175:152];
      rlsig_bits    <= entry[151:128];
      siga_bits     <= entry[51:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Records and frequency offset
  // ---------------------------------------------------------------------------
  int record_count;
  int theta_count;
  int table_line = 1;
  int snapshot_count;

  // Counters as the output unit keeps them; an event in the cycle of a
  // record counts in the next one.
  logic [15:0] dropped_bursts;
  logic [15:0] dropped_config_words;
  logic [15:0] discarded_table_packets;
  logic [15:0] dropped_samples;
  logic [31:0] allocation [256];

  initial begin
    dropped_bursts          = '0;
    dropped_config_words    = '0;
    discarded_table_packets = '0;
    dropped_samples         = '0;
  end

  always @(posedge clk) begin
    if (checking && !reset) begin
      if (record_valid) begin
        logic [63:0] snapshot;
        snapshot = {dropped_bursts, dropped_config_words, discarded_table_packets, dropped_samples};
        if (snapshot !== counters[snapshot_count + 1]) begin
          fail($sformatf("record %0d counters %h expected %h", snapshot_count, snapshot, counters[snapshot_count + 1]));
        end
        snapshot_count++;
        dropped_bursts          <= 16'(event_dropped_burst);
        dropped_config_words    <= 16'(event_dropped_config_word);
        discarded_table_packets <= 16'(event_discarded_table_packet);
        dropped_samples         <= event_dropped_samples ? 16'(event_dropped_count) : 16'd0;

        // the table of an accepted burst
        if (tables[table_line][12]) begin
          if (table_count != 9'(tables[table_line][11:0])) begin
            fail($sformatf("record %0d table count %0d expected %0d", snapshot_count, table_count,
                           tables[table_line][11:0]));
          end else begin
            for (int k = 0; k < int'(table_count); k++) begin
              if (allocation[k] !== tables[table_line + 1 + k]) begin
                fail($sformatf("record %0d table entry %0d %h expected %h", snapshot_count, k, allocation[k],
                               tables[table_line + 1 + k]));
              end
            end
          end
        end
        table_line += 1 + int'(tables[table_line][11:0]);
      end else begin
        dropped_bursts          <= dropped_bursts + 16'(event_dropped_burst);
        dropped_config_words    <= dropped_config_words + 16'(event_dropped_config_word);
        discarded_table_packets <= discarded_table_packets + 16'(event_discarded_table_packet);
        dropped_samples         <= dropped_samples + (event_dropped_samples ? 16'(event_dropped_count) : 16'd0);
      end
      if (table_write) begin
        allocation[table_address] <= table_data;
      end
    end
  end

  always @(posedge clk) begin
    if (checking && !reset && record_valid) begin
      logic [191:0] expected;
      expected = records[record_count + 1];
      if (record_count >= int'(records[0])) begin
        fail("record beyond the expected records");
      end else if ({record_burst, record_flags, record_symbols, record_length} !== expected[191:128]
                   || {record_rlsig, record_lsig, record_siga} !== expected[99:0]) begin
        fail($sformatf("record %0d: %h %h %h %h expected %h", record_count, record_burst, record_flags,
                       record_symbols, record_length, expected[191:128]));
      end
      record_count++;
    end
    if (checking && !reset && event_dropped_samples) begin
      lost_events += int'(event_dropped_count);
    end
    if (checking && !reset && u_ingress.cordic_done) begin
      if (u_ingress.theta !== thetas[theta_count + 1]) begin
        fail($sformatf("theta %h expected %h", u_ingress.theta, thetas[theta_count + 1]));
      end
      theta_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Acquisition events, printed with +trace
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!reset && $test$plusargs("trace")) begin
      if (u_ingress.detecting || u_ingress.falling || u_ingress.abandoning || u_ingress.ending
          || (u_ingress.condition_valid && u_ingress.condition_marker)) begin
        $display("cycle %0d sample %0d: detect %b fall %b abandon %b end %b entry %b", cycle,
                 u_ingress.sample_count - 22'(u_ingress.in_flight), u_ingress.detecting, u_ingress.falling,
                 u_ingress.abandoning, u_ingress.ending, u_ingress.condition_valid && u_ingress.condition_marker);
      end
      if (lsig_done || decision_done) begin
        $display("cycle %0d next sample %0d: lsig %b decision %b", cycle, u_ingress.sample_count, lsig_done,
                 decision_done);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Admission statistics: cycles with a sample waiting, by cause
  // ---------------------------------------------------------------------------
  longint admitted;
  longint waiting_structure;
  longint waiting_window;
  longint waiting_closed;

  always @(posedge clk) begin
    if (!reset && u_ingress.head_sample) begin
      if (u_ingress.admit_input) begin
        admitted++;
      end else if (!u_ingress.input_open) begin
        waiting_closed++;
      end else if (u_ingress.offset_admitted || (u_ingress.nco_restart && !u_ingress.theta_valid)
                   || (u_ingress.window_open && u_ingress.fill_credit >= 5'd15)) begin
        waiting_structure++;
      end else begin
        waiting_window++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  initial begin
    wait (source_done);
    repeat (20000) @(posedge clk);
    if (window_count != window_total_expected()) begin
      fail($sformatf("%0d windows, expected %0d", window_count, window_total_expected()));
    end
    if (record_count != int'(records[0])) begin
      fail($sformatf("%0d records, expected %0d", record_count, int'(records[0])));
    end
    if (lost_events != lost_beats) begin
      fail($sformatf("%0d lost beats counted, %0d lost", lost_events, lost_beats));
    end
    if (theta_count != int'(thetas[0])) begin
      fail($sformatf("%0d angles, expected %0d", theta_count, int'(thetas[0])));
    end
    $display("samples admitted %0d, held: structure %0d, window %0d; live beats lost %0d, counted %0d", admitted,
             waiting_structure, waiting_window, lost_beats, lost_events);
    if (errors == 0) begin
      $display("PASS ingress %0d windows, %0d records, %0d cycles", window_count, record_count, cycle);
    end else begin
      $display("FAIL ingress %0d errors", errors);
    end
    $finish;
  end

  function automatic int window_total_expected();
    int count;
    int line;
    count = 0;
    line  = 1;
    while (line <= int'(windows[0])) begin
      count++;
      line += windows[line][226:224] == 3'd5 ? 513 : 129;
    end
    return count;
  endfunction

  initial begin
    #(64'd40000000);
    $display("FAIL ingress watchdog");
    $finish;
  end

  // The testbench state of the part before a reset is dropped
  function automatic void restart_checks();
    buffers_free = 2;
    release_at.delete();
    burst_done_at.delete();
    words_left     = 0;
    window_line    = 1;
    window_count   = 0;
    burst_index    = -1;
    lsig_at        = -1;
    decision_at    = -1;
    record_count   = 0;
    theta_count    = 0;
    snapshot_count = 0;
    table_line     = 1;
    lost_beats     = 0;
    lost_events    = 0;
    dropped_bursts          = '0;
    dropped_config_words    = '0;
    discarded_table_packets = '0;
    dropped_samples         = '0;
  endfunction

endmodule
