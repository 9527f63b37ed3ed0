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
  logic [WIDTH-1:0]        x_addend;
  logic [WIDTH-1:0]        y_addend;
  logic [15:0]             angle_addend;
  logic                    negative;
  logic [WIDTH:0]          x_sum;
  logic [WIDTH:0]          y_sum;
  logic [16:0]             angle_sum;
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
  // The shift cycle also takes the direction from the sign of y and inverts
  // the addends, so the add cycle is three plain adders. A subtraction adds
  // the inverted addend with a carry into the bit below the sum.
  assign shifted_x = x >>> step;
  assign shifted_y = y >>> step;

  always_ff @(posedge clk) begin
    if (busy && shift_phase) begin
      negative     <= y[WIDTH-1];
      x_addend     <= shifted_y ^ {WIDTH{y[WIDTH-1]}};
      y_addend     <= shifted_x ^ {WIDTH{!y[WIDTH-1]}};
      angle_addend <= step_angle ^ {16{y[WIDTH-1]}};
    end
  end

  assign x_sum     = {x, 1'b1} + {x_addend, negative};
  assign y_sum     = {y, 1'b1} + {y_addend, !negative};
  assign angle_sum = {angle, 1'b1} + {angle_addend, negative};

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
      x     <= x_sum[WIDTH:1];
      y     <= y_sum[WIDTH:1];
      angle <= angle_sum[16:1];
    end
  end

endmodule
