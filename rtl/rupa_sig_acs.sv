// ============================================================================
// rupa_sig_acs.sv    Path metric ring and add-compare-select units
// ============================================================================

module rupa_sig_acs (
    input  logic        clk,
    input  logic        reset,
    input  logic        step_active,
    input  logic        first_step,
    input  logic [2:0]  position,
    input  logic [3:0]  revolution,
    input  logic [1:0]  received,
    input  logic        ring_keep,
    output logic [63:0] decisions
);

    // ------------------------------------------------------------------------
    // Metric ring
    // ------------------------------------------------------------------------
    // 64 entries of {decision, metric} rotate four places per cycle, so one
    // revolution of 16 cycles is one trellis step and no entry needs an
    // enable. In cycle r the head group holds addresses 4r to 4r + 3, and
    // position p holds address 4r + p. State s lives at address rotl(s, n)
    // during step n, which makes every butterfly update in place: its two
    // old states sit at addresses that differ in bit m = n mod 6, and its
    // new states j and j + 32 go back to the same two addresses. For m = 0
    // and 1 both partners are in the head group (two butterflies a cycle);
    // for larger m the head group meets the group 2^m further on, in the
    // cycles where bit m of its addresses is 0 (four butterflies).
    logic [8:0] metric_ring [64];
    logic [8:0] ring_next [64];

    // ------------------------------------------------------------------------
    // Stage 0: branch metrics for the next cycle
    // ------------------------------------------------------------------------
    // The step inputs describe the next cycle, so the branch metrics and the
    // operand selection are registered ahead of the ring read.
    logic [3:0] upcoming;
    logic       lower_cycle;
    logic       wide;
    logic [5:0] address [4];

    function automatic logic [5:0] rotate_right(input logic [5:0] value, input logic [2:0] amount);
        logic [11:0] doubled;
        doubled = {value, value} >> amount;
        return doubled[5:0];
    endfunction

    // Hamming distance to the code word (A, B) of the branch that leaves
    // the even state s with input 0
    function automatic logic [1:0] branch_metric(input logic [5:0] state, input logic [1:0] pair);
        logic output_a;
        logic output_b;
        output_a = state[4] ^ state[3] ^ state[1] ^ pair[0];
        output_b = state[5] ^ state[4] ^ state[3] ^ pair[1];
        return {1'b0, output_a} + {1'b0, output_b};
    endfunction

    assign upcoming = revolution + 4'd1;
    assign wide     = position >= 3'd2;

    always_comb begin
        case (position)
            3'd2: lower_cycle = !upcoming[0];
            3'd3: lower_cycle = !upcoming[1];
            3'd4: lower_cycle = !upcoming[2];
            3'd5: lower_cycle = !upcoming[3];
            default: lower_cycle = 1'b1;
        endcase
    end

    // lower addresses of butterflies A to D
    always_comb begin
        address[0] = {upcoming, 2'd0};
        address[2] = {upcoming, 2'd2};
        address[3] = {upcoming, 2'd3};
        if (position == 3'd0) begin
            address[1] = {upcoming, 2'd2};
        end else begin
            address[1] = {upcoming, 2'd1};
        end
    end

    logic             read_pair;
    logic             read_wide;
    logic             read_first;
    logic             read_origin;
    logic [5:0]       read_select;
    logic [3:0][1:0]  read_branch;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pair <= 1'b0;
            read_wide <= 1'b0;
        end else begin
            read_pair <= step_active && lower_cycle;
            read_wide <= step_active && lower_cycle && wide;
        end
    end

    always_ff @(posedge clk) begin
        read_first  <= first_step;
        read_origin <= upcoming == 4'd0;
        read_select <= 6'b000001 << position;
        for (int unit = 0; unit < 4; unit++) begin
            read_branch[unit] <= branch_metric(rotate_right(address[unit], position), received);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: operands
    // ------------------------------------------------------------------------
    logic [7:0] lower [4];
    logic [7:0] upper [4];

    always_comb begin
        lower[0] = metric_ring[0][7:0];
        lower[1] = read_select[0] ? metric_ring[2][7:0] : metric_ring[1][7:0];
        lower[2] = metric_ring[2][7:0];
        lower[3] = metric_ring[3][7:0];
        upper[0] = metric_ring[1][7:0];
        upper[1] = metric_ring[3][7:0];
        upper[2] = metric_ring[6][7:0];
        upper[3] = metric_ring[7][7:0];
        if (read_select[1]) begin
            upper[0] = metric_ring[2][7:0];
        end
        for (int bit_index = 2; bit_index < 6; bit_index++) begin
            if (read_select[bit_index]) begin
                upper[0] = metric_ring[(1 << bit_index) + 0][7:0];
                upper[1] = metric_ring[(1 << bit_index) + 1][7:0];
                upper[2] = metric_ring[(1 << bit_index) + 2][7:0];
                upper[3] = metric_ring[(1 << bit_index) + 3][7:0];
            end
        end

        // start metrics: 0 for state 0, 64 for the others
        if (read_first) begin
            for (int unit = 0; unit < 4; unit++) begin
                lower[unit] = 8'd64;
                upper[unit] = 8'd64;
            end
            if (read_origin) begin
                lower[0] = 8'd0;
            end
        end
    end

    logic            stage_pair;
    logic            stage_wide;
    logic [5:0]      stage_select;
    logic [3:0][1:0] stage_branch;
    logic [7:0]      stage_lower [4];
    logic [7:0]      stage_upper [4];

    always_ff @(posedge clk) begin
        if (reset) begin
            stage_pair <= 1'b0;
            stage_wide <= 1'b0;
        end else begin
            stage_pair <= read_pair;
            stage_wide <= read_wide;
        end
    end

    always_ff @(posedge clk) begin
        stage_select <= read_select;
        stage_branch <= read_branch;
        for (int unit = 0; unit < 4; unit++) begin
            stage_lower[unit] <= lower[unit];
            stage_upper[unit] <= upper[unit];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: add, compare, select and write back
    // ------------------------------------------------------------------------
    // New state j (newest bit 0) keeps the lower address, j + 32 the upper.
    // On a tie the predecessor with x = 0 (the lower address) wins.
    logic [8:0] zero_entry [4];
    logic [8:0] one_entry [4];

    function automatic logic [8:0] select_entry(input logic [7:0] from_lower, input logic [7:0] from_upper);
        logic choice;
        choice = from_upper < from_lower;
        return {choice, choice ? from_upper : from_lower};
    endfunction

    always_comb begin
        for (int unit = 0; unit < 4; unit++) begin
            zero_entry[unit] = select_entry(stage_lower[unit] + {6'd0, stage_branch[unit]},
                                            stage_upper[unit] + {6'd0, 2'd2 - stage_branch[unit]});
            one_entry[unit]  = select_entry(stage_lower[unit] + {6'd0, 2'd2 - stage_branch[unit]},
                                            stage_upper[unit] + {6'd0, stage_branch[unit]});
        end
    end

    // Results land where their entries have moved to: the head group goes
    // to 56 .. 59 and the far group to 2^m - 8 onwards.
    always_comb begin
        for (int index = 0; index < 60; index++) begin
            ring_next[index] = metric_ring[index + 4];
        end
        for (int index = 60; index < 64; index++) begin
            ring_next[index] = ring_keep ? metric_ring[index - 60] : 9'd0;
        end

        if (stage_pair) begin
            ring_next[56] = zero_entry[0];
            if (stage_select[0]) begin
                ring_next[57] = one_entry[0];
                ring_next[58] = zero_entry[1];
                ring_next[59] = one_entry[1];
            end else if (stage_select[1]) begin
                ring_next[57] = zero_entry[1];
                ring_next[58] = one_entry[0];
                ring_next[59] = one_entry[1];
            end else begin
                ring_next[57] = zero_entry[1];
                ring_next[58] = zero_entry[2];
                ring_next[59] = zero_entry[3];
            end
        end
        if (stage_wide) begin
            for (int bit_index = 2; bit_index < 6; bit_index++) begin
                if (stage_select[bit_index]) begin
                    for (int unit = 0; unit < 4; unit++) begin
                        ring_next[((1 << bit_index) + 56 + unit) % 64] = one_entry[unit];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 64; index++) begin
            metric_ring[index] <= ring_next[index];
        end
    end

    // Decision bits by address, as the ring stands in cycle 1 of the next step
    always_comb begin
        for (int address_index = 0; address_index < 64; address_index++) begin
            decisions[address_index] = metric_ring[(address_index + 60) % 64][8];
        end
    end

endmodule
