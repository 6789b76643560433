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
    localparam int CANDIDATES   = 16 / NUM_LANES;
    localparam int HOLD_CYCLES  = READ_LATENCY + 4;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    // The gate stays open for a few cycles after the last request, so that
    // the column registers, the macro reads and the BIST compares finish.
    logic       activity;
    logic [2:0] hold_count;
    logic       hold_active;
    logic       unit_enable;
    logic       unit_clk;

    assign activity = write_valid || read_valid || bist_active || bist_clear;

    always_ff @(posedge clk) begin
        if (reset || activity) begin
            hold_count  <= 3'(HOLD_CYCLES);
            hold_active <= 1'b1;
        end else if (hold_count != 3'd0) begin
            hold_count  <= hold_count - 3'd1;
            hold_active <= hold_count != 3'd1;
        end
    end

    assign unit_enable = reset || activity || hold_active;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Column write registers
    // ------------------------------------------------------------------------

    logic [COLUMNS-1:0]        column_write;
    logic [COLUMNS-1:0]        column_write_snapshot;
    logic [COLUMNS-1:0]        column_write_upper;
    logic [COLUMNS-1:0][7:0]   column_write_address;
    logic [COLUMNS-1:0][255:0] column_write_data;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_write
        logic selected;

        assign selected = write_valid && write_group[1:0] == 2'(c);

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                column_write[c] <= 1'b0;
            end else begin
                column_write[c] <= selected;
            end
        end

        always_ff @(posedge unit_clk) begin
            if (selected) begin
                column_write_snapshot[c] <= write_snapshot;
                column_write_upper[c]    <= write_group[2];
                column_write_address[c]  <= write_address;
                column_write_data[c]     <= write_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Column read registers
    // ------------------------------------------------------------------------

    logic [COLUMNS-1:0]      column_read;
    logic [COLUMNS-1:0]      column_read_snapshot;
    logic [COLUMNS-1:0][2:0] column_read_group;
    logic [COLUMNS-1:0][7:0] column_read_address;

    for (genvar c = 0; c < COLUMNS; c++) begin : g_column_read
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                column_read[c] <= 1'b0;
            end else begin
                column_read[c] <= read_valid;
            end
        end

        always_ff @(posedge unit_clk) begin
            if (read_valid) begin
                column_read_snapshot[c] <= read_snapshot;
                column_read_group[c]    <= read_group[c % NUM_LANES];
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

        assign write_hit = column_write[COLUMN]
                        && column_write_snapshot[COLUMN] == BANK
                        && column_write_upper[COLUMN] == UPPER;
        assign read_hit  = column_read[COLUMN]
                        && column_read_snapshot[COLUMN] == BANK
                        && column_read_group[COLUMN] == 3'(m % 8);

        tfoe_sram #(.WIDTH(256)) u_sram (
            .clk             (unit_clk),
            .reset           (reset),
            .scan_en         (scan_en),
            .access          (write_hit || read_hit),
            .write           (write_hit),
            .address         (write_hit ? column_write_address[COLUMN] : column_read_address[COLUMN]),
            .write_data      (column_write_data[COLUMN]),
            .read_data       (macro_word[m]),
            .bist_active     (bist_active),
            .bist_access     (bist_access),
            .bist_write      (bist_write),
            .bist_address    (bist_address),
            .bist_background (bist_background),
            .bist_invert     (bist_invert),
            .bist_clear      (bist_clear),
            .fail            (fail[m])
        );
    end

    // ------------------------------------------------------------------------
    // Lane read multiplexers
    // ------------------------------------------------------------------------

    // The select follows the read through the column register and the macro,
    // one-hot over the macros that the lane can read.
    logic [NUM_LANES-1:0]                 select_pending;
    logic [NUM_LANES-1:0][CANDIDATES-1:0] select_next;
    logic [NUM_LANES-1:0][CANDIDATES-1:0] select;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        for (genvar k = 0; k < CANDIDATES; k++) begin : g_candidate
            localparam int MACRO = l + NUM_LANES * k;

            always_ff @(posedge unit_clk) begin
                if (column_read[l]) begin
                    select_next[l][k] <= column_read_snapshot[l] == (MACRO >= 8)
                                      && column_read_group[l] == 3'(MACRO % 8);
                end
            end
        end

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                select_pending[l] <= 1'b0;
            end else begin
                select_pending[l] <= column_read[l];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (select_pending[l]) begin
                select[l] <= select_next[l];
            end
        end

        always_comb begin
            lane_word[l] = '0;
            for (int k = 0; k < CANDIDATES; k++) begin
                if (select[l][k]) begin
                    lane_word[l] = lane_word[l] | macro_word[l + NUM_LANES * k];
                end
            end
        end
    end

endmodule
