// ============================================================================
// rupa_scan_shift_tb.sv    Scan shift of the rupa netlist
// ============================================================================

`timescale 1ns/1ps

module rupa_scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Shift mode clock, 200 MHz
  localparam real HALF_PERIOD_NS = 2.5;

  int cycles = 2000;
  int seed   = 1;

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
  logic        scan_en       = 1'b1;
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

  always #(HALF_PERIOD_NS) clk = ~clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Line k holds scan_out after k rising edges and the scan_in bits that the
  // next edge takes, so a chain of L stages with inversion p gives
  // out(k) = in(k - L) ^ p.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    scan_in = 16'($urandom);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      if (cycle < cycles) begin
        @(posedge clk);
        @(negedge clk);
        scan_in = 16'($urandom);
      end
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
