// ----------------------------------------------------------------------------
// tfoe_correlation_store.sv
// Correlation memories, write queue and read port
// ----------------------------------------------------------------------------

module tfoe_correlation_store #(
    parameter int NUM_LANES = 4
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,

    // sub-band flush of every lane, in lock step
    input  logic                       pass_start,
    input  logic                       flush_valid,
    input  logic [NUM_LANES-1:0][35:0] flush_tone_i,
    input  logic [NUM_LANES-1:0][35:0] flush_tone_q,
    input  logic [NUM_LANES-1:0][35:0] flush_symbol_i,
    input  logic [NUM_LANES-1:0][35:0] flush_symbol_q,

    // combiner read port, words from two cycles after the read
    input  logic                       read_valid,
    input  logic                       read_symbol,
    input  logic [7:0]                 read_address,
    output logic [127:0]               tone_word,
    output logic [127:0]               symbol_word,
    output logic [4:0]                 tone_exponent,
    output logic [4:0]                 symbol_exponent,

    input  logic                       bist_active,
    input  logic                       bist_access,
    input  logic                       bist_write,
    input  logic [7:0]                 bist_address,
    input  logic [1:0]                 bist_background,
    input  logic                       bist_invert,
    input  logic                       bist_clear,
    output logic [1:0]                 fail
);

    localparam int GROUPS    = 4 / NUM_LANES;
    localparam int HOLD      = 12;
    localparam int LANE_BITS = $clog2(NUM_LANES);

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic       activity;
    logic [3:0] hold_count;
    logic       unit_enable;
    logic       unit_clk;

    assign activity = pass_start || flush_valid || read_valid || bist_active || bist_clear;

    always_ff @(posedge clk) begin
        if (reset || activity) begin
            hold_count <= 4'(HOLD);
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign unit_enable = reset || activity || hold_count != 4'd0;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Block-floating conversion
    // ------------------------------------------------------------------------

    logic [NUM_LANES-1:0]       converted_valid;
    logic [NUM_LANES-1:0][31:0] tone_slot;
    logic [NUM_LANES-1:0][31:0] symbol_slot;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_convert
        logic symbol_valid;

        tfoe_block_float u_tone_float (
            .clk       (unit_clk),
            .reset     (reset),
            .valid_in  (flush_valid),
            .value_i   (flush_tone_i[l]),
            .value_q   (flush_tone_q[l]),
            .valid_out (converted_valid[l]),
            .slot      (tone_slot[l])
        );

        tfoe_block_float u_symbol_float (
            .clk       (unit_clk),
            .reset     (reset),
            .valid_in  (flush_valid),
            .value_i   (flush_symbol_i[l]),
            .value_q   (flush_symbol_q[l]),
            .valid_out (symbol_valid),
            .slot      (symbol_slot[l])
        );
    end

    // ------------------------------------------------------------------------
    // Flush position
    // ------------------------------------------------------------------------

    // The flushes come in stream order: half, sub-band, group of the lane,
    // then the eight antennas of the group.
    logic       slot_valid;
    logic [2:0] antenna;
    logic       group_index;
    logic [3:0] subband;
    logic       half;

    assign slot_valid = converted_valid[0];

    always_ff @(posedge unit_clk) begin
        if (reset || pass_start) begin
            antenna     <= 3'd0;
            group_index <= 1'b0;
            subband     <= 4'd0;
            half        <= 1'b0;
        end else if (slot_valid) begin
            antenna <= antenna + 3'd1;
            if (antenna == 3'd7) begin
                group_index <= GROUPS > 1 ? !group_index : 1'b0;
                if (GROUPS == 1 || group_index) begin
                    subband <= subband + 4'd1;
                    if (subband == 4'd15) begin
                        half <= !half;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly
    // ------------------------------------------------------------------------

    logic                        word_complete;
    logic [NUM_LANES-1:0][127:0] hold_tone;
    logic [NUM_LANES-1:0][127:0] hold_symbol;
    logic [NUM_LANES-1:0][7:0]   hold_address;

    assign word_complete = slot_valid && antenna[1:0] == 2'd3;

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_assemble
        logic [2:0][31:0] tone_part;
        logic [2:0][31:0] symbol_part;
        logic [2:0]       group;

        if (NUM_LANES == 4) begin : g_four
            assign group = {half, 2'(l)};
        end else begin : g_two
            assign group = {half, group_index, 1'(l)};
        end

        always_ff @(posedge unit_clk) begin
            if (slot_valid && antenna[1:0] != 2'd3) begin
                tone_part[antenna[1:0]]   <= tone_slot[l];
                symbol_part[antenna[1:0]] <= symbol_slot[l];
            end
        end

        always_ff @(posedge unit_clk) begin
            if (word_complete) begin
                hold_tone[l]    <= {tone_slot[l], tone_part[2], tone_part[1], tone_part[0]};
                hold_symbol[l]  <= {symbol_slot[l], symbol_part[2], symbol_part[1], symbol_part[0]};
                hold_address[l] <= {subband, group, antenna[2]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Largest exponents of the pass
    // ------------------------------------------------------------------------

    logic [4:0] tone_largest;
    logic [4:0] symbol_largest;

    always_comb begin
        tone_largest   = tone_exponent;
        symbol_largest = symbol_exponent;
        for (int l = 0; l < NUM_LANES; l++) begin
            if (tone_slot[l][28:24] > tone_largest) begin
                tone_largest = tone_slot[l][28:24];
            end
            if (symbol_slot[l][28:24] > symbol_largest) begin
                symbol_largest = symbol_slot[l][28:24];
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset || pass_start) begin
            tone_exponent   <= 5'd0;
            symbol_exponent <= 5'd0;
        end else if (slot_valid) begin
            tone_exponent   <= tone_largest;
            symbol_exponent <= symbol_largest;
        end
    end

    // ------------------------------------------------------------------------
    // Write queue
    // ------------------------------------------------------------------------

    // The lanes' words leave one a cycle, before the next words complete
    // four antennas later.
    logic                 queue_active;
    logic [LANE_BITS-1:0] queue_lane;
    logic                 write_valid;
    logic [7:0]           write_address;
    logic [127:0]         write_tone;
    logic [127:0]         write_symbol;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            queue_active <= 1'b0;
            queue_lane   <= '0;
        end else if (word_complete) begin
            queue_active <= 1'b1;
            queue_lane   <= '0;
        end else if (queue_active) begin
            queue_lane <= queue_lane + 1'b1;
            if (queue_lane == LANE_BITS'(NUM_LANES - 1)) begin
                queue_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= queue_active;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (queue_active) begin
            write_address <= hold_address[queue_lane];
            write_tone    <= hold_tone[queue_lane];
            write_symbol  <= hold_symbol[queue_lane];
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [7:0] macro_address;

    assign macro_address = write_valid ? write_address : read_address;

    tfoe_sram #(.WIDTH(128)) u_tone_sram (
        .clk             (unit_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .access          (write_valid || read_valid),
        .write           (write_valid),
        .address         (macro_address),
        .write_data      (write_tone),
        .read_data       (tone_word),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail[0])
    );

    tfoe_sram #(.WIDTH(128)) u_symbol_sram (
        .clk             (unit_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .access          (write_valid || (read_valid && read_symbol)),
        .write           (write_valid),
        .address         (macro_address),
        .write_data      (write_symbol),
        .read_data       (symbol_word),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail[1])
    );

endmodule
