// ============================================================================
// rupa_config.sv    Configuration packet parser and registers
// ============================================================================

module rupa_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        config_valid,
  input  logic [31:0] config_data,
  input  logic        config_first,
  input  logic        config_last,
  output logic        config_ready,
  input  logic        live_mode,
  input  logic        table_lock,
  input  logic        burst_input_complete,
  output logic [31:0] register_control,
  output logic [31:0] register_detect,
  output logic [31:0] register_skip,
  output logic [31:0] register_bins,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,
  output logic [8:0]  table_count,
  output logic        table_open,
  output logic        event_dropped_config_word,
  output logic        event_discarded_table_packet
);

  localparam logic [3:0] KIND_REGISTER = 4'd1;
  localparam logic [3:0] KIND_TABLE    = 4'd2;

  typedef enum logic [2:0] {
    IDLE,
    REGISTERS,
    TABLE,
    TABLE_DISCARD,
    UNKNOWN_DISCARD
  } parser_state_t;

  parser_state_t state;
  logic [8:0]    address;
  logic [8:0]    entry_count;

  logic [7:0]    control;
  logic [3:0]    threshold;
  logic [23:0]   power_min;
  logic [15:0]   skip;
  logic [2:0]    bin_count;
  logic [11:0]   bin_symbols;

  logic          take;
  logic          header;
  logic [3:0]    kind;
  logic          table_header;
  logic          table_wait;
  logic          table_accept;
  logic          body;
  logic          register_body;
  logic          table_body;
  logic          table_entry;
  logic          close_table;
  logic          dropped_word;

  // ---------------------------------------------------------------------------
  // Word classification
  // ---------------------------------------------------------------------------
  assign kind         = config_data[31:28];
  assign header       = config_first;
  assign table_header = header && kind == KIND_TABLE;

  // A table header waits while a finished replay burst still walks the table
  assign table_wait   = table_lock && burst_input_complete && !live_mode;
  assign table_accept = !table_lock;

  assign config_ready = !reset && !(config_valid && table_header && table_wait);
  assign take         = config_valid && config_ready;

  assign body          = take && !header;
  assign register_body = body && state == REGISTERS;
  assign table_body    = body && state == TABLE;
  assign table_entry   = table_body && !entry_count[8];

  // An open table packet ends at its TLAST or at the next first-word mark
  assign close_table = take && state == TABLE && (header || config_last);

  always_comb begin
    dropped_word = 1'b0;
    if (take && header && kind != KIND_REGISTER && kind != KIND_TABLE) begin
      dropped_word = 1'b1;
    end
    if (body && (state == IDLE || state == UNKNOWN_DISCARD)) begin
      dropped_word = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= IDLE;
      address     <= '0;
      entry_count <= '0;
      table_count <= '0;
      table_open  <= 1'b0;
    end else if (take) begin
      if (close_table) begin
        table_count <= entry_count + 9'(table_entry);
        table_open  <= 1'b0;
      end

      if (header) begin
        if (kind == KIND_REGISTER) begin
          state   <= REGISTERS;
          address <= {1'b0, config_data[7:0]};
        end else if (kind == KIND_TABLE && table_accept) begin
          state       <= TABLE;
          entry_count <= '0;
          table_open  <= !config_last;
          if (config_last) begin
            table_count <= '0;
          end
        end else if (kind == KIND_TABLE) begin
          state <= TABLE_DISCARD;
        end else begin
          state <= UNKNOWN_DISCARD;
        end
        if (config_last) begin
          state <= IDLE;
        end
      end else begin
        if (config_last) begin
          state <= IDLE;
        end
        if (register_body && !address[8]) begin
          address <= address + 9'd1;
        end
        if (table_entry) begin
          entry_count <= entry_count + 9'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      control     <= 8'h02;
      threshold   <= 4'd5;
      power_min   <= 24'd1024;
      skip        <= '0;
      bin_count   <= 3'd1;
      bin_symbols <= 12'd1;
    end else if (register_body) begin
      case (address)
        9'd0: begin
          control <= config_data[7:0];
        end
        9'd1: begin
          threshold <= config_data[3:0];
          power_min <= config_data[31:8];
        end
        9'd2: begin
          skip <= config_data[15:0];
        end
        9'd3: begin
          bin_count   <= config_data[2:0];
          bin_symbols <= config_data[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  assign register_control = {24'd0, control};
  assign register_detect  = {power_min, 4'd0, threshold};
  assign register_skip    = {16'd0, skip};
  assign register_bins    = {4'd0, bin_symbols, 13'd0, bin_count};

  // ---------------------------------------------------------------------------
  // Table write port and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      table_write                  <= 1'b0;
      event_dropped_config_word    <= 1'b0;
      event_discarded_table_packet <= 1'b0;
    end else begin
      table_write                  <= table_entry;
      event_dropped_config_word    <= dropped_word;
      event_discarded_table_packet <= take && table_header && !table_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (table_entry) begin
      table_address <= entry_count[7:0];
      table_data    <= config_data;
    end
  end

endmodule
