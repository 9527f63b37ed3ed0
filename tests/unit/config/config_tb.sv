// ============================================================================
// config_tb.sv    Unit test of the configuration unit against the model
// ============================================================================

module config_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        config_valid;
  logic [31:0] config_data;
  logic        config_first;
  logic        config_last;
  logic        config_ready;
  logic        live_mode;
  logic        table_lock;
  logic        burst_input_complete;
  logic [31:0] register_control;
  logic [31:0] register_detect;
  logic [31:0] register_skip;
  logic [31:0] register_bins;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic [8:0]  table_count;
  logic        table_open;
  logic        event_dropped_config_word;
  logic        event_discarded_table_packet;

  logic [37:0]  stimulus [10000];
  logic [227:0] expected [10000];
  int           count;
  int           errors;
  int           waits;
  logic [15:0]  dropped;
  logic [15:0]  discarded;
  logic         wrote;
  logic [7:0]   wrote_address;
  logic [31:0]  wrote_data;

  rupa_config dut (.*);

  always #1 clk = ~clk;

  // Event counts and the last table write, as the testbench sees them
  always @(posedge clk) begin
    if (reset) begin
      dropped   <= '0;
      discarded <= '0;
    end else begin
      dropped   <= dropped + 16'(event_dropped_config_word);
      discarded <= discarded + 16'(event_discarded_table_packet);
    end
    if (table_write) begin
      wrote         <= 1'b1;
      wrote_address <= table_address;
      wrote_data    <= table_data;
    end
  end

  initial begin
    $readmemh("config_stimulus.hex", stimulus);
    $readmemh("config_expected.hex", expected);
    count        = int'(stimulus[0]);
    config_valid = 1'b0;
    table_lock   = 1'b0;
    burst_input_complete = 1'b0;
    live_mode    = 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    for (int i = 1; i <= count; i++) begin
      logic [227:0] state;
      if (stimulus[i][37]) begin
        reset <= 1'b1;
        @(posedge clk);
        reset <= 1'b0;
      end
      table_lock           <= stimulus[i][36];
      burst_input_complete <= stimulus[i][35];
      live_mode            <= stimulus[i][34];
      config_valid         <= 1'b1;
      config_first         <= stimulus[i][33];
      config_last          <= stimulus[i][32];
      config_data          <= stimulus[i][31:0];
      wrote                <= 1'b0;
      @(posedge clk);
      // a waiting table header is taken once the lock ends
      for (int k = 0; !config_ready; k++) begin
        if (k == 4) begin
          table_lock <= 1'b0;
          waits++;
        end
        if (k > 8) begin
          $display("word %0d: not taken", i);
          errors++;
          break;
        end
        @(posedge clk);
      end
      config_valid <= 1'b0;
      repeat (2) @(posedge clk);
      state = expected[i - 1];
      if ({register_bins, register_skip, register_detect, register_control} !== state[227:100]
          || table_count !== state[99:91] || table_open !== state[90] || dropped !== state[89:74]
          || discarded !== state[73:58] || wrote !== state[57]
          || (state[57] && {wrote_address, wrote_data} !== state[56:17])) begin
        if (errors < 10) begin
          $display("word %0d (%h): registers %h %h %h %h count %0d open %b dropped %0d discarded %0d write %b %h %h",
                   i, stimulus[i], register_control, register_detect, register_skip, register_bins, table_count,
                   table_open, dropped, discarded, wrote, wrote_address, wrote_data);
          $display("         expected %h count %0d open %b dropped %0d discarded %0d write %b %h %h", state[227:100],
                   state[99:91], state[90], state[89:74], state[73:58], state[57], state[56:49], state[48:17]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS config %0d words, %0d waiting headers", count, waits);
    end else begin
      $display("FAIL config %0d errors", errors);
    end
    $finish;
  end

endmodule
