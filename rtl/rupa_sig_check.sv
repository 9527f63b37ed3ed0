// ============================================================================
// rupa_sig_check.sv    L-SIG fields, SIG-A CRC and format rules
// ============================================================================

module rupa_sig_check (
    input  logic        clk,
    input  logic        clear,
    input  logic        trace_valid,
    input  logic        trace_siga,
    input  logic [5:0]  trace_index,
    input  logic        trace_bit,
    input  logic [51:0] decoded,
    input  logic [1:0]  format,
    input  logic [1:0]  length_mod,
    output logic        parity_ok,
    output logic        rate_ok,
    output logic [1:0]  decoded_length_mod,
    output logic        crc_ok,
    output logic        format_ok
);

    // ------------------------------------------------------------------------
    // L-SIG fields
    // ------------------------------------------------------------------------
    logic [11:0] length;
    logic [4:0]  digit_sum;

    assign parity_ok = ^decoded[17:0] == 1'b0;
    assign rate_ok   = decoded[3:0] == 4'b1011;
    assign length    = decoded[16:5];

    // 4 = 1 mod 3, so the base-4 digits of LENGTH sum to LENGTH mod 3
    always_comb begin
        digit_sum = '0;
        for (int digit = 0; digit < 6; digit++) begin
            digit_sum = digit_sum + {3'd0, length[2 * digit +: 2]};
        end
        decoded_length_mod = 2'(digit_sum % 5'd3);
    end

    // ------------------------------------------------------------------------
    // CRC of SIG-A bits 0 to 41
    // ------------------------------------------------------------------------
    // The traceback gives the bits last first. The CRC register is linear, so
    // bit i adds T^(41 - i) g to the result, where T is one shift of the
    // register with no input and g = x^2 + x + 1 the feedback taps; the
    // weight register steps through those terms. The preset of ones adds the
    // constant T^42 (all ones).
    localparam logic [7:0] FEEDBACK = 8'h07;

    function automatic logic [7:0] shift_register(input logic [7:0] register);
        return {register[6:0], 1'b0} ^ (register[7] ? FEEDBACK : 8'h00);
    endfunction

    function automatic logic [7:0] preset_term();
        logic [7:0] register;
        register = 8'hFF;
        for (int bit_index = 0; bit_index < 42; bit_index++) begin
            register = shift_register(register);
        end
        return register;
    endfunction

    localparam logic [7:0] PRESET_TERM = preset_term();

    logic [7:0] weight;
    logic [7:0] remainder;
    logic [7:0] register;

    always_ff @(posedge clk) begin
        if (clear) begin
            weight    <= FEEDBACK;
            remainder <= '0;
        end else if (trace_valid && trace_siga && trace_index <= 6'd41) begin
            weight <= shift_register(weight);
            if (trace_bit) begin
                remainder <= remainder ^ weight;
            end
        end
    end

    // the CRC field holds the complement of c7 .. c4, c7 in bit 42
    assign register = PRESET_TERM ^ remainder;
    assign crc_ok   = decoded[45:42] == ~{register[4], register[5], register[6], register[7]};

    // ------------------------------------------------------------------------
    // Format rules
    // ------------------------------------------------------------------------
    logic eht_version;

    assign eht_version = length_mod == 2'd0 && decoded[2:0] == 3'd0;

    always_comb begin
        case (format)
            2'd0: format_ok = length_mod == 2'd1 && !decoded[0];
            2'd1: format_ok = length_mod == 2'd2;
            2'd2: format_ok = eht_version && decoded[6] && decoded[27:26] == 2'd0;
            default: format_ok = eht_version && !decoded[6];
        endcase
    end

endmodule
