// ----------------------------------------------------------------------------
// fakeram7_256x32.v
// Simulation model of the fakeram7_256x32 macro
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS          = 32;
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

    // ------------------------------------------------------------------------
    // Stuck bit from the command line
    // ------------------------------------------------------------------------

    // +sram_stuck=NAME places one stuck bit in each model whose instance path
    // contains NAME (g_snapshot[12], say). Word, bit and value are 0 unless
    // +sram_stuck_address, +sram_stuck_bit or +sram_stuck_value give them.
    initial begin : stuck_plusargs
        string  target;
        string  path;
        integer number;
        path = $sformatf("%m");
        if ($value$plusargs("sram_stuck=%s", target) && target.len() > 0) begin
            for (int i = 0; i + target.len() <= path.len(); i++) begin
                if (path.substr(i, i + target.len() - 1) == target) begin
                    stuck_enable = 1'b1;
                end
            end
        end
        if (stuck_enable) begin
            stuck_mask = {{(BITS-1){1'b0}}, 1'b1};
            if ($value$plusargs("sram_stuck_address=%d", number)) begin
                stuck_address = number[ADDR_WIDTH-1:0];
            end
            if ($value$plusargs("sram_stuck_bit=%d", number)) begin
                stuck_mask = stuck_mask << (number % BITS);
            end
            if ($value$plusargs("sram_stuck_value=%d", number)) begin
                stuck_value = number[0];
            end
            $display("SRAM %s: bit %0d of word %0d stuck at %0d", path, $clog2(stuck_mask), stuck_address, stuck_value);
        end
    end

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
