// ============================================================================
// cordic_tb.sv    Unit test of the CORDIC against the model
// ============================================================================

module cordic_tb;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        start;
  logic [24:0] vector_real;
  logic [24:0] vector_imag;
  logic        done;
  logic [15:0] angle;

  logic [65:0] vectors [5000];
  int          count;
  int          errors;

  rupa_ingress_cordic dut (.*);

  always #1 clk = ~clk;

  initial begin
    $readmemh("cordic_vectors.hex", vectors);
    count = int'(vectors[0]);
    start = 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int i = 1; i <= count; i++) begin
      vector_real <= vectors[i][65:41];
      vector_imag <= vectors[i][40:16];
      start       <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      vector_real <= 'x;
      vector_imag <= 'x;
      @(posedge clk iff done);
      if (angle !== vectors[i][15:0]) begin
        if (errors < 10) begin
          $display("vector %0d: angle %h expected %h", i, angle, vectors[i][15:0]);
        end
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS cordic %0d vectors", count);
    end else begin
      $display("FAIL cordic %0d errors", errors);
    end
    $finish;
  end

endmodule
