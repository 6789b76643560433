// ----------------------------------------------------------------------------
// tfoe_sram.sv
// SRAM macro wrapper with access gate and BIST compare
// ----------------------------------------------------------------------------

module tfoe_sram #(
    parameter int WIDTH          = 256,
    parameter bit SHARED_PATTERN = 1'b0,
    parameter bit READ_REGISTER  = 1'b1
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

    // A pattern is held decoded: the values of even and odd bits, those
    // values with the walking bit flipped within each 16-bit group, and the
    // group that holds the walking bit, one-hot.
    typedef struct packed {
        logic                   even;
        logic                   odd;
        logic [15:0]            flipped;
        logic [HIGH_GROUPS-1:0] high;
    } pattern_t;

    function automatic pattern_t decode(
        input logic [1:0] background,
        input logic [7:0] word_address,
        input logic       invert
    );
        pattern_t    result;
        logic        polarity;
        logic        checkerboard;
        logic [7:0]  bit_index;
        logic [15:0] low;
        polarity       = invert ^ (background == BACKGROUND_WALKING_ZERO);
        checkerboard   = background == BACKGROUND_CHECKERBOARD;
        bit_index      = word_address & 8'((1 << BIT_INDEX_WIDTH) - 1);
        result.even    = polarity ^ (checkerboard && !word_address[0]);
        result.odd     = polarity ^ (checkerboard && word_address[0]);
        low            = background[1] ? 16'(1) << bit_index[3:0] : 16'd0;
        result.flipped = {8{result.odd, result.even}} ^ low;
        result.high    = HIGH_GROUPS'(1) << bit_index[7:4];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Macro inputs
    // ------------------------------------------------------------------------

    logic             macro_access;
    logic             macro_write;
    logic [7:0]       macro_address;
    logic [WIDTH-1:0] macro_write_data;
    logic [WIDTH-1:0] macro_read_data;
    logic             macro_clk;
    logic             test_read;
    logic             test_clear;

    if (SHARED_PATTERN) begin : g_shared_pattern
        // The caller forms the test words for a group of wrappers and makes
        // the BIST accesses on the functional ports, with bist_access,
        // bist_write and bist_clear in step with them. The rest of the bus
        // is not used.
        logic unused_pattern_inputs;

        assign unused_pattern_inputs = ^{bist_active, bist_address, bist_background, bist_invert};

        assign macro_access     = access && !scan_en;
        assign macro_write      = write;
        assign macro_address    = address;
        assign macro_write_data = write_data;
        assign test_read        = bist_access && !bist_write;
        assign test_clear       = bist_clear;
    end else begin : g_local_pattern
        logic                   test_active;
        logic                   test_access;
        logic                   test_write;
        logic [7:0]             test_address;
        logic [1:0]             test_background;
        logic                   test_invert;
        logic [7:0]             source_address;
        logic [1:0]             source_background;
        logic                   source_invert;
        pattern_t               pattern;
        logic [HIGH_GROUPS-1:0] take_flipped;
        logic [HIGH_GROUPS-1:0] take_base;

        always_ff @(posedge clk) begin
            if (reset) begin
                test_active <= 1'b0;
                test_access <= 1'b0;
                test_clear  <= 1'b0;
            end else begin
                test_active <= bist_active;
                test_access <= bist_active && bist_access;
                test_clear  <= bist_clear;
            end
        end

        // A BIST write takes its own word. In any other cycle the data lines
        // take the inverse of the word that the operation before expects,
        // because its compare falls in the next cycle, where a March element
        // writes exactly that inverse to the same address.
        always_ff @(posedge clk) begin
            if (bist_active) begin
                test_write      <= bist_write;
                test_address    <= bist_address;
                test_background <= bist_background;
                test_invert     <= bist_invert;
                if (bist_access && bist_write) begin
                    source_address    <= bist_address;
                    source_background <= bist_background;
                    source_invert     <= bist_invert;
                end else begin
                    source_address    <= test_address;
                    source_background <= test_background;
                    source_invert     <= !test_invert;
                end
            end
        end

        assign macro_access  = (test_active ? test_access : access) && !scan_en;
        assign macro_write   = test_active ? test_write : write;
        assign macro_address = test_active ? test_address : address;
        assign test_read     = test_access && !test_write;
        assign pattern       = decode(source_background, source_address, source_invert);
        assign take_flipped  = {HIGH_GROUPS{test_active}} & pattern.high;
        assign take_base     = {HIGH_GROUPS{test_active}} & ~pattern.high;

        for (genvar b = 0; b < WIDTH; b++) begin : g_bit
            assign macro_write_data[b] = (take_flipped[b / 16] && pattern.flipped[b % 16])
                                      || (take_base[b / 16] && (b % 2 == 0 ? pattern.even : pattern.odd))
                                      || (!test_active && write_data[b]);
        end

        // No functional access while the macro still takes the BIST bus
        a_access_not_in_test: assert property (@(posedge clk) disable iff (reset !== 1'b0)
            !(access && test_active));
    end

    // ------------------------------------------------------------------------
    // Macro and access clock
    // ------------------------------------------------------------------------

    // In scan shift the test enable runs the macro clock, while the chip
    // enable, which excludes scan_en, keeps the macro idle.
    tfoe_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (macro_access),
        .test_enable (scan_en),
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
    // Read word
    // ------------------------------------------------------------------------

    if (READ_REGISTER) begin : g_read_register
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
    end else begin : g_read_direct
        // The caller registers the word in the cycle after the read.
        assign read_data = macro_read_data;
    end

    // ------------------------------------------------------------------------
    // BIST compare
    // ------------------------------------------------------------------------

    // The macro output of a BIST read is compared in the next cycle with the
    // data lines, which then carry the inverse of the expected word. The
    // result is registered per 32-bit chunk and sets the flag a cycle later.
    logic              check_pending;
    logic [CHUNKS-1:0] mismatch;
    logic [WIDTH-1:0]  difference;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_pending <= 1'b0;
        end else begin
            check_pending <= test_read;
        end
    end

    assign difference = ~(macro_read_data ^ macro_write_data);

    always_ff @(posedge clk) begin
        for (int c = 0; c < CHUNKS; c++) begin
            mismatch[c] <= check_pending && difference[32 * c +: 32] != '0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset || test_clear) begin
            fail <= 1'b0;
        end else if (mismatch != '0) begin
            fail <= 1'b1;
        end
    end

endmodule
