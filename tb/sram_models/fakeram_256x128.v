// ----------------------------------------------------------------------------
// fakeram_256x128.v
// Simulation model of the fakeram_256x128 macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS          = 128;
    parameter WORD_DEPTH    = 256;
    parameter ADDR_WIDTH    = 8;

    output reg  [BITS-1:0]       rd_out;
    input  wire [ADDR_WIDTH-1:0] addr_in;
    input  wire                  we_in;
    input  wire [BITS-1:0]       wd_in;
    input  wire                  clk;
    input  wire                  ce_in;

    reg [BITS-1:0] memory [0:WORD_DEPTH-1];
    reg [BITS-1:0] stored_word;

    // A unit test sets these to place stuck bits, which are off by default.
    reg                  stuck_enable  = 1'b0;
    reg [ADDR_WIDTH-1:0] stuck_address = {ADDR_WIDTH{1'b0}};
    reg [BITS-1:0]       stuck_mask    = {BITS{1'b0}};
    reg                  stuck_value   = 1'b0;

    always @(*) begin
        stored_word = wd_in;
        if (stuck_enable && addr_in == stuck_address) begin
            stored_word = (wd_in & ~stuck_mask) | (stuck_mask & {BITS{stuck_value}});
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
