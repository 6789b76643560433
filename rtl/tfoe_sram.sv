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

    localparam logic [1:0] BACKGROUND_SOLID        = 2'd0;
    localparam logic [1:0] BACKGROUND_CHECKERBOARD = 2'd1;
    localparam logic [1:0] BACKGROUND_WALKING_ONE  = 2'd2;
    localparam logic [1:0] BACKGROUND_WALKING_ZERO = 2'd3;

    // ------------------------------------------------------------------------
    // BIST bus, registered at the macro
    // ------------------------------------------------------------------------

    logic       test_active;
    logic       test_access;
    logic       test_write;
    logic [7:0] test_address;
    logic [1:0] test_background;
    logic       test_invert;
    logic       test_clear;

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
        test_address    <= bist_address;
        test_background <= bist_background;
        test_invert     <= bist_invert;
    end

    // ------------------------------------------------------------------------
    // Test pattern
    // ------------------------------------------------------------------------

    function automatic logic [WIDTH-1:0] pattern(
        input logic [1:0] background,
        input logic [7:0] word_address,
        input logic       invert
    );
        logic [WIDTH-1:0] word;
        logic [WIDTH-1:0] walking;
        walking = '0;
        walking[int'(word_address) % WIDTH] = 1'b1;
        case (background)
            BACKGROUND_SOLID:        word = '0;
            BACKGROUND_CHECKERBOARD: word = {(WIDTH / 2){2'b01}} ^ {WIDTH{word_address[0]}};
            BACKGROUND_WALKING_ONE:  word = walking;
            BACKGROUND_WALKING_ZERO: word = ~walking;
        endcase
        return invert ? ~word : word;
    endfunction

    logic [WIDTH-1:0] test_word;

    assign test_word = pattern(test_background, test_address, test_invert);

    // ------------------------------------------------------------------------
    // Macro inputs and access clock
    // ------------------------------------------------------------------------

    logic             macro_access;
    logic             macro_write;
    logic [7:0]       macro_address;
    logic [WIDTH-1:0] macro_write_data;
    logic [WIDTH-1:0] macro_read_data;
    logic             macro_clk;

    assign macro_access     = (test_active ? test_access : access) && !scan_en;
    assign macro_write      = test_active ? test_write : write;
    assign macro_address    = test_active ? test_address : address;
    assign macro_write_data = test_active ? test_word : write_data;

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

    logic             check_pending;
    logic             check_valid;
    logic [7:0]       check_address;
    logic [1:0]       check_background;
    logic             check_invert;
    logic [WIDTH-1:0] expected_word;

    always_ff @(posedge clk) begin
        if (reset) begin
            check_pending <= 1'b0;
            check_valid   <= 1'b0;
        end else begin
            check_pending <= test_active && test_access && !test_write && !scan_en;
            check_valid   <= check_pending;
        end
    end

    always_ff @(posedge clk) begin
        check_address    <= test_address;
        check_background <= test_background;
        check_invert     <= test_invert;
        expected_word    <= pattern(check_background, check_address, check_invert);
    end

    always_ff @(posedge clk) begin
        if (reset || test_clear) begin
            fail <= 1'b0;
        end else if (check_valid && read_data != expected_word) begin
            fail <= 1'b1;
        end
    end

endmodule
