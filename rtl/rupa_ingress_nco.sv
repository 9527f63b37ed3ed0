// ============================================================================
// rupa_ingress_nco.sv    Phase accumulator, cosine table and derotation
// ============================================================================

module rupa_ingress_nco (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        restart,
  input  logic [15:0] frequency,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic [31:0] sample_data,
  output logic        derotated_valid,
  output logic        derotated_first,
  output logic [31:0] derotated_data,
  output logic [15:0] derotated_peak
);

  localparam int WIDTH = 33;
  localparam int ROWS  = 18;

  // Every row is kept as {~sign, low 17 bits}; the sign correction of the
  // sixteen rows of one sum is -2^18 * (4^8 - 1) / 3.
  localparam logic [WIDTH-1:0] SIGN_CORRECTION = WIDTH'(-(64'sd1 <<< 18) * 64'sd21845);

  logic [25:0]       phase;
  logic [25:0]       phase_step;
  logic [1:0]        quadrant;
  logic [7:0]        offset;
  logic [7:0]        address;

  logic              stage1_valid;
  logic              stage1_first;
  logic [31:0]       stage1_data;
  logic [7:0]        stage1_address;
  logic              stage1_exchange;
  logic              stage1_c_negative;
  logic              stage1_s_negative;

  logic [14:0]       table_cosine;
  logic [14:0]       table_sine;
  logic [15:0]       c_magnitude;
  logic [15:0]       s_magnitude;
  logic [7:0]        c_one;
  logic [7:0]        c_two;
  logic [7:0]        c_negative;
  logic [7:0]        s_one;
  logic [7:0]        s_two;
  logic [7:0]        s_negative;

  logic              stage2_valid;
  logic              stage2_first;
  logic [31:0]       stage2_data;
  logic [7:0]        stage2_c_one;
  logic [7:0]        stage2_c_two;
  logic [7:0]        stage2_c_negative;
  logic [7:0]        stage2_s_one;
  logic [7:0]        stage2_s_two;
  logic [7:0]        stage2_s_negative;

  logic [ROWS-1:0][WIDTH-1:0] real_rows;
  logic [ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [3*WIDTH-1:0] real_reduced;
  logic [3*WIDTH-1:0] imag_reduced;

  logic              stage3_valid;
  logic              stage3_first;
  logic [3*WIDTH-1:0] stage3_real;
  logic [3*WIDTH-1:0] stage3_imag;

  logic [WIDTH-1:0]  real_sum;
  logic [WIDTH-1:0]  imag_sum;

  logic              stage4_valid;
  logic              stage4_first;
  logic [17:0]       stage4_real;
  logic [17:0]       stage4_imag;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  function automatic logic [2*WIDTH-1:0] add_three(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Wallace reduction of eighteen rows to three: 18, 12, 8, 6, 4, 3
  function automatic logic [3*WIDTH-1:0] reduce_rows(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    for (int k = 0; k < 6; k++) begin
      {level1[2*k+1], level1[2*k]} = add_three(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = add_three(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = add_three(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = add_three(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    return {level4[3], add_three(level4[0], level4[1], level4[2])};
  endfunction

  // Radix-4 Booth digit of a 16-bit value: {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[0] ^ bits[1];
    two = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {bits[2], two, one};
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(
    input logic [15:0] value,
    input logic        one,
    input logic        two,
    input logic        negative,
    input logic        previous_negative,
    input int          position
  );
    logic [17:0]      selected;
    logic [WIDTH-1:0] row;
    if (one) begin
      selected = {{2{value[15]}}, value};
    end else if (two) begin
      selected = {value[15], value, 1'b0};
    end else begin
      selected = '0;
    end
    selected = selected ^ {18{negative}};
    row = WIDTH'({~selected[17], selected[16:0]}) << (2 * position);
    if (position > 0) begin
      row[2*position-2] = previous_negative;
    end
    return row;
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] shifted);
    if (shifted[17] && !(&shifted[16:15])) begin
      return 16'h8000;
    end
    if (!shifted[17] && (|shifted[16:15])) begin
      return 16'h7fff;
    end
    return shifted[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Phase and octant fold
  // ---------------------------------------------------------------------------
  // The restart select comes last, because restart is decided late in the cycle
  assign phase_step = {{10{frequency[15]}}, frequency};
  assign quadrant   = phase[25:24];
  assign offset     = phase[23:16];
  assign address    = offset > 8'd128 ? 8'd0 - offset : offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else if (advance) begin
      phase <= restart ? phase_step : phase + phase_step;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= advance && sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first      <= sample_first;
    stage1_data       <= sample_data;
    stage1_address    <= restart ? 8'd0 : address;
    stage1_exchange   <= !restart && ((offset > 8'd128) ^ quadrant[0]);
    stage1_c_negative <= !restart && (quadrant[0] ^ quadrant[1]);
    stage1_s_negative <= !restart && quadrant[1];
  end

  // ---------------------------------------------------------------------------
  // Table and Booth digits of cosine and sine
  // ---------------------------------------------------------------------------
  rupa_ingress_table u_table (
    .address (stage1_address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  assign c_magnitude = {1'b0, stage1_exchange ? table_sine : table_cosine};
  assign s_magnitude = {1'b0, stage1_exchange ? table_cosine : table_sine};

  // A negated value has every digit negated; a zero digit stays zero
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [2:0] c_digit;
      logic [2:0] s_digit;
      c_digit = booth_digit(i == 0 ? {c_magnitude[1:0], 1'b0} : c_magnitude[2*i+1 -: 3]);
      s_digit = booth_digit(i == 0 ? {s_magnitude[1:0], 1'b0} : s_magnitude[2*i+1 -: 3]);
      c_one[i]      = c_digit[0];
      c_two[i]      = c_digit[1];
      c_negative[i] = c_digit[2] ^ stage1_c_negative;
      s_one[i]      = s_digit[0];
      s_two[i]      = s_digit[1];
      s_negative[i] = s_digit[2] ^ stage1_s_negative;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_first      <= stage1_first;
    stage2_data       <= stage1_data;
    stage2_c_one      <= c_one;
    stage2_c_two      <= c_two;
    stage2_c_negative <= c_negative;
    stage2_s_one      <= s_one;
    stage2_s_two      <= s_two;
    stage2_s_negative <= s_negative;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Real part I*c + Q*s, imaginary part Q*c - I*s, both with 16384 for rounding.
  // The last negative bit of each product goes to row 16 or into the constant.
  always_comb begin
    logic [15:0] sample_real;
    logic [15:0] sample_imag;
    logic [7:0]  minus_s_negative;
    logic [7:0]  c_previous;
    logic [7:0]  s_previous;
    logic [7:0]  minus_s_previous;
    sample_real      = stage2_data[15:0];
    sample_imag      = stage2_data[31:16];
    minus_s_negative = ~stage2_s_negative;
    c_previous       = {stage2_c_negative[6:0], 1'b0};
    s_previous       = {stage2_s_negative[6:0], 1'b0};
    minus_s_previous = {minus_s_negative[6:0], 1'b0};
    for (int i = 0; i < 8; i++) begin
      real_rows[i]   = booth_row(sample_real, stage2_c_one[i], stage2_c_two[i], stage2_c_negative[i], c_previous[i], i);
      real_rows[8+i] = booth_row(sample_imag, stage2_s_one[i], stage2_s_two[i], stage2_s_negative[i], s_previous[i], i);
      imag_rows[i]   = booth_row(sample_imag, stage2_c_one[i], stage2_c_two[i], stage2_c_negative[i], c_previous[i], i);
      imag_rows[8+i] = booth_row(sample_real, stage2_s_one[i], stage2_s_two[i], minus_s_negative[i], minus_s_previous[i], i);
    end
    real_rows[16] = WIDTH'(stage2_c_negative[7]) << 14;
    real_rows[17] = SIGN_CORRECTION | (WIDTH'({stage2_s_negative[7], !stage2_s_negative[7]}) << 14);
    imag_rows[16] = WIDTH'(stage2_c_negative[7]) << 14;
    imag_rows[17] = SIGN_CORRECTION | (WIDTH'({minus_s_negative[7], !minus_s_negative[7]}) << 14);
  end

  assign real_reduced = reduce_rows(real_rows);
  assign imag_reduced = reduce_rows(imag_rows);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_real  <= real_reduced;
    stage3_imag  <= imag_reduced;
  end

  // ---------------------------------------------------------------------------
  // Final add and rounding shift
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [2*WIDTH-1:0] real_pair;
    logic [2*WIDTH-1:0] imag_pair;
    real_pair = add_three(stage3_real[WIDTH-1:0], stage3_real[2*WIDTH-1:WIDTH], stage3_real[3*WIDTH-1:2*WIDTH]);
    imag_pair = add_three(stage3_imag[WIDTH-1:0], stage3_imag[2*WIDTH-1:WIDTH], stage3_imag[3*WIDTH-1:2*WIDTH]);
    real_sum  = real_pair[WIDTH-1:0] + real_pair[2*WIDTH-1:WIDTH];
    imag_sum  = imag_pair[WIDTH-1:0] + imag_pair[2*WIDTH-1:WIDTH];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_first <= stage3_first;
    stage4_real  <= real_sum[WIDTH-1:15];
    stage4_imag  <= imag_sum[WIDTH-1:15];
  end

  // ---------------------------------------------------------------------------
  // Saturation and magnitude
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      derotated_valid <= 1'b0;
    end else begin
      derotated_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] real_part;
    logic [15:0] imag_part;
    logic [15:0] real_magnitude;
    logic [15:0] imag_magnitude;
    real_part       = saturate(stage4_real);
    imag_part       = saturate(stage4_imag);
    real_magnitude  = real_part[15] ? 16'd0 - real_part : real_part;
    imag_magnitude  = imag_part[15] ? 16'd0 - imag_part : imag_part;
    derotated_first <= stage4_first;
    derotated_data  <= {imag_part, real_part};
    derotated_peak  <= real_magnitude >= imag_magnitude ? real_magnitude : imag_magnitude;
  end

endmodule
