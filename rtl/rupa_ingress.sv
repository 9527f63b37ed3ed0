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

  // header kind of a table packet
  localparam logic [3:0]  PACKET_TABLE   = 4'd2;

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
  logic          port_valid;
  logic [34:0]   port_entry;
  logic [34:0]   entry_first;
  logic [34:0]   entry_second;
  logic [34:0]   entry_third;
  logic [34:0]   entry_first_next;
  logic [1:0]    entry_count;
  logic [1:0]    entry_count_next;
  logic          input_ready;
  logic          input_open;
  logic          input_open_next;
  logic          ready_after_beat;
  logic          ready_without_beat;
  logic          head_valid;
  logic          head_sample;
  logic          head_config;
  logic [31:0]   head_data;
  logic          pop;
  logic          config_offer;
  logic          config_offer_next;
  logic          config_take;

  // history clear
  logic          clearing;
  logic          grid_clear_seen;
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
  logic          admit_input;
  logic          admit_history;
  logic          admit_framing;
  logic          admit_derotate;
  logic          admit_pass_input;
  logic          admit_pass_history;
  logic          admit_pass_framing;
  logic          admit_pass_derotate;
  logic          admit_frame_input;
  logic          admit_frame_history;
  logic          admit_frame_framing;
  logic          admit_frame_derotate;
  logic          admit_pass_next;
  logic          admit_frame_next;
  logic          window_due;
  logic          window_due_next;
  logic          nco_due;
  logic          nco_due_next;
  logic          data_first_due;
  logic          data_first_due_next;
  logic          at_data_first;
  logic          at_data_first_next;
  logic          window_framed;
  logic          window_framed_derotate;
  logic          window_late;
  logic          window_late_next;
  logic          window_dropped_burst;
  logic          window_dropped_next;
  logic          fill_sample;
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
  logic          detect_valid;
  logic          detect_condition;
  logic          detect_marker;
  logic          offset_done;
  logic [24:0]   offset_real;
  logic [24:0]   offset_imag;

  // detection
  detect_state_t detect_state;
  detect_state_t detect_state_next;
  logic [7:0]    run_length;
  logic [11:0]   plateau_count;
  logic [3:0]    in_flight;
  logic [3:0]    in_flight_next;
  logic          detecting;
  logic          falling;
  logic          abandoning;
  logic [15:0]   burst_number;

  // frequency offset
  logic          theta_valid;
  logic          theta_valid_next;
  logic          cordic_done;
  logic [15:0]   theta;

  // framing
  logic          framing_active;
  logic          framing_next;
  logic [21:0]   position;
  logic [21:0]   before_window;
  logic [2:0]    window_kind;
  logic [15:0]   data_index;
  logic          windows_stopped;
  logic          windows_stopped_next;
  logic          window_open;
  logic          window_open_next;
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
  logic          decision_taken_next;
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
  logic [1:0]    walks_pending_next;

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
  logic [4:0]    fill_credit_next;
  logic          fill_begin_next;
  logic          fill_transfer;
  logic          beat_lost;

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------
  // The port register takes every offered beat while s_axis_tready is high,
  // and three entries behind it let the ready come from a flip-flop at one
  // beat per cycle. The next ready leaves room for the beat offered now.
  assign head_valid  = entry_count != 2'd0;
  assign head_sample = head_valid && !entry_first[32];
  assign head_config = head_valid && entry_first[32];
  assign head_data   = entry_first[31:0];

  assign pop              = config_take || admit_input;
  assign entry_count_next = entry_count + 2'(port_valid) - 2'(pop);
  assign input_open_next  = !clearing && grid_clear_seen;

  // The grid lies across the block, so its clear-done level is registered here
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_clear_seen <= 1'b0;
    end else begin
      grid_clear_seen <= grid_clear_done;
    end
  end

  // The beat offered now only selects between two prepared answers, so the
  // port's valid reaches the ready register through one multiplexer.
  assign ready_after_beat   = input_open_next && entry_count_next <= 2'd1;
  assign ready_without_beat = input_open_next && entry_count_next != 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid  <= 1'b0;
      entry_count <= '0;
      input_ready <= 1'b0;
      input_open  <= 1'b0;
    end else begin
      port_valid  <= s_axis_tvalid && input_ready;
      entry_count <= entry_count_next;
      input_open  <= input_open_next;
      input_ready <= s_axis_tvalid && input_ready ? ready_after_beat : ready_without_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (input_ready) begin
      port_entry <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // The port beat joins behind the entries that stay
  always_comb begin
    if (pop) begin
      entry_first_next = entry_count >= 2'd2 ? entry_second : port_entry;
    end else begin
      entry_first_next = entry_count >= 2'd1 ? entry_first : port_entry;
    end
  end

  always_ff @(posedge clk) begin
    entry_first <= entry_first_next;
    if (pop) begin
      entry_second <= entry_count == 2'd3 ? entry_third : port_entry;
      entry_third  <= port_entry;
    end else begin
      if (entry_count <= 2'd1) begin
        entry_second <= port_entry;
      end
      if (entry_count <= 2'd2) begin
        entry_third <= port_entry;
      end
    end
  end

  assign s_axis_tready = input_ready;

  // ---------------------------------------------------------------------------
  // Configuration words
  // ---------------------------------------------------------------------------
  // In replay a configuration word waits until every accepted sample has
  // passed detection, so that register writes and table decisions fall
  // between the same samples as in the stream. A table header that must
  // wait for the last walk of a replay burst is held here, by the same rule
  // as in the configuration unit, so every word offered is taken. The offer
  // is decided a cycle ahead from the next state, so the buffer pops on a
  // flip-flop and the configuration unit's inputs start at flip-flops.
  always_comb begin
    logic live_next;
    logic lock_next;
    logic complete_next;
    logic header_wait;
    live_next     = copy_follow ? register_control[0] : copy_live;
    lock_next     = detect_state_next == PLATEAU || framing_next || walks_pending_next != 2'd0;
    complete_next = walks_pending_next != 2'd0 && detect_state_next != PLATEAU && !framing_next;
    header_wait   = entry_first_next[33] && entry_first_next[31:28] == PACKET_TABLE &&
                    lock_next && complete_next && !live_next;
    config_offer_next = entry_count_next != 2'd0 && entry_first_next[32] && input_open_next &&
                        (live_next || in_flight_next == 4'd0) && !header_wait;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_offer <= 1'b0;
    end else begin
      config_offer <= config_offer_next;
    end
  end

  assign config_valid = config_offer;
  assign config_data  = head_data;
  assign config_first = entry_first[33];
  assign config_last  = entry_first[34];
  assign config_take  = config_offer;

  assert property (@(posedge clk) disable iff (reset) !config_valid || config_ready);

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
  // An offset sample leaves the next cycle free for its second product, the
  // NCO starts only with a known frequency offset, and a window sample needs
  // room in the fill words. A window starts only with a free buffer and no
  // fill credit in use, so its first sample never waits for room. In replay
  // data symbol 0 also waits for the decision and an idle output, and in
  // live operation a late decision rejects the burst and a busy output drops
  // it, the decision being checked first.
  //
  // The admission fans out to several hundred flip-flops, so it is decided a
  // cycle ahead from the next state and registered. grid_busy and the
  // buffer's ready are therefore seen a cycle late. A free buffer stays free
  // until the ingress claims it, so a window that starts on the ready of the
  // cycle before still finds its buffer.
  always_comb begin
    logic head_next;
    logic blocked_next;
    logic window_next;
    head_next           = entry_count_next != 2'd0 && !entry_first_next[32] && input_open_next;
    blocked_next        = (admit_framing && offset_sample) ||
                          (framing_next && nco_due_next && !theta_valid_next) ||
                          (window_open_next && fill_credit_next >= FILL_CREDITS);
    window_next         = framing_next && !windows_stopped_next && !window_open_next && window_due_next;
    at_data_first_next  = window_next && data_first_due_next;
    window_late_next    = at_data_first_next && !decision_taken_next;
    window_dropped_next = at_data_first_next && decision_taken_next && grid_busy;
    admit_pass_next     = head_next && !blocked_next &&
                          (!window_next || (copy_live && (window_late_next || window_dropped_next)));
    admit_frame_next    = head_next && !blocked_next && window_next && !window_late_next && !window_dropped_next &&
                          fill_credit_next == 5'd0 && !fill_begin_next && fill_begin_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_data_first        <= 1'b0;
      window_late          <= 1'b0;
      window_dropped_burst <= 1'b0;
    end else begin
      at_data_first        <= at_data_first_next;
      window_late          <= window_late_next;
      window_dropped_burst <= window_dropped_next;
    end
  end

  // One copy for each group of loads. The copies are identical, so each is
  // kept, or synthesis would merge them back into one.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      admit_pass_input  <= 1'b0;
      admit_frame_input <= 1'b0;
    end else begin
      admit_pass_input  <= admit_pass_next;
      admit_frame_input <= admit_frame_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      admit_pass_history  <= 1'b0;
      admit_frame_history <= 1'b0;
    end else begin
      admit_pass_history  <= admit_pass_next;
      admit_frame_history <= admit_frame_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      admit_pass_framing  <= 1'b0;
      admit_frame_framing <= 1'b0;
    end else begin
      admit_pass_framing  <= admit_pass_next;
      admit_frame_framing <= admit_frame_next;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      admit_pass_derotate  <= 1'b0;
      admit_frame_derotate <= 1'b0;
    end else begin
      admit_pass_derotate  <= admit_pass_next;
      admit_frame_derotate <= admit_frame_next;
    end
  end

  assign window_framed          = admit_frame_framing;
  assign window_framed_derotate = admit_frame_derotate;
  assign admit_input            = admit_pass_input || admit_frame_input;
  assign admit_history          = admit_pass_history || admit_frame_history;
  assign admit_framing          = admit_pass_framing || admit_frame_framing;
  assign admit_derotate         = admit_pass_derotate || admit_frame_derotate;

  assign offset_sample = framing_active && position >= OFFSET_FIRST && position <= OFFSET_LAST;
  assign nco_restart   = framing_active && nco_due;
  assign fill_sample   = window_framed_derotate || window_open;

  assign ending       = framing_active && (end_at_once || input_done || (end_at_position && position >= end_position));
  // After an invalid L-SIG the search resumes at R+4352 at the earliest
  assign entry_marker = (entry_pending || ending) && !((entry_pending ? entry_hold : !lsig_ok) && position < RLSIG_END);

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_count    <= '0;
      offset_admitted <= 1'b0;
    end else begin
      offset_admitted <= admit_framing && offset_sample;
      if (admit_history) begin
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
      history_enable <= admit_history;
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
    end else if (admit_history) begin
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
      load_valid <= admit_history;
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
  // Sample 0 is the first of a word, so they need no reset.
  always_ff @(posedge clk) begin
    if (load_valid && load_slot == 2'd0) begin
      active_256  <= capture_256[63:16];
      active_512  <= capture_512[63:16];
      active_1024 <= capture_1024[63:16];
    end
  end

  // Each lag has its own one-hot copy of the slot, so that no select fans out
  // to all three lags ahead of the correlator's adders
  logic [3:0] lag_pick [3];

  (* keep *) always_ff @(posedge clk) begin
    for (int lag = 0; lag < 3; lag++) begin
      lag_pick[lag] <= 4'b0001 << sample_count[1:0];
    end
  end

  assign lag_256  = ({16{lag_pick[0][0]}} & capture_256[15:0])
                  | ({16{lag_pick[0][1]}} & active_256[15:0])
                  | ({16{lag_pick[0][2]}} & active_256[31:16])
                  | ({16{lag_pick[0][3]}} & active_256[47:32]);
  assign lag_512  = ({16{lag_pick[1][0]}} & capture_512[15:0])
                  | ({16{lag_pick[1][1]}} & active_512[15:0])
                  | ({16{lag_pick[1][2]}} & active_512[31:16])
                  | ({16{lag_pick[1][3]}} & active_512[47:32]);
  assign lag_1024 = ({16{lag_pick[2][0]}} & capture_1024[15:0])
                  | ({16{lag_pick[2][1]}} & active_1024[15:0])
                  | ({16{lag_pick[2][2]}} & active_1024[31:16])
                  | ({16{lag_pick[2][3]}} & active_1024[47:32]);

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
  // The correlator lies away from the detection control, so its result is
  // registered again on arrival. in_flight counts this stage too.
  always_ff @(posedge clk) begin
    if (reset) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= condition_valid;
    end
  end

  always_ff @(posedge clk) begin
    detect_condition <= condition;
    detect_marker    <= condition_marker;
  end

  always_comb begin
    detecting  = 1'b0;
    falling    = 1'b0;
    abandoning = 1'b0;
    if (detect_valid && !detect_marker) begin
      case (detect_state)
        SEARCH:  detecting  = copy_enable && detect_condition && run_length == DETECT_RUN - 8'd1;
        PLATEAU: begin
          falling    = !detect_condition;
          abandoning = detect_condition && plateau_count == PLATEAU_LIMIT - 12'd1;
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    detect_state_next = detect_state;
    if (detect_valid && detect_marker) begin
      detect_state_next = SEARCH;
    end else if (detecting) begin
      detect_state_next = PLATEAU;
    end else if (falling) begin
      detect_state_next = TRACK;
    end else if (abandoning) begin
      detect_state_next = SEARCH;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      detect_state  <= SEARCH;
      run_length    <= '0;
      plateau_count <= '0;
      burst_number  <= '0;
    end else begin
      detect_state <= detect_state_next;
      if (detect_valid) begin
        if (detect_marker) begin
          run_length <= copy_enable && detect_condition ? 8'd1 : 8'd0;
        end else begin
          case (detect_state)
            SEARCH: begin
              run_length <= copy_enable && detect_condition ? run_length + 8'd1 : 8'd0;
              if (detecting) begin
                plateau_count <= '0;
                burst_number  <= burst_number + 16'd1;
              end
            end
            PLATEAU: begin
              plateau_count <= plateau_count + 12'd1;
              if (!falling && abandoning) begin
                run_length <= '0;
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Samples between admission and their detection step
  assign in_flight_next = in_flight + 4'(admit_history) - 4'(detect_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight_next;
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

  assign theta_valid_next = !falling && (theta_valid || cordic_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= theta_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  // The registers that the admission reads have their next state here
  always_comb begin
    framing_next         = framing_active;
    window_due_next      = window_due;
    nco_due_next         = nco_due;
    data_first_due_next  = data_first_due;
    windows_stopped_next = windows_stopped;
    window_open_next     = window_open;

    // open a burst at the fall, R = n_fall - 97
    if (falling) begin
      framing_next         = 1'b1;
      window_due_next      = 1'b0;
      nco_due_next         = 1'b0;
      data_first_due_next  = 1'b0;
      windows_stopped_next = 1'b0;
    end else if (admit_framing) begin
      window_due_next = !window_framed && position == before_window;
      nco_due_next    = position == NCO_START - 22'd1;
    end
    if (ending) begin
      framing_next = 1'b0;
    end

    // windows
    if (admit_framing && window_framed) begin
      window_open_next = 1'b1;
      if (window_kind == KIND_DATA) begin
        if (data_index == symbols - 16'd1) begin
          windows_stopped_next = 1'b1;
        end
        data_first_due_next = 1'b0;
      end else if (window_kind == KIND_SIG2) begin
        data_first_due_next = 1'b1;
      end
    end else if (admit_framing && window_open && window_remaining == 13'd1) begin
      window_open_next = 1'b0;
    end

    // no further windows after a late or dropped data symbol 0 or a rejection
    if (admit_framing && (window_late || window_dropped_burst)) begin
      windows_stopped_next = 1'b1;
    end
    if (deciding && (!accept_now || symbols == 16'd0)) begin
      windows_stopped_next = 1'b1;
    end

    // In live operation a burst without data symbols frames no data window,
    // so a late decision cannot reject it. Replay still waits at the place of
    // data symbol 0, which fixes the sample where the search restarts.
    if (!falling && copy_live && window_kind == KIND_DATA && symbols_known && symbols == 16'd0) begin
      windows_stopped_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_active   <= 1'b0;
      window_due       <= 1'b0;
      nco_due          <= 1'b0;
      data_first_due   <= 1'b0;
      windows_stopped  <= 1'b0;
      window_open      <= 1'b0;
      position         <= '0;
      before_window    <= '0;
      window_kind      <= '0;
      data_index       <= '0;
      window_final     <= 1'b0;
      window_remaining <= '0;
      data_bin         <= '0;
      data_bin_fill    <= '0;
      input_done       <= 1'b0;
      entry_pending    <= 1'b0;
      entry_hold       <= 1'b0;
    end else begin
      framing_active  <= framing_next;
      window_due      <= window_due_next;
      nco_due         <= nco_due_next;
      data_first_due  <= data_first_due_next;
      windows_stopped <= windows_stopped_next;
      window_open     <= window_open_next;

      if (falling) begin
        position      <= FALL_OFFSET + 22'(in_flight) + 22'(admit_framing);
        before_window <= FIRST_WINDOW - 22'd1;
        window_kind   <= '0;
        data_index    <= '0;
        data_bin      <= '0;
        data_bin_fill <= '0;
        input_done    <= 1'b0;
      end else if (admit_framing) begin
        position <= position + 22'd1;
      end

      if (ending) begin
        input_done <= 1'b0;
      end
      if (admit_framing && entry_marker) begin
        entry_pending <= 1'b0;
        entry_hold    <= 1'b0;
      end else if (ending) begin
        entry_pending <= 1'b1;
        entry_hold    <= !lsig_ok;
      end

      if (admit_framing && window_framed) begin
        window_final     <= window_kind == KIND_DATA && data_index == symbols - 16'd1;
        window_remaining <= window_kind == KIND_DATA ? 13'd4095 : 13'd1023;
        if (window_kind == KIND_DATA) begin
          before_window <= before_window + DATA_SPACING;
          data_index    <= data_index + 16'd1;
          if (data_bin_fill == bin_length - 12'd1) begin
            data_bin_fill <= '0;
            if (data_bin != bin_count - 3'd1) begin
              data_bin <= data_bin + 3'd1;
            end
          end else begin
            data_bin_fill <= data_bin_fill + 12'd1;
          end
        end else if (window_kind == KIND_SIG2) begin
          before_window <= before_window + LEGACY_SPACING + 22'(copy_skip);
          window_kind   <= KIND_DATA;
        end else begin
          before_window <= before_window + LEGACY_SPACING;
          window_kind   <= window_kind + 3'd1;
        end
      end else if (admit_framing && window_open) begin
        window_remaining <= window_remaining - 13'd1;
        if (window_remaining == 13'd1 && window_final) begin
          input_done <= 1'b1;
        end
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
  assign decision_taken_next = !falling && (decision_taken || deciding);

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_taken <= 1'b0;
    end else begin
      decision_taken <= decision_taken_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lsig_seen       <= 1'b0;
      lsig_ok         <= 1'b0;
      decision_seen   <= 1'b0;
      table_open_seen <= 1'b0;
      burst_late      <= 1'b0;
      burst_accepted  <= 1'b0;
      end_at_once     <= 1'b0;
      end_at_position <= 1'b0;
    end else if (falling) begin
      lsig_seen       <= 1'b0;
      lsig_ok         <= 1'b0;
      decision_seen   <= 1'b0;
      table_open_seen <= 1'b0;
      burst_late      <= 1'b0;
      burst_accepted  <= 1'b0;
      end_at_once     <= 1'b0;
      end_at_position <= 1'b0;
    end else begin
      if (framing_active && lsig_done && !lsig_seen) begin
        lsig_seen <= 1'b1;
        lsig_ok   <= lsig_valid;
      end
      if (framing_active && decision_done && !decision_seen) begin
        decision_seen   <= 1'b1;
        table_open_seen <= table_open;
      end
      if (admit_framing && window_late) begin
        burst_late <= 1'b1;
      end
      if (deciding) begin
        burst_accepted <= accept_now;
        if (!lsig_ok || (accept_now && symbols == 16'd0)) begin
          end_at_once <= 1'b1;
        end else if (!accept_now) begin
          end_at_position <= 1'b1;
        end
      end
      if (admit_framing && window_dropped_burst) begin
        end_at_position <= 1'b1;
      end
      if (ending) begin
        end_at_once     <= 1'b0;
        end_at_position <= 1'b0;
      end
    end
  end

  // Reloaded at every burst before use, so they need no reset
  always_ff @(posedge clk) begin
    if (framing_active && lsig_done && !lsig_seen) begin
      length <= lsig_length;
    end
    if (framing_active && decision_done && !decision_seen) begin
      decision_flags <= sig_flags;
    end
  end

  // The decision is taken once the number of data symbols is known
  assign deciding   = framing_active && decision_seen && !decision_taken && (!lsig_ok || symbols_known);
  assign accept_now = lsig_ok && decision_flags[5] && !table_open_seen && !burst_late;

  // A rejected burst or one without data symbols is recorded at the
  // decision, an accepted one at the start of data symbol 0.
  assign record_now = (deciding && (!accept_now || symbols == 16'd0)) ||
                      (admit_framing && at_data_first && window_framed);

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid        <= 1'b0;
      event_dropped_burst <= 1'b0;
    end else begin
      record_valid        <= record_now;
      event_dropped_burst <= admit_framing && window_dropped_burst;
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
  assign walks_pending_next = walks_pending + 2'(admit_framing && window_framed && window_kind == KIND_DATA &&
                                                 data_index == symbols - 16'd1) - 2'(burst_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      walks_pending <= '0;
    end else begin
      walks_pending <= walks_pending_next;
    end
  end

  assign table_lock           = detect_state == PLATEAU || framing_active || walks_pending != 2'd0;
  assign burst_input_complete = walks_pending != 2'd0 && detect_state != PLATEAU && !framing_active;

  // ---------------------------------------------------------------------------
  // Window start and lost beats
  // ---------------------------------------------------------------------------
  // A live beat offered while tready is low is lost and counted
  assign beat_lost = s_axis_tvalid && !input_ready && input_open && copy_live;

  assign fill_begin_next = admit_framing && window_framed;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_begin            <= 1'b0;
      event_dropped_samples <= 1'b0;
    end else begin
      fill_begin            <= fill_begin_next;
      event_dropped_samples <= beat_lost;
    end
  end

  assign event_dropped_count = 13'd1;

  always_ff @(posedge clk) begin
    if (admit_framing && window_framed) begin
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
    .advance         (admit_derotate),
    .restart         (nco_restart),
    .frequency       (theta),
    .sample_valid    (fill_sample),
    .sample_first    (window_framed_derotate),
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
  assign fill_credit_next = fill_credit + 5'(admit_derotate && fill_sample) - (fill_transfer ? 5'd8 : 5'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_credit <= '0;
    end else begin
      fill_credit <= fill_credit_next;
    end
  end

endmodule
