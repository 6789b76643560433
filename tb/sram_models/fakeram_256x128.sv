// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the fakeram_256x128 macro
// ----------------------------------------------------------------------------

module fakeram_256x128 #(
    parameter int BITS          = 128,
    parameter int WORD_DEPTH    = 256,
    parameter int ADDR_WIDTH    = 8,
    parameter bit STUCK_ENABLE  = 1'b0,
    parameter int STUCK_ADDRESS = 0,
    parameter int STUCK_BIT     = 0,
    parameter bit STUCK_VALUE   = 1'b0
) (
    output logic [BITS-1:0]       rd_out,
    input  logic [ADDR_WIDTH-1:0] addr_in,
    input  logic                  we_in,
    input  logic [BITS-1:0]       wd_in,
    input  logic                  clk,
    input  logic                  ce_in
);

    logic [BITS-1:0] memory [WORD_DEPTH];

    // A write overwrites the word, and only a read leaves a defined output.
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
            if (STUCK_ENABLE && addr_in == ADDR_WIDTH'(STUCK_ADDRESS)) begin
                memory[addr_in][STUCK_BIT] <= STUCK_VALUE;
            end
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
