// ============================================================================
// rupa.sv    OFDMA resource-unit power analyzer, top level
// ============================================================================

module rupa (
    input  logic        clk,
    input  logic        rst_n,

    // Sample and configuration stream
    input  logic [31:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    // Record stream
    output logic [63:0] m_axis_tdata,
    output logic [1:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,

    // Scan
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam logic [2:0] KIND_DATA = 3'd5;

    // Two complex samples per cycle, chosen from the first synthesis's cell count
    localparam int LANES = 2;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    logic reset_sync_n;
    logic reset_ingress;
    logic reset_config;
    logic reset_fft;
    logic reset_sig;
    logic reset_power;
    logic reset_grid;
    logic reset_output;

    // rst_n is synchronous to clk, so one port register is enough
    always_ff @(posedge clk) begin
        reset_sync_n <= rst_n;
    end

    // The unit registers are identical, so synthesis would merge them into
    // one flip-flop that drives the whole block. Each is kept, so that it can
    // be placed beside its own unit.
    (* keep *) always_ff @(posedge clk) begin
        reset_ingress <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_config <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_fft <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_sig <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_power <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_grid <= ~reset_sync_n;
    end

    (* keep *) always_ff @(posedge clk) begin
        reset_output <= ~reset_sync_n;
    end

    // ------------------------------------------------------------------------
    // Port gating
    // ------------------------------------------------------------------------

    // Both streams close from the first edge that samples rst_n low until the
    // units behind them leave reset, so no transfer meets a unit in reset.
    logic input_open;
    logic output_open;
    logic ingress_ready;
    logic ingress_valid;
    logic output_valid;
    logic output_ready;

    assign input_open    = reset_sync_n & ~reset_ingress;
    assign output_open   = reset_sync_n & ~reset_output;
    assign s_axis_tready = ingress_ready & input_open;
    assign ingress_valid = s_axis_tvalid & input_open;
    assign m_axis_tvalid = output_valid & output_open;
    assign output_ready  = m_axis_tready & output_open;

    // Chains are stitched by the flow
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // Ingress and configuration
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

    // Fill
    logic         fill_begin;
    logic         fill_size;
    logic [23:0]  fill_tag;
    logic         fill_begin_ready;
    logic         fill_valid;
    logic [255:0] fill_word;
    logic [15:0]  fill_peak;
    logic         fill_ready;

    // Readout
    logic         readout_valid;
    logic         readout_ready;
    logic [127:0] readout_tones;
    logic [9:0]   readout_index;
    logic [4:0]   readout_exponent;
    logic         readout_size;
    logic [23:0]  readout_tag;
    logic         readout_first;
    logic         readout_last;
    logic         readout_data_kind;
    logic         power_readout_valid;
    logic         power_readout_ready;
    logic         sig_readout_valid;
    logic         sig_readout_ready;

    // SIG decoding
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

    // Power, grid and records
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
    logic         grid_clear_done;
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
    logic         event_dropped_config_word;
    logic         event_discarded_table_packet;

    // ------------------------------------------------------------------------
    // Ingress and acquisition
    // ------------------------------------------------------------------------

    rupa_ingress u_ingress (
        .clk                   (clk),
        .reset                 (reset_ingress),
        .s_axis_tdata          (s_axis_tdata),
        .s_axis_tuser          (s_axis_tuser),
        .s_axis_tlast          (s_axis_tlast),
        .s_axis_tvalid         (ingress_valid),
        .s_axis_tready         (ingress_ready),
        .config_valid          (config_valid),
        .config_data           (config_data),
        .config_first          (config_first),
        .config_last           (config_last),
        .config_ready          (config_ready),
        .register_control      (register_control),
        .register_detect       (register_detect),
        .register_skip         (register_skip),
        .register_bins         (register_bins),
        .live_mode             (live_mode),
        .table_lock            (table_lock),
        .burst_input_complete  (burst_input_complete),
        .table_open            (table_open),
        .fill_begin            (fill_begin),
        .fill_size             (fill_size),
        .fill_tag              (fill_tag),
        .fill_begin_ready      (fill_begin_ready),
        .fill_valid            (fill_valid),
        .fill_word             (fill_word),
        .fill_peak             (fill_peak),
        .fill_ready            (fill_ready),
        .primary               (primary),
        .format                (format),
        .lsig_done             (lsig_done),
        .lsig_valid            (lsig_valid),
        .lsig_length           (lsig_length),
        .decision_done         (decision_done),
        .sig_flags             (sig_flags),
        .lsig_bits             (lsig_bits),
        .rlsig_bits            (rlsig_bits),
        .siga_bits             (siga_bits),
        .grid_busy             (grid_busy),
        .grid_clear_done       (grid_clear_done),
        .burst_done            (burst_done),
        .record_valid          (record_valid),
        .record_burst          (record_burst),
        .record_flags          (record_flags),
        .record_symbols        (record_symbols),
        .record_length         (record_length),
        .record_lsig           (record_lsig),
        .record_rlsig          (record_rlsig),
        .record_siga           (record_siga),
        .record_bins           (record_bins),
        .event_dropped_burst   (event_dropped_burst),
        .event_dropped_samples (event_dropped_samples),
        .event_dropped_count   (event_dropped_count)
    );

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    rupa_config u_config (
        .clk                          (clk),
        .reset                        (reset_config),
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

    // ------------------------------------------------------------------------
    // FFT engine
    // ------------------------------------------------------------------------

    rupa_fft #(
        .LANES (LANES)
    ) u_fft (
        .clk              (clk),
        .reset            (reset_fft),
        .scan_en          (scan_en),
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
    // Readout demultiplexer, data symbols to the power stage
    // ------------------------------------------------------------------------

    assign readout_data_kind   = (readout_tag[2:0] == KIND_DATA);
    assign power_readout_valid = readout_valid & readout_data_kind;
    assign sig_readout_valid   = readout_valid & ~readout_data_kind;
    assign readout_ready       = readout_data_kind ? power_readout_ready : sig_readout_ready;

    // ------------------------------------------------------------------------
    // SIG decoder
    // ------------------------------------------------------------------------

    rupa_sig u_sig (
        .clk           (clk),
        .reset         (reset_sig),
        .readout_valid (sig_readout_valid),
        .readout_tones (readout_tones),
        .readout_index (readout_index),
        .readout_tag   (readout_tag),
        .readout_first (readout_first),
        .readout_last  (readout_last),
        .readout_ready (sig_readout_ready),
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
    // Tone power stage
    // ------------------------------------------------------------------------

    rupa_power u_power (
        .clk              (clk),
        .reset            (reset_power),
        .scan_en          (scan_en),
        .readout_valid    (power_readout_valid),
        .readout_ready    (power_readout_ready),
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

    // ------------------------------------------------------------------------
    // Grid
    // ------------------------------------------------------------------------

    rupa_grid u_grid (
        .clk           (clk),
        .reset         (reset_grid),
        .scan_en       (scan_en),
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
        .clear_done    (grid_clear_done)
    );

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    rupa_output u_output (
        .clk                          (clk),
        .reset                        (reset_output),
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
        .m_axis_tvalid                (output_valid),
        .m_axis_tready                (output_ready)
    );

endmodule
