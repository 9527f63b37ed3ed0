// ============================================================================
// correlator_tb.sv    Unit test of the correlator against the model
// ============================================================================

module correlator_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        sample_valid;
  logic [15:0] sample;
  logic [15:0] lag_256;
  logic [15:0] lag_512;
  logic [15:0] lag_1024;
  logic        offset_window;
  logic        offset_first;
  logic        offset_last;
  logic        marker;
  logic [3:0]  threshold;
  logic [23:0] power_min;
  logic        condition_valid;
  logic        condition;
  logic        condition_marker;
  logic        offset_done;
  logic [24:0] offset_real;
  logic [24:0] offset_imag;

  logic [79:0] stimulus [300000];
  logic [1:0]  expected [300000];
  logic [49:0] expected_offset [16];
  int          stimulus_count;
  int          expected_count;
  int          checked;
  int          offsets;
  int          errors;

  rupa_ingress_correlator dut (.*);

  always #1 clk = ~clk;

  initial begin
    $readmemh("correlator_stimulus.hex", stimulus);
    $readmemh("correlator_expected.hex", expected);
    $readmemh("correlator_offset.hex", expected_offset);
    stimulus_count = int'(stimulus[0]);
    expected_count = stimulus_count == 0 ? 0 : int'(stimulus[0][51:32]);
    sample_valid  = 1'b0;
    offset_window = 1'b0;
    offset_first  = 1'b0;
    offset_last   = 1'b0;
    marker        = 1'b0;
    threshold     = 4'(stimulus[0][79:76]);
    power_min     = stimulus[0][75:52];
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    for (int i = 1; i <= stimulus_count; i++) begin
      sample_valid  <= stimulus[i][68];
      offset_window <= stimulus[i][67];
      offset_first  <= stimulus[i][66];
      offset_last   <= stimulus[i][65];
      marker        <= stimulus[i][64];
      sample        <= stimulus[i][63:48];
      lag_256       <= stimulus[i][47:32];
      lag_512       <= stimulus[i][31:16];
      lag_1024      <= stimulus[i][15:0];
      @(posedge clk);
    end
    sample_valid <= 1'b0;
    repeat (20) @(posedge clk);
    if (checked != expected_count) begin
      $display("correlator: %0d of %0d outputs", checked, expected_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS correlator %0d samples, %0d offset sums", checked, offsets);
    end else begin
      $display("FAIL correlator %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (!reset && condition_valid) begin
      if ({condition, condition_marker} !== expected[checked]) begin
        if (errors < 10) begin
          $display("sample %0d: condition %b marker %b expected %b", checked, condition, condition_marker,
                   expected[checked]);
        end
        errors++;
      end
      checked++;
    end
    if (!reset && offset_done) begin
      if ({offset_real, offset_imag} !== expected_offset[offsets]) begin
        if (errors < 10) begin
          $display("offset sum %0d: %h %h expected %h", offsets, offset_real, offset_imag, expected_offset[offsets]);
        end
        errors++;
      end
      offsets++;
    end
  end

endmodule
