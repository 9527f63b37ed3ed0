// ============================================================================
// nco_tb.sv    Unit test of the NCO against the model's derotation
// ============================================================================

module nco_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        advance;
  logic        restart;
  logic [15:0] frequency;
  logic        sample_valid;
  logic        sample_first;
  logic [31:0] sample_data;
  logic        derotated_valid;
  logic        derotated_first;
  logic [31:0] derotated_data;
  logic [15:0] derotated_peak;

  logic [63:0] stimulus [200000];
  logic [48:0] expected [200000];
  int          stimulus_count;
  int          expected_count;
  int          checked;
  int          errors;

  rupa_ingress_nco dut (.*);

  always #1 clk = ~clk;

  initial begin
    $readmemh("nco_stimulus.hex", stimulus);
    $readmemh("nco_expected.hex", expected);
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
    advance      = 1'b0;
    restart      = 1'b0;
    sample_valid = 1'b0;
    sample_first = 1'b0;
    frequency    = '0;
    sample_data  = '0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    for (int i = 1; i <= stimulus_count; i++) begin
      advance      <= stimulus[i][52];
      restart      <= stimulus[i][51];
      sample_valid <= stimulus[i][50];
      sample_first <= stimulus[i][49];
      frequency    <= stimulus[i][47:32];
      sample_data  <= stimulus[i][31:0];
      @(posedge clk);
    end
    advance <= 1'b0;
    repeat (10) @(posedge clk);
    if (checked != expected_count) begin
      $display("nco: %0d of %0d outputs", checked, expected_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS nco %0d samples", checked);
    end else begin
      $display("FAIL nco %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (!reset && derotated_valid) begin
      if ({derotated_peak, derotated_first, derotated_data} !== expected[checked + 1]) begin
        if (errors < 10) begin
          $display("nco output %0d: got %h expected %h", checked, {derotated_peak, derotated_first, derotated_data},
                   expected[checked + 1]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
