// ============================================================================
// rupa_ingress_cordic.sv    Angle of the frequency offset sum
// ============================================================================

module rupa_ingress_cordic (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [24:0] vector_real,
  input  logic [24:0] vector_imag,
  output logic        done,
  output logic [15:0] angle
);

  // The sum is at most 2^23 per part, so with the CORDIC gain x and y stay
  // below 2^25 and 26 bits give the same results as the 28 bits of the
  // definition.
  localparam int WIDTH = 26;

  logic                    busy;
  logic                    shift_phase;
  logic [3:0]              step;
  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic signed [WIDTH-1:0] shifted_x;
  logic signed [WIDTH-1:0] shifted_y;
  logic [15:0]             step_angle;

  rupa_ingress_angle u_angle (
    .step  (step),
    .angle (step_angle)
  );

  assign start_x = WIDTH'(signed'(vector_real));
  assign start_y = WIDTH'(signed'(vector_imag));

  // ---------------------------------------------------------------------------
  // Sequence: one rotation every two cycles, shift then add
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      shift_phase <= 1'b0;
      step        <= '0;
      done        <= 1'b0;
    end else begin
      done <= busy && !shift_phase && step == 4'd15;
      if (start) begin
        busy        <= 1'b1;
        shift_phase <= 1'b1;
        step        <= '0;
      end else if (busy) begin
        shift_phase <= !shift_phase;
        if (!shift_phase) begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (busy && shift_phase) begin
      shifted_x <= x >>> step;
      shifted_y <= y >>> step;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (start_x < 0) begin
        x     <= -start_x;
        y     <= -start_y;
        angle <= 16'h8000;
      end else begin
        x     <= start_x;
        y     <= start_y;
        angle <= 16'h0000;
      end
    end else if (busy && !shift_phase) begin
      if (y >= 0) begin
        x     <= x + shifted_y;
        y     <= y - shifted_x;
        angle <= angle + step_angle;
      end else begin
        x     <= x - shifted_y;
        y     <= y + shifted_x;
        angle <= angle - step_angle;
      end
    end
  end

endmodule
