// ============================================================================
// rupa_four_state_tb.sv    Unknown outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module rupa_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real HALF_PERIOD_NS = 0.4167;
  localparam int  REPORT_LIMIT   = 20;

  int reset_cycles  = 1;
  int check_cycles  = 600;
  bit sink_ready    = 1'b0;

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
  logic        scan_en       = 1'b0;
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
  // Checks
  // ==========================================================================

  int edges       = 0;
  int errors      = 0;
  int ready_rise  = -1;
  int valid_count = 0;

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic report(input string text);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", edges, text);
    end
  endtask

  // Edge 1 is the first to sample rst_n low and edge reset_cycles + 1 the
  // first to sample it high, so the units leave reset at edge reset_cycles + 2.
  // Outputs are read at the falling edge, halfway through each cycle.
  always @(negedge clk) begin
    if (edges >= 1 && edges <= reset_cycles + 1) begin
      if (s_axis_tready !== 1'b0) begin
        report($sformatf("s_axis_tready is %b in reset, expected 0", s_axis_tready));
      end
      if (m_axis_tvalid !== 1'b0) begin
        report($sformatf("m_axis_tvalid is %b in reset, expected 0", m_axis_tvalid));
      end
    end

    if (edges >= reset_cycles + 2) begin
      if (unknown(s_axis_tready)) begin
        report($sformatf("s_axis_tready is %b", s_axis_tready));
      end
      if (unknown(m_axis_tvalid)) begin
        report($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end
      if (unknown(m_axis_tlast)) begin
        report($sformatf("m_axis_tlast is %b", m_axis_tlast));
      end
      if (unknown(m_axis_tuser)) begin
        report($sformatf("m_axis_tuser is %b", m_axis_tuser));
      end
      if (unknown(scan_out)) begin
        report($sformatf("scan_out is %b", scan_out));
      end
      if (m_axis_tvalid === 1'b1 && unknown(m_axis_tdata)) begin
        report($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
      end

      // Counted as in the interface document, from edge j+1 to the first
      // edge that samples s_axis_tready high
      if (s_axis_tready === 1'b1 && ready_rise < 0) begin
        ready_rise = edges - (reset_cycles + 2) + 1;
      end
      if (m_axis_tvalid === 1'b1) begin
        valid_count++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("sink_ready=%d", sink_ready));
    m_axis_tready = sink_ready;

    $display("reset of %0d cycles, m_axis_tready %0d, %0d cycles checked after reset",
             reset_cycles, sink_ready, check_cycles);

    repeat (reset_cycles) begin
      @(posedge clk);
      edges++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    repeat (check_cycles + 1) begin
      @(posedge clk);
      edges++;
    end
    @(negedge clk);
    #(HALF_PERIOD_NS / 2);

    if (errors > REPORT_LIMIT) begin
      $display("%0d more errors not shown", errors - REPORT_LIMIT);
    end
    $display("FIGURE ready_rise_cycles %0d", ready_rise);
    $display("FIGURE valid_cycles %0d", valid_count);
    $display("FIGURE unknown_outputs %0d", errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
