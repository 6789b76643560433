// ----------------------------------------------------------------------------
// fakeram7_256x256.v
// Simulation model of the fakeram7_256x256 macro
// ----------------------------------------------------------------------------

module fakeram7_256x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS          = 256;
    parameter WORD_DEPTH    = 256;
    parameter ADDR_WIDTH    = 8;
    parameter STUCK_ENABLE  = 0;
    parameter STUCK_ADDRESS = 0;
    parameter STUCK_BIT     = 0;
    parameter STUCK_VALUE   = 0;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] memory [0:WORD_DEPTH-1];
    reg [BITS-1:0] stored_word;

    // Stored word with the optional stuck bit
    always @(*) begin
        stored_word = wd_in;
        if (STUCK_ENABLE != 0 && addr_in == STUCK_ADDRESS) begin
            stored_word[STUCK_BIT] = (STUCK_VALUE != 0);
        end
    end

    // A write overwrites the word, and only a read leaves a defined output.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= stored_word;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {BITS{1'bx}};
        end
    end

endmodule
