// ============================================================================
// rupa_network.sv    Buffer read and write paths, group registers
// ============================================================================

module rupa_network #(
    parameter int LANES = 4
) (
    input  logic         clk,
    input  logic         engine_clock,
    input  logic         reset,

    input  logic [255:0] buffer0_m0_read_data,
    input  logic [255:0] buffer0_m1_read_data,
    input  logic [255:0] buffer1_m0_read_data,
    input  logic [255:0] buffer1_m1_read_data,
    input  logic         capture_buffer,

    input  logic         group_load_first,
    input  logic         group_load_second,
    input  logic         select_shift,
    input  logic         select_parity,
    output logic [127:0] butterfly_samples,

    input  logic         result_valid,
    input  logic [2:0]   result_lane,
    input  logic         result_parity,
    input  logic [1:0]   permutation,
    input  logic [127:0] result_samples,
    input  logic         engine_writing,
    input  logic         engine_write_second,
    input  logic         engine_buffer,
    output logic [255:0] write_data [2][2],

    input  logic [255:0] fill_word,

    input  logic         readout_push,
    input  logic         readout_push_macro,
    input  logic         readout_advance,
    output logic [1:0]   readout_occupancy,
    output logic [127:0] readout_tones
);

    localparam logic [1:0] PERMUTATION_NONE   = 2'd0;
    localparam logic [1:0] PERMUTATION_FIRST  = 2'd1;
    localparam logic [1:0] PERMUTATION_SECOND = 2'd2;

    // ------------------------------------------------------------------------
    // Network read register
    // ------------------------------------------------------------------------

    logic [255:0] captured [2];

    always_ff @(posedge clk) begin
        captured[0] <= capture_buffer ? buffer1_m0_read_data : buffer0_m0_read_data;
        captured[1] <= capture_buffer ? buffer1_m1_read_data : buffer0_m1_read_data;
    end

    // ------------------------------------------------------------------------
    // Read group register
    // ------------------------------------------------------------------------

    // One shift chain per pair and macro. The butterfly takes position 0, and
    // the chain moves one lane on every butterfly. The next group's first pair
    // lands while the last lanes of the current group are still in the chain,
    // so it is loaded behind them.
    localparam int BEHIND       = LANES == 4 ? 2 : 1;
    localparam int FIRST_LENGTH = BEHIND + 8;

    logic [31:0] first_chain [2][FIRST_LENGTH];
    logic [31:0] second_chain [2][8];

    always_ff @(posedge engine_clock) begin
        for (int macro = 0; macro < 2; macro++) begin
            for (int position = 0; position < FIRST_LENGTH; position++) begin
                if (group_load_first && position >= BEHIND) begin
                    first_chain[macro][position] <= captured[macro][32*(position-BEHIND) +: 32];
                end else if (select_shift) begin
                    if (position == FIRST_LENGTH - 1) begin
                        first_chain[macro][position] <= captured[macro][32*7 +: 32];
                    end else begin
                        first_chain[macro][position] <= first_chain[macro][position+1];
                    end
                end
            end
            for (int position = 0; position < 8; position++) begin
                if (group_load_second) begin
                    second_chain[macro][position] <= captured[macro][32*position +: 32];
                end else if (select_shift) begin
                    if (position == 7) begin
                        second_chain[macro][position] <= captured[macro][32*7 +: 32];
                    end else begin
                        second_chain[macro][position] <= second_chain[macro][position+1];
                    end
                end
            end
        end
    end

    // Butterfly input order a, b, c, d
    always_comb begin
        if (select_parity) begin
            butterfly_samples = {second_chain[1][0], second_chain[0][0], first_chain[0][0], first_chain[1][0]};
        end else begin
            butterfly_samples = {second_chain[0][0], second_chain[1][0], first_chain[1][0], first_chain[0][0]};
        end
    end

    // ------------------------------------------------------------------------
    // Write permutation and write group register
    // ------------------------------------------------------------------------

    // Result m of butterfly lane i goes to word g and lane l of the group. In
    // passes 2 and later g = m and l = i, in pass 0 g = i[1:0] and
    // l = {i[2], m}, and in pass 1 g = {i[2], m[1]} and l = {m[0], i[1:0]}.
    // The word sits in pair g[1] and macro g[0] ^ g[1] ^ parity. Each slot
    // takes one fixed crossbar port, chosen so that the four results of any
    // lane use four different ports.
    function automatic logic [1:0] slot_port(input logic pair, input logic macro, input logic [2:0] lane);
        return {pair ^ lane[1] ^ lane[2], macro ^ pair ^ lane[0]};
    endfunction

    logic [31:0] write_group [2][2][8];
    logic [31:0] write_side [2];
    logic [31:0] port_data [4];
    logic        slot_enable [2][2][8];
    logic        side_load;
    logic        side_unload;

    always_comb begin
        logic [1:0] word;
        logic [2:0] lane;
        logic       pair;
        logic       macro;
        logic [1:0] port;

        for (int index = 0; index < 4; index++) begin
            port_data[index] = '0;
        end
        for (int pair_index = 0; pair_index < 2; pair_index++) begin
            for (int macro_index = 0; macro_index < 2; macro_index++) begin
                for (int lane_index = 0; lane_index < 8; lane_index++) begin
                    slot_enable[pair_index][macro_index][lane_index] = 1'b0;
                end
            end
        end

        for (int result = 0; result < 4; result++) begin
            case (permutation)
                PERMUTATION_FIRST: begin
                    word = result_lane[1:0];
                    lane = {result_lane[2], 2'(result)};
                end
                PERMUTATION_SECOND: begin
                    word = {result_lane[2], 1'(result >> 1)};
                    lane = {1'(result), result_lane[1:0]};
                end
                default: begin
                    word = 2'(result);
                    lane = result_lane;
                end
            endcase
            pair = word[1];
            macro = word[0] ^ word[1] ^ result_parity;
            port = slot_port(pair, macro, lane);
            port_data[port] = port_data[port] | result_samples[32*result +: 32];
            slot_enable[pair][macro][lane] = result_valid;
        end

        // Lane 0 of the second pair is still on the macro pins when the next
        // group's first results arrive, so it is held back one result.
        side_load = result_valid && permutation == PERMUTATION_NONE && result_lane == 3'd0;
        side_unload = result_valid && permutation == PERMUTATION_NONE && result_lane == 3'd1;
        if (side_load) begin
            slot_enable[1][0][0] = 1'b0;
            slot_enable[1][1][0] = 1'b0;
        end
        if (side_unload) begin
            slot_enable[1][0][0] = 1'b1;
            slot_enable[1][1][0] = 1'b1;
        end
    end

    always_ff @(posedge engine_clock) begin
        for (int pair = 0; pair < 2; pair++) begin
            for (int macro = 0; macro < 2; macro++) begin
                for (int lane = 0; lane < 8; lane++) begin
                    if (slot_enable[pair][macro][lane]) begin
                        if (pair == 1 && lane == 0 && permutation == PERMUTATION_NONE) begin
                            write_group[pair][macro][lane] <= write_side[macro];
                        end else begin
                            write_group[pair][macro][lane] <= port_data[slot_port(1'(pair), 1'(macro), 3'(lane))];
                        end
                    end
                end
            end
        end
        if (side_load) begin
            write_side[0] <= port_data[slot_port(1'b1, 1'b0, 3'd0)];
            write_side[1] <= port_data[slot_port(1'b1, 1'b1, 3'd0)];
        end
    end

    // ------------------------------------------------------------------------
    // Write data registers
    // ------------------------------------------------------------------------

    logic [255:0] fill_data;

    always_ff @(posedge clk) begin
        fill_data <= fill_word;
    end

    // Each buffer macro has its own write select, one copy for every two lanes.
    // The selects are set only for the buffer that the engine writes. This
    // keeps the two buffers' selects and write data registers apart, which
    // would otherwise hold the same bits and be merged by synthesis.
    logic write_engine [2][2][4];
    logic write_second [2][2][4];

    (* keep *) always_ff @(posedge clk) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int macro = 0; macro < 2; macro++) begin
                for (int quarter = 0; quarter < 4; quarter++) begin
                    write_engine[buffer][macro][quarter] <= engine_writing && engine_buffer == 1'(buffer);
                    write_second[buffer][macro][quarter] <= engine_write_second && engine_buffer == 1'(buffer);
                end
            end
        end
    end

    // The macro pins are driven straight from these registers, which split
    // the path from the selects to the macro into two cycles. A write
    // therefore reaches its macro one cycle after its select.
    always_ff @(posedge clk) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            for (int macro = 0; macro < 2; macro++) begin
                for (int lane = 0; lane < 8; lane++) begin
                    write_data[buffer][macro][32*lane +: 32] <= write_engine[buffer][macro][lane/2]
                        ? write_group[write_second[buffer][macro][lane/2]][macro][lane]
                        : fill_data[32*lane +: 32];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readout words
    // ------------------------------------------------------------------------

    logic [255:0] readout_word [3];
    logic [1:0]   readout_write_index;
    logic [1:0]   readout_read_index;
    logic         readout_half;
    logic         readout_pop;

    assign readout_pop = readout_advance && readout_half;

    always_ff @(posedge clk) begin
        if (readout_push) begin
            readout_word[readout_write_index] <= captured[readout_push_macro];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            readout_write_index <= '0;
            readout_read_index <= '0;
            readout_half <= 1'b0;
            readout_occupancy <= '0;
        end else begin
            if (readout_push) begin
                readout_write_index <= readout_write_index == 2'd2 ? 2'd0 : readout_write_index + 2'd1;
            end
            if (readout_advance) begin
                readout_half <= ~readout_half;
            end
            if (readout_pop) begin
                readout_read_index <= readout_read_index == 2'd2 ? 2'd0 : readout_read_index + 2'd1;
            end
            readout_occupancy <= readout_occupancy + 2'(readout_push) - 2'(readout_pop);
        end
    end

    assign readout_tones = readout_word[readout_read_index][128*readout_half +: 128];

endmodule
