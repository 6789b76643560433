// ----------------------------------------------------------------------------
// tfoe_snapshot_buffer.sv
// Ping-pong snapshot memories with column registers
// ----------------------------------------------------------------------------

module tfoe_snapshot_buffer #(
    parameter int NUM_LANES = 4
) (
    input  logic                              clk,
    input  logic                              reset,
    input  logic                              scan_en,

    input  logic                              write_valid,
    input  logic                              write_snapshot,
    input  logic [2:0]                        write_group,
    input  logic [7:0]                        write_address,
    input  logic [255:0]                      write_data,

    input  logic                              read_valid,
    input  logic                              read_snapshot,
    input  logic [NUM_LANES-1:0][2:0]         read_group,
    input  logic [7:0]                        read_address,
    output logic [NUM_LANES-1:0][255:0]       lane_word,

    input  logic                              bist_active,
    input  logic                              bist_access,
    input  logic                              bist_write,
    input  logic [7:0]                        bist_address,
    input  logic [1:0]                        bist_background,
    input  logic                              bist_invert,
    input  logic                              bist_clear,
    output logic [15:0]                       fail
);

    // read_valid in cycle n gives lane_word from cycle n + READ_LATENCY
    localparam int READ_LATENCY = 3;
    localparam int COLUMNS      = 4;
    localparam int SELECT_BITS  = NUM_LANES == 4 ? 2 : 3;

    localparam logic [1:0] BACKGROUND_CHECKERBOARD = 2'd1;
    localparam logic [1:0] BACKGROUND_WALKING_ZERO = 2'd3;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    // The gate stays open after the last request until its word is in the
    // lane register, which also covers the two BIST bus stages.
    logic                    activity;
    logic [READ_LATENCY-2:0] activity_delayed;
    logic                    unit_enable;
    logic                    unit_clk;

    assign activity = write_valid || read_valid || bist_active || bist_clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            activity_delayed <= '0;
        end else begin
            activity_delayed <= (READ_LATENCY - 1)'({activity_delayed, activity});
        end
    end

    assign unit_enable = reset || activity || activity_delayed != '0;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Test pattern
    // ------------------------------------------------------------------------

    // A pattern is held decoded: the values of even and odd bits, those
    // values with the walking bit flipped within each 16-bit group, and the
    // group that holds the walking bit, one-hot.
    typedef struct packed {
        logic        even;
        logic        odd;
        logic [15:0] flipped;
        logic [15:0] high;
    } pattern_t;

    function automatic pattern_t decode(
        input logic [1:0] background,
        input logic [7:0] word_address,
        input logic       invert
    );
        pattern_t    result;
        logic        polarity;
        logic        checkerboard;
        logic [15:0] low;
        polarity       = invert ^ (background == BACKGROUND_WALKING_ZERO);
        checkerboard   = background == BACKGROUND_CHECKERBOARD;
        result.even    = polarity ^ (checkerboard && !word_address[0]);
        result.odd     = polarity ^ (checkerboard && word_address[0]);
        low            = background[1] ? 16'(1) << word_address[3:0] : 16'd0;
        result.flipped = {8{result.odd, result.even}} ^ low;
        result.high    = 16'(1) << word_address[7:4];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // BIST bus, registered per column
    // ------------------------------------------------------------------------

    // Each column of four macros forms the test words for all four from its
    // own copy of the bus. A BIST write takes its own word. In any other
    // cycle the data lines take the inverse of the word that the access
    // before expects, because the wrappers compare its read in the next
    // cycle, where a March element writes exactly that inverse to the same
    // address.
    logic [COLUMNS-1:0]      stage_active;
    logic [COLUMNS-1:0]      stage_access;
    logic [COLUMNS-1:0]      stage_write;
    logic [COLUMNS-1:0]      stage_clear;
    logic [COLUMNS-1:0][7:0] stage_address;
    logic [COLUMNS-1:0][1:0] stage_background;
    logic [COLUMNS-1:0]      stage_invert;
    logic [COLUMNS-1:0][7:0] source_address;
    logic [COLUMNS-1:0][1:0] source_background;
    logic [COLUMNS-1:0]      source_invert;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_bist
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                stage_active[c] <= 1'b0;
                stage_access[c] <= 1'b0;
                stage_write[c]  <= 1'b0;
                stage_clear[c]  <= 1'b0;
            end else begin
                stage_active[c] <= bist_active;
                stage_access[c] <= bist_active && bist_access;
                stage_write[c]  <= bist_active && bist_access && bist_write;
                stage_clear[c]  <= bist_clear;
            end
        end

        always_ff @(posedge unit_clk) begin
            if (bist_active) begin
                stage_address[c]    <= bist_address;
                stage_background[c] <= bist_background;
                stage_invert[c]     <= bist_invert;
                if (bist_access && bist_write) begin
                    source_address[c]    <= bist_address;
                    source_background[c] <= bist_background;
                    source_invert[c]     <= bist_invert;
                end else begin
                    source_address[c]    <= stage_address[c];
                    source_background[c] <= stage_background[c];
                    source_invert[c]     <= !stage_invert[c];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column write registers
    // ------------------------------------------------------------------------

    // During BIST the write registers carry every test access of the column,
    // reads included, and the bus in step with it. The kit's flip-flops have
    // an inverted output only, so the data word is held inverted and drives
    // the four macros without inverters.
    logic [COLUMNS-1:0]        column_write;
    logic [COLUMNS-1:0]        column_write_snapshot;
    logic [COLUMNS-1:0]        column_write_upper;
    logic [COLUMNS-1:0][7:0]   column_write_address;
    logic [COLUMNS-1:0][255:0] column_write_data_n;
    logic [COLUMNS-1:0]        column_test_access;
    logic [COLUMNS-1:0]        column_test_write;
    logic [COLUMNS-1:0]        column_test_clear;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_write
        logic         selected;
        pattern_t     pattern;
        logic [15:0]  take_flipped;
        logic [15:0]  take_base;
        logic [255:0] next_data;

        assign selected     = write_valid && write_group[1:0] == 2'(c) && !stage_active[c];
        assign pattern      = decode(source_background[c], source_address[c], source_invert[c]);
        assign take_flipped = {16{stage_active[c]}} & pattern.high;
        assign take_base    = {16{stage_active[c]}} & ~pattern.high;

        for (genvar b = 0; b < 256; b++) begin : g_bit
            assign next_data[b] = (take_flipped[b / 16] && pattern.flipped[b % 16])
                               || (take_base[b / 16] && (b % 2 == 0 ? pattern.even : pattern.odd))
                               || (!stage_active[c] && write_data[b]);
        end

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                column_write[c]       <= 1'b0;
                column_test_access[c] <= 1'b0;
                column_test_write[c]  <= 1'b0;
                column_test_clear[c]  <= 1'b0;
            end else begin
                column_write[c]       <= selected;
                column_test_access[c] <= stage_access[c];
                column_test_write[c]  <= stage_write[c];
                column_test_clear[c]  <= stage_clear[c];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (selected) begin
                column_write_snapshot[c] <= write_snapshot;
                column_write_upper[c]    <= write_group[2];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (stage_active[c]) begin
                column_write_address[c] <= stage_address[c];
            end else if (selected) begin
                column_write_address[c] <= write_address;
            end
        end

        always_ff @(posedge unit_clk) begin
            if (stage_active[c] || selected) begin
                column_write_data_n[c] <= ~next_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column read registers
    // ------------------------------------------------------------------------

    // A lane reads only the groups of its own columns, so the low group bits,
    // which name the lane, are not kept.
    logic [COLUMNS-1:0]                  column_read;
    logic [COLUMNS-1:0]                  column_read_snapshot;
    logic [COLUMNS-1:0][SELECT_BITS-2:0] column_read_group;
    logic [COLUMNS-1:0][7:0]             column_read_address;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_read
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                column_read[c] <= 1'b0;
            end else begin
                column_read[c] <= read_valid && !stage_active[c];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (read_valid) begin
                column_read_snapshot[c] <= read_snapshot;
                column_read_group[c]    <= read_group[c % NUM_LANES][2:4 - SELECT_BITS];
                column_read_address[c]  <= read_address;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [15:0][255:0] macro_word;

    for (genvar m = 0; m < 16; m++) begin : g_snapshot
        localparam int COLUMN = m % COLUMNS;
        localparam bit UPPER  = (m % 8) >= COLUMNS;
        localparam bit BANK   = m >= 8;

        logic write_hit;
        logic read_hit;
        logic write_side;

        assign write_hit  = column_write[COLUMN]
                         && column_write_snapshot[COLUMN] == BANK
                         && column_write_upper[COLUMN] == UPPER;
        assign read_hit   = column_read[COLUMN]
                         && column_read_snapshot[COLUMN] == BANK
                         && column_read_group[COLUMN] == (SELECT_BITS - 1)'((m % 8) >> (4 - SELECT_BITS));
        assign write_side = write_hit || column_test_access[COLUMN];

        // The wrapper takes the test accesses on its functional ports and
        // only the compare timing from the bus, so the rest is tied off.
        tfoe_sram #(
            .WIDTH          (256),
            .SHARED_PATTERN (1'b1),
            .READ_REGISTER  (1'b0)
        ) u_sram (
            .clk             (unit_clk),
            .reset           (reset),
            .scan_en         (scan_en),
            .access          (write_side || read_hit),
            .write           (write_hit || column_test_write[COLUMN]),
            .address         (write_side ? column_write_address[COLUMN] : column_read_address[COLUMN]),
            .write_data      (~column_write_data_n[COLUMN]),
            .read_data       (macro_word[m]),
            .bist_active     (1'b0),
            .bist_access     (column_test_access[COLUMN]),
            .bist_write      (column_test_write[COLUMN]),
            .bist_address    (8'd0),
            .bist_background (2'd0),
            .bist_invert     (1'b0),
            .bist_clear      (column_test_clear[COLUMN]),
            .fail            (fail[m])
        );
    end

    // ------------------------------------------------------------------------
    // Lane read multiplexers and word registers
    // ------------------------------------------------------------------------

    // The select follows the read through the column register, and the word
    // is registered from the macro outputs in the cycle after the read.
    logic [NUM_LANES-1:0]                  select_pending;
    logic [NUM_LANES-1:0][SELECT_BITS-1:0] select;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                select_pending[l] <= 1'b0;
            end else begin
                select_pending[l] <= column_read[l];
            end
        end

        // Candidate k of lane l is macro l + NUM_LANES k, so k is the
        // snapshot with the group bits above the lane number.
        always_ff @(posedge unit_clk) begin
            if (column_read[l]) begin
                select[l] <= {column_read_snapshot[l], column_read_group[l]};
            end
        end

        always_ff @(posedge unit_clk) begin
            if (select_pending[l]) begin
                lane_word[l] <= macro_word[l + NUM_LANES * select[l]];
            end
        end
    end

    // No write or read is presented to a column while its stage still routes
    // the BIST bus to the column's macros
    a_write_not_in_test: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(write_valid && stage_active[write_group[1:0]]));
    a_read_not_in_test: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(read_valid && stage_active != '0));

endmodule
