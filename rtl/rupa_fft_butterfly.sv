// ============================================================================
// rupa_fft_butterfly.sv    Radix-4 butterfly, twiddle products and rounding
// ============================================================================

module rupa_fft_butterfly #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         input_valid,
    input  logic         input_phase,
    input  logic [2:0]   input_lane,
    input  logic         input_parity,
    input  logic [127:0] input_samples,
    input  logic [9:0]   input_exponent,
    input  logic [1:0]   shift,
    output logic         output_valid,
    output logic         output_last_next,
    output logic [2:0]   output_lane,
    output logic         output_parity,
    output logic [127:0] output_samples
);

    // ------------------------------------------------------------------------
    // Pipeline tokens
    // ------------------------------------------------------------------------

    // Stage 0 input, 1 sums and twiddle fold, 2 butterfly outputs and twiddle
    // table, 3 twiddle digits, 4 and 5 multipliers, 6 rounded output.
    logic [5:0] token_valid;
    logic [5:0] token_phase;
    logic [2:0] token_lane [6];
    logic [5:0] token_parity;

    always_ff @(posedge clk) begin
        if (reset) begin
            token_valid <= '0;
        end else begin
            token_valid <= {token_valid[4:0], input_valid};
        end
    end

    always_ff @(posedge clk) begin
        token_phase <= {token_phase[4:0], input_phase};
        token_parity <= {token_parity[4:0], input_parity};
        token_lane[0] <= input_lane;
        for (int stage = 1; stage < 6; stage++) begin
            token_lane[stage] <= token_lane[stage-1];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 0: input register
    // ------------------------------------------------------------------------

    logic signed [15:0] in_real [4];
    logic signed [15:0] in_imag [4];
    logic [9:0]         exponent_first;

    always_ff @(posedge clk) begin
        for (int index = 0; index < 4; index++) begin
            in_real[index] <= input_samples[32*index +: 16];
            in_imag[index] <= input_samples[32*index+16 +: 16];
        end
        exponent_first <= input_exponent;
    end

    // ------------------------------------------------------------------------
    // Stage 1: a + c, a - c, b + d, b - d
    // ------------------------------------------------------------------------

    logic signed [16:0] sum_ac_real;
    logic signed [16:0] sum_ac_imag;
    logic signed [16:0] difference_ac_real;
    logic signed [16:0] difference_ac_imag;
    logic signed [16:0] sum_bd_real;
    logic signed [16:0] sum_bd_imag;
    logic signed [16:0] difference_bd_real;
    logic signed [16:0] difference_bd_imag;

    always_ff @(posedge clk) begin
        sum_ac_real <= 17'(in_real[0]) + 17'(in_real[2]);
        sum_ac_imag <= 17'(in_imag[0]) + 17'(in_imag[2]);
        difference_ac_real <= 17'(in_real[0]) - 17'(in_real[2]);
        difference_ac_imag <= 17'(in_imag[0]) - 17'(in_imag[2]);
        sum_bd_real <= 17'(in_real[1]) + 17'(in_real[3]);
        sum_bd_imag <= 17'(in_imag[1]) + 17'(in_imag[3]);
        difference_bd_real <= 17'(in_real[1]) - 17'(in_real[3]);
        difference_bd_imag <= 17'(in_imag[1]) - 17'(in_imag[3]);
    end

    // Twiddle exponents of outputs 1 to 3 and their fold into the first octant
    logic [11:0] exponent_second;
    logic [11:0] exponent_third;
    logic [11:0] exponent_of [1:3];
    logic [1:0]  fold_quadrant [1:3];
    logic        fold_swap [1:3];
    logic [9:0]  fold_address [1:3];

    always_comb begin
        exponent_second = {1'b0, exponent_first, 1'b0};
        exponent_third = {2'b00, exponent_first} + {1'b0, exponent_first, 1'b0};
        exponent_of[1] = {2'b00, exponent_first};
        exponent_of[2] = exponent_second;
        exponent_of[3] = exponent_third;
    end

    always_ff @(posedge clk) begin
        for (int port = 1; port <= 3; port++) begin
            fold_quadrant[port] <= exponent_of[port][11:10];
            fold_swap[port] <= exponent_of[port][9] ^ (exponent_of[port][11:10] == 2'd1);
            fold_address[port] <= exponent_of[port][9] ? 10'(-exponent_of[port][9:0]) : exponent_of[port][9:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: z0 to z3
    // ------------------------------------------------------------------------

    logic signed [17:0] z_real [4];
    logic signed [17:0] z_imag [4];

    always_ff @(posedge clk) begin
        z_real[0] <= 18'(sum_ac_real) + 18'(sum_bd_real);
        z_imag[0] <= 18'(sum_ac_imag) + 18'(sum_bd_imag);
        z_real[1] <= 18'(difference_ac_real) + 18'(difference_bd_imag);
        z_imag[1] <= 18'(difference_ac_imag) - 18'(difference_bd_real);
        z_real[2] <= 18'(sum_ac_real) - 18'(sum_bd_real);
        z_imag[2] <= 18'(sum_ac_imag) - 18'(sum_bd_imag);
        z_real[3] <= 18'(difference_ac_real) - 18'(difference_bd_imag);
        z_imag[3] <= 18'(difference_ac_imag) + 18'(difference_bd_real);
    end

    // ------------------------------------------------------------------------
    // Twiddle table at stage 2, digits at stage 3, products at stages 4 and 5
    // ------------------------------------------------------------------------

    // re = zr C - zi S and im = zr S + zi C, with C and S as magnitude and sign.
    // LANES = 2 shares each multiplier between re (phase 0) and im (phase 1).
    function automatic logic [23:0] booth_digits(input logic [14:0] magnitude);
        logic [16:0] padded;
        logic [7:0]  one;
        logic [7:0]  two;
        logic [7:0]  high;
        padded = {1'b0, magnitude, 1'b0};
        for (int digit = 0; digit < 8; digit++) begin
            one[digit] = padded[2*digit+1] ^ padded[2*digit];
            two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                                  | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
            high[digit] = padded[2*digit+2];
        end
        return {high, two, one};
    endfunction

    logic [19:0]        product_real_high [1:3];
    logic               product_real_sticky [1:3];
    logic [19:0]        product_imag_high [1:3];
    logic               product_imag_sticky [1:3];
    logic signed [17:0] z0_real_delayed [3];
    logic signed [17:0] z0_imag_delayed [3];
    logic signed [17:0] z_real_aligned [1:3];
    logic signed [17:0] z_imag_aligned [1:3];
    logic [1:0]         table_quadrant [1:3];
    logic               table_swap [1:3];

    always_ff @(posedge clk) begin
        z0_real_delayed[0] <= z_real[0];
        z0_imag_delayed[0] <= z_imag[0];
        for (int stage = 1; stage < 3; stage++) begin
            z0_real_delayed[stage] <= z0_real_delayed[stage-1];
            z0_imag_delayed[stage] <= z0_imag_delayed[stage-1];
        end
    end

    // The table output is registered, so z1 to z3 wait one stage for their
    // digits
    always_ff @(posedge clk) begin
        for (int port = 1; port <= 3; port++) begin
            z_real_aligned[port] <= z_real[port];
            z_imag_aligned[port] <= z_imag[port];
            table_quadrant[port] <= fold_quadrant[port];
            table_swap[port] <= fold_swap[port];
        end
    end

    for (genvar port = 1; port <= 3; port++) begin : g_port
        logic [14:0] table_cosine_next;
        logic [13:0] table_sine_next;
        logic [14:0] table_cosine;
        logic [13:0] table_sine;
        logic [23:0] cosine_encoded;
        logic [23:0] sine_encoded;

        rupa_fft_twiddle u_table (
            .address (fold_address[port]),
            .cosine  (table_cosine_next),
            .sine    (table_sine_next)
        );

        always_ff @(posedge clk) begin
            table_cosine <= table_cosine_next;
            table_sine <= table_sine_next;
        end

        assign cosine_encoded = booth_digits(table_swap[port] ? {1'b0, table_sine} : table_cosine);
        assign sine_encoded = booth_digits(table_swap[port] ? table_cosine : {1'b0, table_sine});

        if (LANES == 4) begin : g_full
            // The signs are folded into the digit signs here, to keep the wide
            // fanout of a sign bit out of the multiplier stage.
            logic [7:0] cosine_one;
            logic [7:0] cosine_two;
            logic [7:0] cosine_negative;
            logic [7:0] sine_one;
            logic [7:0] sine_two;
            logic [7:0] sine_negative;
            logic [7:0] sine_negated;

            always_ff @(posedge clk) begin
                {cosine_two, cosine_one} <= cosine_encoded[15:0];
                {sine_two, sine_one} <= sine_encoded[15:0];
                cosine_negative <= cosine_encoded[23:16] ^ {8{table_quadrant[port] != 2'd0}};
                sine_negative <= sine_encoded[23:16] ^ {8{table_quadrant[port] != 2'd2}};
                sine_negated <= sine_encoded[23:16] ^ {8{table_quadrant[port] == 2'd2}};
            end

            rupa_fft_multiplier u_real (
                .clk             (clk),
                .first_value     (z_real_aligned[port]),
                .first_one       (cosine_one),
                .first_two       (cosine_two),
                .first_negative  (cosine_negative),
                .second_value    (z_imag_aligned[port]),
                .second_one      (sine_one),
                .second_two      (sine_two),
                .second_negative (sine_negated),
                .product_high    (product_real_high[port]),
                .product_sticky  (product_real_sticky[port])
            );

            rupa_fft_multiplier u_imag (
                .clk             (clk),
                .first_value     (z_real_aligned[port]),
                .first_one       (sine_one),
                .first_two       (sine_two),
                .first_negative  (sine_negative),
                .second_value    (z_imag_aligned[port]),
                .second_one      (cosine_one),
                .second_two      (cosine_two),
                .second_negative (cosine_negative),
                .product_high    (product_imag_high[port]),
                .product_sticky  (product_imag_sticky[port])
            );
        end else begin : g_shared
            // The digits are registered in the order the shared multiplier takes
            // them in the coming phase, signs included, so no select or sign
            // sits in the multiplier stage.
            logic [7:0] first_one;
            logic [7:0] first_two;
            logic [7:0] first_negative;
            logic [7:0] second_one;
            logic [7:0] second_two;
            logic [7:0] second_negative;

            always_ff @(posedge clk) begin
                if (token_phase[2]) begin
                    {first_two, first_one} <= sine_encoded[15:0];
                    {second_two, second_one} <= cosine_encoded[15:0];
                    first_negative <= sine_encoded[23:16] ^ {8{table_quadrant[port] != 2'd2}};
                    second_negative <= cosine_encoded[23:16] ^ {8{table_quadrant[port] != 2'd0}};
                end else begin
                    {first_two, first_one} <= cosine_encoded[15:0];
                    {second_two, second_one} <= sine_encoded[15:0];
                    first_negative <= cosine_encoded[23:16] ^ {8{table_quadrant[port] != 2'd0}};
                    second_negative <= sine_encoded[23:16] ^ {8{table_quadrant[port] == 2'd2}};
                end
            end

            rupa_fft_multiplier u_shared (
                .clk             (clk),
                .first_value     (z_real_aligned[port]),
                .first_one       (first_one),
                .first_two       (first_two),
                .first_negative  (first_negative),
                .second_value    (z_imag_aligned[port]),
                .second_one      (second_one),
                .second_two      (second_two),
                .second_negative (second_negative),
                .product_high    (product_real_high[port]),
                .product_sticky  (product_real_sticky[port])
            );

            assign product_imag_high[port] = product_real_high[port];
            assign product_imag_sticky[port] = product_real_sticky[port];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: round half to even and output register
    // ------------------------------------------------------------------------

    function automatic logic [15:0] round_product(input logic [19:0] high, input logic sticky_low, input logic [1:0] amount);
        logic [15:0] quotient;
        logic        guard;
        logic        sticky;
        logic        round_up;
        case (amount)
            2'd0: begin
                quotient = high[16:1];
                guard = high[0];
                sticky = sticky_low;
            end
            2'd1: begin
                quotient = high[17:2];
                guard = high[1];
                sticky = sticky_low | high[0];
            end
            2'd2: begin
                quotient = high[18:3];
                guard = high[2];
                sticky = sticky_low | (|high[1:0]);
            end
            default: begin
                quotient = high[19:4];
                guard = high[3];
                sticky = sticky_low | (|high[2:0]);
            end
        endcase
        round_up = guard & (sticky | quotient[0]);
        return quotient + 16'(round_up);
    endfunction

    function automatic logic [15:0] round_sum(input logic [17:0] value, input logic [1:0] amount);
        logic [15:0] quotient;
        logic        guard;
        logic        sticky;
        logic        round_up;
        case (amount)
            2'd0: begin
                quotient = value[15:0];
                guard = 1'b0;
                sticky = 1'b0;
            end
            2'd1: begin
                quotient = value[16:1];
                guard = value[0];
                sticky = 1'b0;
            end
            2'd2: begin
                quotient = value[17:2];
                guard = value[1];
                sticky = value[0];
            end
            default: begin
                quotient = {value[17], value[17:3]};
                guard = value[2];
                sticky = |value[1:0];
            end
        endcase
        round_up = guard & (sticky | quotient[0]);
        return quotient + 16'(round_up);
    endfunction

    logic [15:0] rounded_real [4];
    logic [15:0] rounded_imag [4];

    always_comb begin
        rounded_real[0] = round_sum(z0_real_delayed[2], shift);
        rounded_imag[0] = round_sum(z0_imag_delayed[2], shift);
        for (int port = 1; port <= 3; port++) begin
            rounded_real[port] = round_product(product_real_high[port], product_real_sticky[port], shift);
            rounded_imag[port] = round_product(product_imag_high[port], product_imag_sticky[port], shift);
        end
    end

    if (LANES == 4) begin : g_output_full
        always_ff @(posedge clk) begin
            for (int index = 0; index < 4; index++) begin
                output_samples[32*index +: 32] <= {rounded_imag[index], rounded_real[index]};
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                output_valid <= 1'b0;
            end else begin
                output_valid <= token_valid[5];
            end
        end

        assign output_last_next = token_valid[5] && token_lane[5] == 3'd7;
    end else begin : g_output_shared
        logic [15:0] held_real [1:3];

        always_ff @(posedge clk) begin
            if (!token_phase[5]) begin
                for (int port = 1; port <= 3; port++) begin
                    held_real[port] <= rounded_real[port];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (token_phase[5]) begin
                output_samples[31:0] <= {rounded_imag[0], rounded_real[0]};
                for (int port = 1; port <= 3; port++) begin
                    output_samples[32*port +: 32] <= {rounded_imag[port], held_real[port]};
                end
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                output_valid <= 1'b0;
            end else begin
                output_valid <= token_valid[5] & token_phase[5];
            end
        end

        assign output_last_next = token_valid[5] && token_phase[5] && token_lane[5] == 3'd7;
    end

    always_ff @(posedge clk) begin
        output_lane <= token_lane[5];
        output_parity <= token_parity[5];
    end

endmodule
