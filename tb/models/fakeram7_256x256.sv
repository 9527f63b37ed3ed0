// ============================================================================
// fakeram7_256x256.sv    Simulation model of the 256 x 256 macro
// ============================================================================

module fakeram7_256x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] memory [256];

    // rd_out keeps its value after a write or an idle cycle. The kit model
    // gives unknown data there, and the design never samples it then.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
