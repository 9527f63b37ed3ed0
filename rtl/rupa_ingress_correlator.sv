// ============================================================================
// rupa_ingress_correlator.sv    Running correlation, detection metric, offset sum
// ============================================================================

module rupa_ingress_correlator (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic [15:0] lag_256,
  input  logic [15:0] lag_512,
  input  logic [15:0] lag_1024,
  input  logic        offset_window,
  input  logic        offset_first,
  input  logic        offset_last,
  input  logic        marker,
  input  logic [3:0]  threshold,
  input  logic [23:0] power_min,
  output logic        condition_valid,
  output logic        condition,
  output logic        condition_marker,
  output logic        offset_done,
  output logic [24:0] offset_real,
  output logic [24:0] offset_imag
);

  localparam int WIDTH        = 25;
  localparam int PRODUCT_ROWS = 9;
  localparam int POWER_ROWS   = 11;

  // Every row is kept as {~sign, low 9 bits}; the sign correction of the
  // rows of two products is -2^10 * (4^k - 1) / 3 for k digits each.
  localparam logic [WIDTH-1:0] PRODUCT_CORRECTION = WIDTH'(-(64'sd1 <<< 10) * 64'sd85);
  localparam logic [WIDTH-1:0] POWER_CORRECTION   = WIDTH'(-(64'sd1 <<< 10) * 64'sd341);

  logic               operand_valid;
  logic               operand_offset;
  logic               operand_first;
  logic               operand_last;
  logic               operand_marker;
  logic [15:0]        operand_sample;
  logic [17:0]        operand_difference;
  logic [17:0]        operand_sum;
  logic [23:0]        operand_lag_digits;
  logic [23:0]        operand_offset_digits;
  logic [29:0]        operand_power_digits;
  logic [17:0]        operand_power_values;

  logic               offset_slot;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] real_rows;
  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] imag_rows;
  logic [POWER_ROWS-1:0][WIDTH-1:0]   power_rows;

  logic               product_valid;
  logic               product_offset;
  logic               product_first;
  logic               product_last;
  logic               product_marker;
  logic [2*WIDTH-1:0] product_real;
  logic [2*WIDTH-1:0] product_imag;
  logic [2*WIDTH-1:0] product_power;

  logic [WIDTH-1:0]   correlation_real;
  logic [WIDTH-1:0]   correlation_imag;
  logic [WIDTH-1:0]   power;
  logic               sum_valid;
  logic               sum_marker;

  logic [23:0]        magnitude_real;
  logic [23:0]        magnitude_imag;
  logic [53:0]        threshold_rows;
  logic               power_enough;
  logic               magnitude_valid;
  logic               magnitude_marker;

  logic [23:0]        larger;
  logic [22:0]        half_smaller;
  logic [26:0]        threshold_power;
  logic               larger_power_enough;
  logic               larger_valid;
  logic               larger_marker;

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

  // Wallace reduction of nine rows to two: 9, 6, 4, 3, 2
  function automatic logic [2*WIDTH-1:0] reduce_product(input logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows);
    logic [5:0][WIDTH-1:0] level1;
    logic [3:0][WIDTH-1:0] level2;
    logic [2:0][WIDTH-1:0] level3;
    for (int k = 0; k < 3; k++) begin
      {level1[2*k+1], level1[2*k]} = add_three(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level2[2*k+1], level2[2*k]} = add_three(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    {level3[1], level3[0]} = add_three(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return add_three(level3[0], level3[1], level3[2]);
  endfunction

  // Wallace reduction of eleven rows to two: 11, 8, 6, 4, 3, 2
  function automatic logic [2*WIDTH-1:0] reduce_power(input logic [POWER_ROWS-1:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    for (int k = 0; k < 3; k++) begin
      {level1[2*k+1], level1[2*k]} = add_three(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[6] = rows[9];
    level1[7] = rows[10];
    for (int k = 0; k < 2; k++) begin
      {level2[2*k+1], level2[2*k]} = add_three(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = add_three(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    {level4[1], level4[0]} = add_three(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return add_three(level4[0], level4[1], level4[2]);
  endfunction

  // Radix-4 Booth digits of a 9-bit value, each {negative, two, one}
  function automatic logic [14:0] booth_digits(input logic [8:0] value);
    logic [10:0] extended;
    logic [14:0] digits;
    extended = {value[8], value, 1'b0};
    for (int i = 0; i < 5; i++) begin
      logic [2:0] bits;
      bits = extended[2*i +: 3];
      digits[3*i]   = bits[0] ^ bits[1];
      digits[3*i+1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
      digits[3*i+2] = bits[2];
    end
    return digits;
  endfunction

  // The fifth digit of a widened 8-bit value is always zero
  function automatic logic [11:0] short_digits(input logic [7:0] value);
    logic [14:0] digits;
    digits = booth_digits({value[7], value});
    return digits[11:0];
  endfunction

  // Digits of the negated value; a zero digit stays zero whatever its sign
  function automatic logic [11:0] negated(input logic [11:0] digits);
    return digits ^ 12'b100_100_100_100;
  endfunction

  // Rows of value * digits for the given number of digits; the negative bit
  // of the last digit is returned apart.
  function automatic logic [5*WIDTH:0] product_rows(input logic [8:0] value, input logic [14:0] digits, input int count);
    logic [5*WIDTH-1:0] rows;
    logic               last_negative;
    rows          = '0;
    last_negative = 1'b0;
    for (int i = 0; i < count; i++) begin
      logic [9:0]       selected;
      logic [WIDTH-1:0] row;
      if (digits[3*i]) begin
        selected = {value[8], value};
      end else if (digits[3*i+1]) begin
        selected = {value, 1'b0};
      end else begin
        selected = '0;
      end
      selected = selected ^ {10{digits[3*i+2]}};
      row = WIDTH'({~selected[9], selected[8:0]}) << (2 * i);
      if (i > 0) begin
        row[2*i-2] = last_negative;
      end
      last_negative = digits[3*i+2];
      rows[WIDTH*i +: WIDTH] = row;
    end
    return {last_negative, rows};
  endfunction

  // Two products of four digits, and the constant row with their last negative bits
  function automatic logic [PRODUCT_ROWS-1:0][WIDTH-1:0] two_products(
    input logic [8:0]  first_value,
    input logic [11:0] first_digits,
    input logic [8:0]  second_value,
    input logic [11:0] second_digits
  );
    logic [PRODUCT_ROWS-1:0][WIDTH-1:0] rows;
    logic [5*WIDTH:0]                   first;
    logic [5*WIDTH:0]                   second;
    first  = product_rows(first_value, {3'b000, first_digits}, 4);
    second = product_rows(second_value, {3'b000, second_digits}, 4);
    for (int i = 0; i < 4; i++) begin
      rows[i]   = first[WIDTH*i +: WIDTH];
      rows[4+i] = second[WIDTH*i +: WIDTH];
    end
    rows[8] = PRODUCT_CORRECTION | (WIDTH'({first[5*WIDTH] && second[5*WIDTH], first[5*WIDTH] ^ second[5*WIDTH]}) << 6);
    return rows;
  endfunction

  function automatic logic [8:0] widen(input logic [7:0] value);
    return {value[7], value};
  endfunction

  function automatic logic [23:0] magnitude(input logic [WIDTH-1:0] value);
    logic [23:0] opposite;
    opposite = -value[23:0];
    return value[WIDTH-1] ? opposite : value[23:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      offset_slot   <= 1'b0;
    end else begin
      operand_valid <= sample_valid;
      offset_slot   <= operand_valid && operand_offset;
    end
  end

  // Held for the offset slot, the cycle after an offset window sample, which
  // the ingress keeps free of new samples.
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      operand_offset        <= offset_window;
      operand_first         <= offset_first;
      operand_last          <= offset_last;
      operand_marker        <= marker;
      operand_sample        <= sample;
      operand_difference    <= {widen(sample[15:8]) - widen(lag_512[15:8]), widen(sample[7:0]) - widen(lag_512[7:0])};
      operand_sum           <= {widen(sample[15:8]) + widen(lag_512[15:8]), widen(sample[7:0]) + widen(lag_512[7:0])};
      operand_lag_digits    <= {short_digits(lag_256[15:8]), short_digits(lag_256[7:0])};
      operand_offset_digits <= {short_digits(lag_1024[15:8]), short_digits(lag_1024[7:0])};
      operand_power_digits  <= {booth_digits(widen(sample[15:8]) - widen(lag_256[15:8])),
                                booth_digits(widen(sample[7:0]) - widen(lag_256[7:0]))};
      operand_power_values  <= {widen(sample[15:8]) + widen(lag_256[15:8]), widen(sample[7:0]) + widen(lag_256[7:0])};
    end
  end

  // ---------------------------------------------------------------------------
  // Products
  // ---------------------------------------------------------------------------
  // With a = r(n), b = r(n-256), c = r(n-512):
  //   C(n) - C(n-1) = a conj(b) - b conj(c), whose real part is Re(conj(b) (a - c))
  //   and whose imaginary part is Im(conj(b) (a + c));
  //   P(n) - P(n-1) = (a_re - b_re)(a_re + b_re) + (a_im - b_im)(a_im + b_im).
  // In the offset slot b is r(n-1024) and c is zero, which gives a conj(r(n-1024)).
  always_comb begin
    logic [8:0]  difference_real;
    logic [8:0]  difference_imag;
    logic [8:0]  sum_real;
    logic [8:0]  sum_imag;
    logic [11:0] partner_real;
    logic [11:0] partner_imag;
    difference_real = offset_slot ? widen(operand_sample[7:0]) : operand_difference[8:0];
    difference_imag = offset_slot ? widen(operand_sample[15:8]) : operand_difference[17:9];
    sum_real        = offset_slot ? widen(operand_sample[7:0]) : operand_sum[8:0];
    sum_imag        = offset_slot ? widen(operand_sample[15:8]) : operand_sum[17:9];
    partner_real    = offset_slot ? operand_offset_digits[11:0] : operand_lag_digits[11:0];
    partner_imag    = offset_slot ? operand_offset_digits[23:12] : operand_lag_digits[23:12];

    real_rows = two_products(difference_real, partner_real, difference_imag, partner_imag);
    imag_rows = two_products(sum_imag, partner_real, sum_real, negated(partner_imag));
    begin
      logic [5*WIDTH:0] first;
      logic [5*WIDTH:0] second;
      first  = product_rows(operand_power_values[8:0], operand_power_digits[14:0], 5);
      second = product_rows(operand_power_values[17:9], operand_power_digits[29:15], 5);
      for (int i = 0; i < 5; i++) begin
        power_rows[i]   = first[WIDTH*i +: WIDTH];
        power_rows[5+i] = second[WIDTH*i +: WIDTH];
      end
      power_rows[10] = POWER_CORRECTION | (WIDTH'({first[5*WIDTH] && second[5*WIDTH],
                                                   first[5*WIDTH] ^ second[5*WIDTH]}) << 8);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid  <= 1'b0;
      product_offset <= 1'b0;
    end else begin
      product_valid  <= operand_valid;
      product_offset <= offset_slot;
    end
  end

  always_ff @(posedge clk) begin
    product_first  <= operand_first;
    product_last   <= operand_last;
    product_marker <= operand_marker;
    product_real   <= reduce_product(real_rows);
    product_imag   <= reduce_product(imag_rows);
    product_power  <= reduce_power(power_rows);
  end

  // ---------------------------------------------------------------------------
  // Running sums
  // ---------------------------------------------------------------------------
  // The offset sums share the adders of the correlation
  always_ff @(posedge clk) begin
    logic [WIDTH-1:0]   real_base;
    logic [WIDTH-1:0]   imag_base;
    logic [2*WIDTH-1:0] real_pair;
    logic [2*WIDTH-1:0] imag_pair;
    logic [2*WIDTH-1:0] power_pair;
    logic [WIDTH-1:0]   real_total;
    logic [WIDTH-1:0]   imag_total;
    real_base  = product_offset ? (product_first ? '0 : offset_real) : correlation_real;
    imag_base  = product_offset ? (product_first ? '0 : offset_imag) : correlation_imag;
    real_pair  = add_three(real_base, product_real[WIDTH-1:0], product_real[2*WIDTH-1:WIDTH]);
    imag_pair  = add_three(imag_base, product_imag[WIDTH-1:0], product_imag[2*WIDTH-1:WIDTH]);
    power_pair = add_three(power, product_power[WIDTH-1:0], product_power[2*WIDTH-1:WIDTH]);
    real_total = real_pair[WIDTH-1:0] + real_pair[2*WIDTH-1:WIDTH];
    imag_total = imag_pair[WIDTH-1:0] + imag_pair[2*WIDTH-1:WIDTH];
    if (reset) begin
      correlation_real <= '0;
      correlation_imag <= '0;
      power            <= '0;
      offset_real      <= '0;
      offset_imag      <= '0;
      offset_done      <= 1'b0;
      sum_valid        <= 1'b0;
    end else begin
      if (product_valid) begin
        correlation_real <= real_total;
        correlation_imag <= imag_total;
        power            <= power_pair[WIDTH-1:0] + power_pair[2*WIDTH-1:WIDTH];
      end
      if (product_offset) begin
        offset_real <= real_total;
        offset_imag <= imag_total;
      end
      offset_done <= product_offset && product_last;
      sum_valid   <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_marker <= product_marker;
  end

  // ---------------------------------------------------------------------------
  // Metric and condition
  // ---------------------------------------------------------------------------
  // 8m >= THRESHOLD * P is tested as 8 * max + 8 * (min >> 1) - THRESHOLD * P >= 0
  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [26:0] rows [4];
    logic [26:0] partial_sum;
    logic [26:0] partial_carry;
    for (int k = 0; k < 4; k++) begin
      rows[k] = threshold[k] ? 27'(power[23:0]) << k : '0;
    end
    partial_sum      = rows[0] ^ rows[1] ^ rows[2];
    partial_carry    = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    magnitude_marker <= sum_marker;
    magnitude_real   <= magnitude(correlation_real);
    magnitude_imag   <= magnitude(correlation_imag);
    threshold_rows   <= {partial_sum ^ partial_carry ^ rows[3],
                         ((partial_sum & partial_carry) | (partial_sum & rows[3]) | (partial_carry & rows[3])) << 1};
    power_enough     <= power[23:0] >= power_min;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      larger_valid <= 1'b0;
    end else begin
      larger_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    larger_marker       <= magnitude_marker;
    larger              <= magnitude_real >= magnitude_imag ? magnitude_real : magnitude_imag;
    half_smaller        <= magnitude_real >= magnitude_imag ? magnitude_imag[23:1] : magnitude_real[23:1];
    threshold_power     <= threshold_rows[53:27] + threshold_rows[26:0];
    larger_power_enough <= power_enough;
  end

  always_ff @(posedge clk) begin
    logic [28:0] first;
    logic [28:0] second;
    logic [28:0] third;
    logic [28:0] sum;
    logic [28:0] carry;
    logic [28:0] difference;
    first      = {2'b00, larger, 3'b000};
    second     = {3'b000, half_smaller, 3'b000};
    third      = ~{2'b00, threshold_power};
    sum        = first ^ second ^ third;
    carry      = ((first & second) | (first & third) | (second & third)) << 1;
    difference = sum + carry + 29'd1;
    if (reset) begin
      condition_valid <= 1'b0;
    end else begin
      condition_valid <= larger_valid;
    end
    condition_marker <= larger_marker;
    condition        <= !difference[28] && larger_power_enough;
  end


endmodule
