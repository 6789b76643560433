// ----------------------------------------------------------------------------
// tfoe_sram.sv
// SRAM macro wrapper with access gate and BIST compare
// ----------------------------------------------------------------------------

module tfoe_sram #(
    parameter int WIDTH = 256
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             access,
    input  logic             write,
    input  logic [7:0]       address,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] read_data,

    input  logic             bist_active,
    input  logic             bist_access,
    input  logic             bist_write,
    input  logic [7:0]       bist_address,
    input  logic [1:0]       bist_background,
    input  logic             bist_invert,
    input  logic             bist_clear,
    output logic             fail
);

    localparam logic [1:0] BACKGROUND_CHECKERBOARD = 2'd1;
    localparam logic [1:0] BACKGROUND_WALKING_ZERO = 2'd3;
    localparam int         BIT_INDEX_WIDTH         = WIDTH == 256 ? 8 : WIDTH == 128 ? 7 : 5;
    localparam int         HIGH_GROUPS             = WIDTH / 16;
    localparam int         CHUNKS                  = WIDTH / 32;

    // ------------------------------------------------------------------------
    // Test pattern
    // ------------------------------------------------------------------------

    // A pattern is held decoded: the values of even and odd bits, and the
    // walking bit as a one-hot pair of its bit index mod 16 and index / 16.
    typedef struct packed {
        logic                   even;
        logic                   odd;
        logic [15:0]            low;
        logic [HIGH_GROUPS-1:0] high;
    } pattern_t;

    function automatic pattern_t decode(
        input logic [1:0] background,
        input logic [7:0] word_address,
        input logic       invert
    );
        pattern_t   result;
        logic       polarity;
        logic       checkerboard;
        logic [7:0] bit_index;
        polarity     = invert ^ (background == BACKGROUND_WALKING_ZERO);
        checkerboard = background == BACKGROUND_CHECKERBOARD;
        bit_index    = word_address & 8'((1 << BIT_INDEX_WIDTH) - 1);
        result.even  = polarity ^ (checkerboard && !word_address[0]);
        result.odd   = polarity ^ (checkerboard && word_address[0]);
        result.low   = background[1] ? 16'(1) << bit_index[3:0] : 16'd0;
        result.high  = HIGH_GROUPS'(1) << bit_index[7:4];
        return result;
    endfunction

    // Within each 16-bit group the walking bit flips one of the even or odd
    // values, so every bit is a choice between two shared signals.
    function automatic logic [WIDTH-1:0] expand(input pattern_t pattern);
        logic [WIDTH-1:0] word;
        logic [15:0]      flipped;
        flipped = {8{pattern.odd, pattern.even}} ^ pattern.low;
        for (int b = 0; b < WIDTH; b++) begin
            word[b] = pattern.high[b / 16] ? flipped[b % 16] : (b % 2 == 0 ? pattern.even : pattern.odd);
        end
        return word;
    endfunction

    // ------------------------------------------------------------------------
    // BIST bus, registered at the macro
    // ------------------------------------------------------------------------

    logic       test_active;
    logic       test_access;
    logic       test_write;
    logic       test_clear;
    logic [7:0] test_address;
    pattern_t   test_pattern;

    always_ff @(posedge clk) begin
        if (reset) begin
            test_active <= 1'b0;
            test_access <= 1'b0;
            test_write  <= 1'b0;
            test_clear  <= 1'b0;
        end else begin
            test_active <= bist_active;
            test_access <= bist_active && bist_access;
            test_write  <= bist_write;
            test_clear  <= bist_clear;
        end
    end

    always_ff @(posedge clk) begin
        if (bist_active) begin
            test_address <= bist_address;
            test_pattern <= decode(bist_background, bist_address, bist_invert);
        end
    end

    // ------------------------------------------------------------------------
    // Macro inputs and access clock
    // ------------------------------------------------------------------------

    logic             macro_access;
    logic             macro_write;
    logic [7:0]       macro_address;
    logic [WIDTH-1:0] macro_write_data;
    logic [WIDTH-1:0] macro_read_data;
    logic             macro_clk;
    pattern_t         source_pattern;
    pattern_t         expected_pattern;

    // Outside its own writes the BIST data word carries the expected word of
    // the read two cycles back, which the compare below takes from here. The
    // controller never writes in the cycle of a compare.
    assign source_pattern   = test_access && test_write ? test_pattern : expected_pattern;
    assign macro_access     = (test_active ? test_access : access) && !scan_en;
    assign macro_write      = test_active ? test_write : write;
    assign macro_address    = test_active ? test_address : address;
    assign macro_write_data = test_active ? expand(source_pattern) : write_data;

    // The macro clock must stay closed during scan shift, so the test enable
    // is tied low here and scan_en closes the enable instead.
    tfoe_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (macro_access),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    if (WIDTH == 256) begin : g_macro
        fakeram7_256x256 u_macro (
            .clk     (macro_clk),
            .ce_in   (macro_access),
            .we_in   (macro_write),
            .addr_in (macro_address),
            .wd_in   (macro_write_data),
            .rd_out  (macro_read_data)
        );
    end else if (WIDTH == 128) begin : g_macro
        fakeram_256x128 u_macro (
            .clk     (macro_clk),
            .ce_in   (macro_access),
            .we_in   (macro_write),
            .addr_in (macro_address),
            .wd_in   (macro_write_data),
            .rd_out  (macro_read_data)
        );
    end else begin : g_macro
        fakeram7_256x32 u_macro (
            .clk     (macro_clk),
            .ce_in   (macro_access),
            .we_in   (macro_write),
            .addr_in (macro_address),
            .wd_in   (macro_write_data),
            .rd_out  (macro_read_data)
        );
    end

    // ------------------------------------------------------------------------
    // Read word register
    // ------------------------------------------------------------------------

    logic read_pending;

    always_ff @(posedge clk) begin
        if (reset) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= macro_access && !macro_write;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    // The expected pattern follows its read for two cycles, the word compare
    // is registered per 32-bit chunk, and the flag is set one cycle later.
    logic              check_pending;
    logic              check_valid;
    logic              mismatch_valid;
    pattern_t          check_pattern;
    logic [CHUNKS-1:0] mismatch;
    logic [WIDTH-1:0]  difference;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_pending  <= 1'b0;
            check_valid    <= 1'b0;
            mismatch_valid <= 1'b0;
        end else begin
            check_pending  <= test_active && test_access && !test_write && !scan_en;
            check_valid    <= check_pending;
            mismatch_valid <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (test_active) begin
            check_pattern    <= test_pattern;
            expected_pattern <= check_pattern;
        end
    end

    assign difference = read_data ^ macro_write_data;

    always_ff @(posedge clk) begin
        if (check_valid) begin
            for (int c = 0; c < CHUNKS; c++) begin
                mismatch[c] <= |difference[32 * c +: 32];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset || test_clear) begin
            fail <= 1'b0;
        end else if (mismatch_valid && mismatch != '0) begin
            fail <= 1'b1;
        end
    end

endmodule
