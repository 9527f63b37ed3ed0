// ============================================================================
// rupa_ingress.sv    Ingress, acquisition and symbol framing
// ============================================================================

module rupa_ingress (
  input  logic         clk,
  input  logic         reset,

  input  logic [31:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         config_valid,
  output logic [31:0]  config_data,
  output logic         config_first,
  output logic         config_last,
  input  logic         config_ready,
  input  logic [31:0]  register_control,
  input  logic [31:0]  register_detect,
  input  logic [31:0]  register_skip,
  input  logic [31:0]  register_bins,

  output logic         live_mode,
  output logic         table_lock,
  output logic         burst_input_complete,
  input  logic         table_open,

  output logic         fill_begin,
  output logic         fill_size,
  output logic [23:0]  fill_tag,
  input  logic         fill_begin_ready,
  output logic         fill_valid,
  output logic [255:0] fill_word,
  output logic [15:0]  fill_peak,
  input  logic         fill_ready,

  output logic [3:0]   primary,
  output logic [1:0]   format,
  input  logic         lsig_done,
  input  logic         lsig_valid,
  input  logic [11:0]  lsig_length,
  input  logic         decision_done,
  input  logic [7:0]   sig_flags,
  input  logic [23:0]  lsig_bits,
  input  logic [23:0]  rlsig_bits,
  input  logic [51:0]  siga_bits,

  input  logic         grid_busy,
  input  logic         grid_clear_done,
  input  logic         burst_done,

  output logic         record_valid,
  output logic [15:0]  record_burst,
  output logic [15:0]  record_flags,
  output logic [15:0]  record_symbols,
  output logic [15:0]  record_length,
  output logic [23:0]  record_lsig,
  output logic [23:0]  record_rlsig,
  output logic [51:0]  record_siga,
  output logic [2:0]   record_bins,
  output logic         event_dropped_burst,
  output logic         event_dropped_samples,
  output logic [12:0]  event_dropped_count
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  // positions relative to R
  localparam logic [21:0] FALL_OFFSET    = 22'd97;
  localparam logic [21:0] OFFSET_FIRST   = 22'd1088;
  localparam logic [21:0] OFFSET_LAST    = 22'd1343;
  localparam logic [21:0] NCO_START      = 22'd1400;
  localparam logic [21:0] FIRST_WINDOW   = 22'd1472;
  localparam logic [21:0] LEGACY_SPACING = 22'd1280;
  localparam logic [21:0] DATA_SPACING   = 22'd4352;
  localparam logic [21:0] LSIG_END       = 22'd3840;
  localparam logic [21:0] RLSIG_END      = 22'd4352;

  // detection and fill
  localparam logic [7:0]  DETECT_RUN     = 8'd128;
  localparam logic [11:0] PLATEAU_LIMIT  = 12'd3000;
  localparam logic [4:0]  FILL_CREDITS   = 5'd15;

  localparam logic [2:0]  KIND_SIG2      = 3'd4;
  localparam logic [2:0]  KIND_DATA      = 3'd5;

  typedef enum logic [1:0] {
    SEARCH,
    PLATEAU,
    TRACK
  } detect_state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_LENGTH,
    DIVIDE_PREPARE,
    DIVIDE_SYMBOLS,
    DIVIDE_DONE
  } divide_state_t;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // input buffer
  logic [34:0]   entry_first;
  logic [34:0]   entry_second;
  logic [1:0]    entry_count;
  logic [1:0]    entry_count_next;
  logic          input_ready;
  logic          input_open;
  logic          head_valid;
  logic          head_sample;
  logic          head_config;
  logic [31:0]   head_data;
  logic          push;
  logic          pop;
  logic          config_take;

  // history clear
  logic          clearing;
  logic [7:0]    clear_address;

  // acquisition copy
  logic [7:0]    copy_control;
  logic [3:0]    copy_threshold;
  logic [23:0]   copy_power_min;
  logic [15:0]   copy_skip;
  logic [2:0]    copy_bins;
  logic [11:0]   copy_bin_symbols;
  logic          copy_follow;
  logic          copy_live;
  logic          copy_enable;
  logic [2:0]    bin_count;
  logic [11:0]   bin_length;

  // admission
  logic          admit;
  logic          at_window;
  logic          window_due;
  logic          nco_due;
  logic          data_first_due;
  logic          at_data_first;
  logic          window_framed;
  logic          window_late;
  logic          window_dropped_burst;
  logic          fill_sample;
  logic          fill_idle;
  logic          window_wait;
  logic          structure_wait;
  logic          offset_sample;
  logic          offset_admitted;
  logic          nco_restart;
  logic          entry_marker;
  logic [21:0]   sample_count;

  // history
  logic          history_enable;
  logic          history_write;
  logic [7:0]    history_address;
  logic [127:0]  history_read_data;
  logic [127:0]  history_gather;
  logic          read_pending;
  logic [1:0]    read_kind;
  logic [1:0]    operation_kind;
  logic [63:0]   capture_256;
  logic [63:0]   capture_512;
  logic [63:0]   capture_1024;
  logic [47:0]   active_256;
  logic [47:0]   active_512;
  logic [47:0]   active_1024;

  // correlator load stage
  logic          load_valid;
  logic [1:0]    load_slot;
  logic [1:0]    active_slot;
  logic [15:0]   load_sample;
  logic          load_offset;
  logic          load_offset_first;
  logic          load_offset_last;
  logic          load_marker;
  logic [15:0]   lag_256;
  logic [15:0]   lag_512;
  logic [15:0]   lag_1024;
  logic          condition_valid;
  logic          condition;
  logic          condition_marker;
  logic          offset_done;
  logic [24:0]   offset_real;
  logic [24:0]   offset_imag;

  // detection
  detect_state_t detect_state;
  logic [7:0]    run_length;
  logic [11:0]   plateau_count;
  logic [3:0]    in_flight;
  logic          detecting;
  logic          falling;
  logic          abandoning;
  logic [15:0]   burst_number;

  // frequency offset
  logic          theta_valid;
  logic          cordic_done;
  logic [15:0]   theta;

  // framing
  logic          framing_active;
  logic [21:0]   position;
  logic [21:0]   window_start;
  logic [2:0]    window_kind;
  logic [15:0]   data_index;
  logic          windows_stopped;
  logic          window_open;
  logic          window_final;
  logic [12:0]   window_remaining;
  logic [2:0]    data_bin;
  logic [11:0]   data_bin_fill;
  logic          input_done;
  logic          entry_pending;
  logic          entry_hold;
  logic          ending;
  logic          end_at_once;
  logic          end_at_position;
  logic [21:0]   end_position;

  // burst results
  logic          lsig_seen;
  logic          lsig_ok;
  logic [11:0]   length;
  logic          decision_seen;
  logic          decision_taken;
  logic          deciding;
  logic [7:0]    decision_flags;
  logic          table_open_seen;
  logic          burst_late;
  logic          burst_accepted;
  logic          accept_now;
  logic          record_now;
  logic [15:0]   symbols;
  logic          symbols_known;
  logic [1:0]    walks_pending;

  // symbol count division
  divide_state_t divide_state;
  logic [12:0]   divide_work;
  logic [4:0]    divide_remainder;
  logic [3:0]    divide_step;
  logic [5:0]    divide_shifted;
  logic [4:0]    divisor;

  // fill
  logic          derotated_valid;
  logic          derotated_first;
  logic [31:0]   derotated_data;
  logic [15:0]   derotated_peak;
  logic [15:0]   running_peak;
  logic [15:0]   running_peak_next;
  logic [2:0]    gather_index;
  logic [2:0]    gather_slot;
  logic [223:0]  fill_gather;
  logic [4:0]    fill_credit;
  logic          fill_transfer;
  logic          beat_lost;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------
  // Two entries, so s_axis_tready comes straight from a flip-flop.
  assign head_valid  = entry_count != 2'd0;
  assign head_sample = head_valid && !entry_first[32];
  assign head_config = head_valid && entry_first[32];
  assign head_data   = entry_first[31:0];

  assign push = s_axis_tvalid && input_ready;
  assign pop  = config_take || admit;

  always_comb begin
    entry_count_next = entry_count;
    if (push && !pop) begin
      entry_count_next = entry_count + 2'd1;
    end
    if (pop && !push) begin
      entry_count_next = entry_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_count <= '0;
      input_ready <= 1'b0;
      input_open  <= 1'b0;
    end else begin
      entry_count <= entry_count_next;
      input_open  <= !clearing && grid_clear_done;
      input_ready <= !clearing && grid_clear_done && entry_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_first <= entry_count == 2'd2 ? entry_second : {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end else if (push && entry_count == 2'd0) begin
      entry_first <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
    // written whenever one entry is held, and used only if it stays
    if (push && entry_count == 2'd1) begin
      entry_second <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  assign s_axis_tready = input_ready;

  // ---------------------------------------------------------------------------
  // Configuration words
  // ---------------------------------------------------------------------------
  // In replay a configuration word waits until every accepted sample has
  // passed detection, so that register writes and table decisions fall
  // between the same samples as in the stream.
  assign config_valid = head_config && input_open && (copy_live || in_flight == 4'd0);
  assign config_data  = head_data;
  assign config_first = entry_first[33];
  assign config_last  = entry_first[34];
  assign config_take  = config_valid && config_ready;

  // ---------------------------------------------------------------------------
  // Acquisition copy of the registers
  // ---------------------------------------------------------------------------
  // The copy follows the written registers while the ingress searches, and is
  // frozen from detection until the ingress searches again.
  assign copy_follow = (detect_state == SEARCH && !detecting) || (detect_state == TRACK && !framing_active);

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_control     <= 8'h02;
      copy_threshold   <= 4'd5;
      copy_power_min   <= 24'd1024;
      copy_skip        <= '0;
      copy_bins        <= 3'd1;
      copy_bin_symbols <= 12'd1;
    end else if (copy_follow) begin
      copy_control     <= register_control[7:0];
      copy_threshold   <= register_detect[3:0];
      copy_power_min   <= register_detect[31:8];
      copy_skip        <= register_skip[15:0];
      copy_bins        <= register_bins[2:0];
      copy_bin_symbols <= register_bins[27:16];
    end
  end

  assign copy_live   = copy_control[0];
  assign copy_enable = copy_control[1];
  assign live_mode   = copy_live;
  assign format      = copy_control[3:2];
  assign primary     = copy_control[7:4];

  always_comb begin
    bin_count = copy_bins;
    if (copy_bins == 3'd0) begin
      bin_count = 3'd1;
    end
    if (copy_bins == 3'd7) begin
      bin_count = 3'd6;
    end
    bin_length = copy_bin_symbols == 12'd0 ? 12'd1 : copy_bin_symbols;
  end

  // ---------------------------------------------------------------------------
  // History clear after reset
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sample admission
  // ---------------------------------------------------------------------------
  assign at_window     = framing_active && !windows_stopped && !window_open && window_due;
  assign at_data_first = at_window && data_first_due;
  assign fill_idle     = fill_credit == 5'd0 && !fill_begin;

  // Data symbol 0 needs the decision and, for an accepted burst, an idle
  // output; in live operation a late decision rejects the burst and a busy
  // output drops it, the decision being checked first.
  always_comb begin
    window_late          = 1'b0;
    window_dropped_burst = 1'b0;
    window_framed        = 1'b0;
    if (at_data_first && !decision_taken) begin
      window_late = 1'b1;
    end else if (at_data_first && grid_busy) begin
      window_dropped_burst = 1'b1;
    end else if (at_window && fill_begin_ready && fill_idle) begin
      window_framed = 1'b1;
    end
  end

  // A window waits for a free buffer in both modes, and in replay data
  // symbol 0 also waits for the decision and the output.
  assign window_wait = at_window && !window_framed && !(copy_live && (window_late || window_dropped_burst));

  assign offset_sample = framing_active && position >= OFFSET_FIRST && position <= OFFSET_LAST;
  assign nco_restart   = framing_active && nco_due;
  assign fill_sample   = window_framed || window_open;

  // An offset sample leaves the next cycle free for its second product, the
  // NCO starts only with a known frequency offset, and a window sample needs
  // room in the fill words. A window starts only with no fill credit in use,
  // so its first sample never waits for room.
  assign structure_wait = offset_admitted || (nco_restart && !theta_valid) ||
                          (window_open && fill_credit >= FILL_CREDITS);

  assign admit = head_sample && input_open && !structure_wait && !window_wait;

  assign ending       = framing_active && (end_at_once || input_done || (end_at_position && position >= end_position));
  // After an invalid L-SIG the search resumes at R+4352 at the earliest
  assign entry_marker = (entry_pending || ending) && !((entry_pending ? entry_hold : !lsig_ok) && position < RLSIG_END);

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count    <= '0;
      offset_admitted <= 1'b0;
    end else begin
      offset_admitted <= admit && offset_sample;
      if (admit) begin
        sample_count <= sample_count + 22'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History: one write and three reads per word of four samples
  // ---------------------------------------------------------------------------
  // The admission of sample 4w+j schedules one access in the next cycle:
  // j = 0, 1, 2 read the words of word w+1 at lags 256, 512 and 1024 (the
  // last is the word that w+1 overwrites), j = 3 writes word w.
  always_ff @(posedge clk) begin
    logic [7:0] word;
    word = sample_count[9:2];
    if (reset) begin
      history_enable  <= 1'b0;
      history_write   <= 1'b0;
      history_address <= '0;
      operation_kind  <= '0;
    end else if (clearing) begin
      history_enable  <= 1'b1;
      history_write   <= 1'b1;
      history_address <= clear_address;
    end else begin
      history_enable <= admit;
      history_write  <= sample_count[1:0] == 2'd3;
      operation_kind <= sample_count[1:0];
      case (sample_count[1:0])
        2'd0:    history_address <= word - 8'd63;
        2'd1:    history_address <= word + 8'd129;
        2'd2:    history_address <= word + 8'd1;
        default: history_address <= word;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_gather <= '0;
    end else if (admit) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (sample_count[1:0] == 2'(slot)) begin
          history_gather[32*slot +: 32] <= head_data;
        end
      end
    end
  end

  rupa_sram_256x128 u_history (
    .clk        (clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_gather),
    .read_data  (history_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_kind    <= '0;
    end else begin
      read_pending <= history_enable && !history_write;
      read_kind    <= operation_kind;
    end
  end

  // Only the reduced samples (the high byte of I and Q) are kept
  always_ff @(posedge clk) begin
    logic [63:0] reduced;
    for (int k = 0; k < 4; k++) begin
      reduced[16*k +: 8]   = history_read_data[32*k+8 +: 8];
      reduced[16*k+8 +: 8] = history_read_data[32*k+24 +: 8];
    end
    if (reset) begin
      capture_256  <= '0;
      capture_512  <= '0;
      capture_1024 <= '0;
    end else if (read_pending) begin
      case (read_kind)
        2'd0:    capture_256 <= reduced;
        2'd1:    capture_512 <= reduced;
        default: capture_1024 <= reduced;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Correlator load stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    load_slot         <= sample_count[1:0];
    load_sample       <= {head_data[31:24], head_data[15:8]};
    load_offset       <= offset_sample;
    load_offset_first <= position == OFFSET_FIRST;
    load_offset_last  <= position == OFFSET_LAST;
    load_marker       <= entry_marker;
  end

  // The first sample of a word takes its lag words from the capture
  // registers and moves them to the active registers for the other three.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_256  <= '0;
      active_512  <= '0;
      active_1024 <= '0;
    end else if (load_valid && load_slot == 2'd0) begin
      active_256  <= capture_256[63:16];
      active_512  <= capture_512[63:16];
      active_1024 <= capture_1024[63:16];
    end
  end

  assign active_slot = load_slot - 2'd1;
  assign lag_256  = load_slot == 2'd0 ? capture_256[15:0] : active_256[16*active_slot +: 16];
  assign lag_512  = load_slot == 2'd0 ? capture_512[15:0] : active_512[16*active_slot +: 16];
  assign lag_1024 = load_slot == 2'd0 ? capture_1024[15:0] : active_1024[16*active_slot +: 16];

  rupa_ingress_correlator u_correlator (
    .clk              (clk),
    .reset            (reset),
    .sample_valid     (load_valid),
    .sample           (load_sample),
    .lag_256          (lag_256),
    .lag_512          (lag_512),
    .lag_1024         (lag_1024),
    .offset_window    (load_offset),
    .offset_first     (load_offset_first),
    .offset_last      (load_offset_last),
    .marker           (load_marker),
    .threshold        (copy_threshold),
    .power_min        (copy_power_min),
    .condition_valid  (condition_valid),
    .condition        (condition),
    .condition_marker (condition_marker),
    .offset_done      (offset_done),
    .offset_real      (offset_real),
    .offset_imag      (offset_imag)
  );

  // ---------------------------------------------------------------------------
  // Detection, on the condition of every sample in order
  // ---------------------------------------------------------------------------
  always_comb begin
    detecting  = 1'b0;
    falling    = 1'b0;
    abandoning = 1'b0;
    if (condition_valid && !condition_marker) begin
      case (detect_state)
        SEARCH:  detecting  = copy_enable && condition && run_length == DETECT_RUN - 8'd1;
        PLATEAU: begin
          falling    = !condition;
          abandoning = condition && plateau_count == PLATEAU_LIMIT - 12'd1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      detect_state  <= SEARCH;
      run_length    <= '0;
      plateau_count <= '0;
      burst_number  <= '0;
    end else if (condition_valid) begin
      if (condition_marker) begin
        detect_state <= SEARCH;
        run_length   <= copy_enable && condition ? 8'd1 : 8'd0;
      end else begin
        case (detect_state)
          SEARCH: begin
            run_length <= copy_enable && condition ? run_length + 8'd1 : 8'd0;
            if (detecting) begin
              detect_state  <= PLATEAU;
              plateau_count <= '0;
              burst_number  <= burst_number + 16'd1;
            end
          end
          PLATEAU: begin
            plateau_count <= plateau_count + 12'd1;
            if (falling) begin
              detect_state <= TRACK;
            end else if (abandoning) begin
              detect_state <= SEARCH;
              run_length   <= '0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Samples between admission and their detection step
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(admit) - 4'(condition_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency offset angle
  // ---------------------------------------------------------------------------
  rupa_ingress_cordic u_cordic (
    .clk         (clk),
    .reset       (reset),
    .start       (offset_done),
    .vector_real (offset_real),
    .vector_imag (offset_imag),
    .done        (cordic_done),
    .angle       (theta)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      theta_valid <= 1'b0;
    end else if (falling) begin
      theta_valid <= 1'b0;
    end else if (cordic_done) begin
      theta_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_active  <= 1'b0;
      window_due      <= 1'b0;
      nco_due         <= 1'b0;
      data_first_due  <= 1'b0;
      position        <= '0;
      window_start    <= '0;
      window_kind     <= '0;
      data_index      <= '0;
      windows_stopped <= 1'b0;
      window_open     <= 1'b0;
      window_final    <= 1'b0;
      window_remaining <= '0;
      data_bin        <= '0;
      data_bin_fill   <= '0;
      input_done      <= 1'b0;
      entry_pending   <= 1'b0;
      entry_hold      <= 1'b0;
    end else begin

      // open a burst at the fall, R = n_fall - 97
      if (falling) begin
        framing_active  <= 1'b1;
        window_due      <= 1'b0;
        nco_due         <= 1'b0;
        data_first_due  <= 1'b0;
        position        <= FALL_OFFSET + 22'(in_flight) + 22'(admit);
        window_start    <= FIRST_WINDOW;
        window_kind     <= '0;
        data_index      <= '0;
        windows_stopped <= 1'b0;
        data_bin        <= '0;
        data_bin_fill   <= '0;
        input_done      <= 1'b0;
      end else if (admit) begin
        position   <= position + 22'd1;
        window_due <= !window_framed && position + 22'd1 == window_start;
        nco_due    <= position + 22'd1 == NCO_START;
      end

      if (ending) begin
        framing_active <= 1'b0;
        input_done     <= 1'b0;
      end
      if (admit && entry_marker) begin
        entry_pending <= 1'b0;
        entry_hold    <= 1'b0;
      end else if (ending) begin
        entry_pending <= 1'b1;
        entry_hold    <= !lsig_ok;
      end

      // windows
      if (admit && window_framed) begin
        window_open      <= 1'b1;
        window_final     <= window_kind == KIND_DATA && data_index == symbols - 16'd1;
        window_remaining <= window_kind == KIND_DATA ? 13'd4095 : 13'd1023;
        if (window_kind == KIND_DATA) begin
          window_start <= window_start + DATA_SPACING;
          data_index   <= data_index + 16'd1;
          if (data_bin_fill == bin_length - 12'd1) begin
            data_bin_fill <= '0;
            if (data_bin != bin_count - 3'd1) begin
              data_bin <= data_bin + 3'd1;
            end
          end else begin
            data_bin_fill <= data_bin_fill + 12'd1;
          end
          if (data_index == symbols - 16'd1) begin
            windows_stopped <= 1'b1;
          end
          data_first_due <= 1'b0;
        end else if (window_kind == KIND_SIG2) begin
          window_start   <= window_start + LEGACY_SPACING + 22'(copy_skip);
          window_kind    <= KIND_DATA;
          data_first_due <= 1'b1;
        end else begin
          window_start <= window_start + LEGACY_SPACING;
          window_kind  <= window_kind + 3'd1;
        end
      end else if (admit && window_open) begin
        window_remaining <= window_remaining - 13'd1;
        if (window_remaining == 13'd1) begin
          window_open <= 1'b0;
          if (window_final) begin
            input_done <= 1'b1;
          end
        end
      end

      // no further windows after a late or dropped data symbol 0 or a rejection
      if (admit && (window_late || window_dropped_burst)) begin
        windows_stopped <= 1'b1;
      end
      if (deciding && (!accept_now || symbols == 16'd0)) begin
        windows_stopped <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // L-SIG length, burst end and number of data symbols
  // ---------------------------------------------------------------------------
  // blocks = ceil((LENGTH + 3) / 3), E_end = R + 3840 + 1280 * blocks and
  // N = floor((1280 * blocks - 3840 - SKIP) / 4352), found as
  // floor((5 * blocks - 15 - ceil(SKIP / 256)) / 17), 0 if negative.
  assign divide_shifted = {divide_remainder[4:0], divide_work[12]};

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_state  <= DIVIDE_IDLE;
      symbols_known <= 1'b0;
    end else if (falling) begin
      divide_state  <= DIVIDE_IDLE;
      symbols_known <= 1'b0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (framing_active && lsig_done && !lsig_seen && lsig_valid) begin
            divide_state <= DIVIDE_LENGTH;
          end
        end
        DIVIDE_LENGTH: begin
          if (divide_step == 4'd12) begin
            divide_state <= DIVIDE_PREPARE;
          end
        end
        DIVIDE_PREPARE: begin
          divide_state <= DIVIDE_SYMBOLS;
        end
        DIVIDE_SYMBOLS: begin
          if (divide_step == 4'd12) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        default: begin
          symbols_known <= 1'b1;
        end
      endcase
    end
  end

  // Restoring division, one quotient bit per cycle
  always_ff @(posedge clk) begin
    logic [8:0]  skip_blocks;
    logic [13:0] base;
    skip_blocks = 9'(copy_skip[15:8]) + 9'(copy_skip[7:0] != 8'd0);
    base        = 14'({divide_work[11:0], 2'b00}) + 14'(divide_work[11:0]) - 14'd15 - 14'(skip_blocks);
    case (divide_state)
      DIVIDE_IDLE: begin
        divide_work      <= 13'(lsig_length) + 13'd5;
        divide_remainder <= '0;
        divide_step      <= '0;
        divisor          <= 5'd3;
      end
      DIVIDE_LENGTH, DIVIDE_SYMBOLS: begin
        divide_step <= divide_step + 4'd1;
        if (divide_shifted >= 6'(divisor)) begin
          divide_remainder <= 5'(divide_shifted - 6'(divisor));
          divide_work      <= {divide_work[11:0], 1'b1};
        end else begin
          divide_remainder <= divide_shifted[4:0];
          divide_work      <= {divide_work[11:0], 1'b0};
        end
      end
      DIVIDE_PREPARE: begin
        end_position     <= LSIG_END + 22'({divide_work[11:0], 10'd0}) + 22'({divide_work[11:0], 8'd0});
        divide_work      <= base[13] ? 13'd0 : base[12:0];
        divide_remainder <= '0;
        divide_step      <= '0;
        divisor          <= 5'd17;
      end
      default: begin
        symbols <= 16'(divide_work);
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // SIG decision
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      lsig_seen       <= 1'b0;
      lsig_ok         <= 1'b0;
      decision_seen   <= 1'b0;
      decision_taken  <= 1'b0;
      table_open_seen <= 1'b0;
      burst_late      <= 1'b0;
      burst_accepted  <= 1'b0;
      end_at_once     <= 1'b0;
      end_at_position <= 1'b0;
    end else if (falling) begin
      lsig_seen       <= 1'b0;
      lsig_ok         <= 1'b0;
      decision_seen   <= 1'b0;
      decision_taken  <= 1'b0;
      table_open_seen <= 1'b0;
      burst_late      <= 1'b0;
      burst_accepted  <= 1'b0;
      end_at_once     <= 1'b0;
      end_at_position <= 1'b0;
    end else begin
      if (framing_active && lsig_done && !lsig_seen) begin
        lsig_seen <= 1'b1;
        lsig_ok   <= lsig_valid;
        length    <= lsig_length;
      end
      if (framing_active && decision_done && !decision_seen) begin
        decision_seen   <= 1'b1;
        decision_flags  <= sig_flags;
        table_open_seen <= table_open;
      end
      if (admit && window_late) begin
        burst_late <= 1'b1;
      end
      if (deciding) begin
        decision_taken <= 1'b1;
        burst_accepted <= accept_now;
        if (!lsig_ok || (accept_now && symbols == 16'd0)) begin
          end_at_once <= 1'b1;
        end else if (!accept_now) begin
          end_at_position <= 1'b1;
        end
      end
      if (admit && window_dropped_burst) begin
        end_at_position <= 1'b1;
      end
      if (ending) begin
        end_at_once     <= 1'b0;
        end_at_position <= 1'b0;
      end
    end
  end

  // The decision is taken once the number of data symbols is known
  assign deciding   = framing_active && decision_seen && !decision_taken && (!lsig_ok || symbols_known);
  assign accept_now = lsig_ok && decision_flags[5] && !table_open_seen && !burst_late;

  // A rejected burst or one without data symbols is recorded at the
  // decision, an accepted one at the start of data symbol 0.
  assign record_now = (deciding && (!accept_now || symbols == 16'd0)) ||
                      (admit && at_data_first && window_framed);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid        <= 1'b0;
      event_dropped_burst <= 1'b0;
    end else begin
      record_valid        <= record_now;
      event_dropped_burst <= admit && window_dropped_burst;
    end
  end

  always_ff @(posedge clk) begin
    logic accepted;
    accepted = deciding ? accept_now : burst_accepted;
    if (record_now) begin
      record_burst   <= burst_number;
      record_flags   <= {3'b000, copy_control[3:2], lsig_ok ? decision_flags[7:6] : 2'b00,
                         lsig_ok && burst_late, 1'b0, lsig_ok && table_open_seen, accepted,
                         lsig_ok ? decision_flags[4:0] : {3'b000, decision_flags[1:0]}};
      record_symbols <= lsig_ok ? symbols : 16'd0;
      record_length  <= lsig_ok ? 16'(length) : 16'd0;
      record_bins    <= bin_count;
    end
    // An invalid L-SIG comes with its decision, and the later fields read 0
    if (framing_active && decision_done && !decision_seen) begin
      record_lsig  <= lsig_bits;
      record_rlsig <= lsig_done && !lsig_valid ? 24'd0 : rlsig_bits;
      record_siga  <= lsig_done && !lsig_valid ? 52'd0 : siga_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Table lock
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      walks_pending <= '0;
    end else begin
      walks_pending <= walks_pending + 2'(admit && window_framed && window_kind == KIND_DATA &&
                                          data_index == symbols - 16'd1) - 2'(burst_done);
    end
  end

  assign table_lock           = detect_state == PLATEAU || framing_active || walks_pending != 2'd0;
  assign burst_input_complete = walks_pending != 2'd0 && detect_state != PLATEAU && !framing_active;

  // ---------------------------------------------------------------------------
  // Window start and lost beats
  // ---------------------------------------------------------------------------
  // A live beat offered while tready is low is lost and counted
  assign beat_lost = s_axis_tvalid && !input_ready && input_open && copy_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_begin            <= 1'b0;
      event_dropped_samples <= 1'b0;
    end else begin
      fill_begin            <= admit && window_framed;
      event_dropped_samples <= beat_lost;
    end
  end

  assign event_dropped_count = 13'd1;

  always_ff @(posedge clk) begin
    if (admit && window_framed) begin
      fill_size <= window_kind == KIND_DATA;
      fill_tag  <= {window_kind == KIND_DATA, window_kind == KIND_DATA ? data_bin : 3'd0,
                    window_kind == KIND_DATA ? data_index : 16'd0,
                    window_kind == KIND_DATA && data_index == symbols - 16'd1, window_kind};
    end
  end

  // ---------------------------------------------------------------------------
  // Derotation
  // ---------------------------------------------------------------------------
  rupa_ingress_nco u_nco (
    .clk             (clk),
    .reset           (reset),
    .advance         (admit),
    .restart         (nco_restart),
    .frequency       (theta),
    .sample_valid    (fill_sample),
    .sample_first    (window_framed),
    .sample_data     (head_data),
    .derotated_valid (derotated_valid),
    .derotated_first (derotated_first),
    .derotated_data  (derotated_data),
    .derotated_peak  (derotated_peak)
  );

  // ---------------------------------------------------------------------------
  // Window peak and fill words
  // ---------------------------------------------------------------------------
  // The next window begins only after the last word of this one has gone,
  // so the running peak holds with the last word.
  assign running_peak_next = derotated_first || derotated_peak > running_peak ? derotated_peak : running_peak;
  assign gather_slot       = derotated_first ? 3'd0 : gather_index;
  assign fill_transfer     = fill_valid && fill_ready;
  assign fill_peak         = running_peak;

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_index <= '0;
      fill_valid   <= 1'b0;
    end else begin
      if (fill_transfer) begin
        fill_valid <= 1'b0;
      end
      if (derotated_valid) begin
        gather_index <= gather_slot + 3'd1;
        if (gather_slot == 3'd7) begin
          fill_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (derotated_valid) begin
      running_peak <= running_peak_next;
      if (gather_slot == 3'd7) begin
        fill_word <= {derotated_data, fill_gather};
      end else begin
        for (int slot = 0; slot < 7; slot++) begin
          if (gather_slot == 3'(slot)) begin
            fill_gather[32*slot +: 32] <= derotated_data;
          end
        end
      end
    end
  end

  // Samples admitted to a window and not yet sent in a fill word
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_credit <= '0;
    end else begin
      fill_credit <= fill_credit + 5'(admit && fill_sample) - (fill_transfer ? 5'd8 : 5'd0);
    end
  end

endmodule
