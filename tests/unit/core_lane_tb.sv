// ----------------------------------------------------------------------------
// core_lane_tb.sv
// Lane unit test against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_lane_tb;

    parameter int NUM_LANES  = 4;
    parameter int LANE_INDEX = 0;

    localparam int GROUPS       = 4 / NUM_LANES;
    localparam int WORDS        = 512 * GROUPS;
    localparam int SAMPLES      = 2048 * GROUPS;
    localparam int FLUSHES      = 256 * GROUPS;
    localparam int SLOTS        = 512 * GROUPS;
    localparam int Z_TERMS      = 512 * GROUPS;
    localparam int WEIGHTS      = 16 * GROUPS;
    localparam int EXTERNALS    = 5;
    localparam int PRODUCTS     = 16 * GROUPS + EXTERNALS;

    string folder;

    logic [255:0] word_data_table    [WORDS];
    logic [39:0]  word_control_table [WORDS];
    logic [31:0]  sample_table       [SAMPLES];
    logic [143:0] flush_table        [FLUSHES];
    logic [127:0] comb_tone_table    [SLOTS];
    logic [127:0] comb_symbol_table  [SLOTS];
    logic [38:0]  comb_control_table [SLOTS];
    logic [49:0]  z_table            [Z_TERMS];
    logic [47:0]  weight_table       [WEIGHTS];
    logic [65:0]  external_table     [EXTERNALS];
    logic [68:0]  product_table      [PRODUCTS];
    logic [1:0]   lag_table          [1];

    // ------------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         word_valid = 1'b0;
    logic [255:0] word_data = '0;
    logic [39:0]  word_control = '0;
    logic         comb_valid = 1'b0;
    logic [127:0] comb_tone_word = '0;
    logic [127:0] comb_symbol_word = '0;
    logic [38:0]  comb_control = '0;
    logic         external_valid = 1'b0;
    logic [65:0]  external_word = '0;

    logic         sample_valid;
    logic [31:0]  sample_data;
    logic         flush_valid;
    logic [35:0]  flush_tone_i;
    logic [35:0]  flush_tone_q;
    logic [35:0]  flush_symbol_i;
    logic [35:0]  flush_symbol_q;
    logic         z_valid;
    logic [24:0]  z_i;
    logic [24:0]  z_q;
    logic         weight_valid;
    logic [11:0]  weight_i;
    logic [11:0]  weight_q;
    logic [11:0]  symbol_value_i;
    logic [11:0]  symbol_value_q;
    logic         product_valid;
    logic         product_external;
    logic [33:0]  product_i;
    logic [33:0]  product_q;

    always #0.37 clk = !clk;

    tfoe_lane #(
        .NUM_LANES  (NUM_LANES),
        .LANE_INDEX (LANE_INDEX)
    ) dut (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (1'b0),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_symbol        (word_control[0]),
        .word_group         (word_control[1]),
        .word_tone_lag      (word_control[2]),
        .word_subband_first (word_control[3]),
        .word_subband_last  (word_control[4]),
        .word_output        (word_control[5]),
        .phasor_cos         (word_control[22:6]),
        .phasor_sin         (word_control[39:23]),
        .lag                (lag_table[0]),
        .sample_valid       (sample_valid),
        .sample_data        (sample_data),
        .flush_valid        (flush_valid),
        .flush_tone_i       (flush_tone_i),
        .flush_tone_q       (flush_tone_q),
        .flush_symbol_i     (flush_symbol_i),
        .flush_symbol_q     (flush_symbol_q),
        .comb_valid         (comb_valid),
        .comb_start         (comb_control[0]),
        .comb_first         (comb_control[1]),
        .comb_last          (comb_control[2]),
        .comb_slot          (comb_control[3]),
        .comb_last_sweep    (comb_control[4]),
        .comb_tone_word     (comb_tone_word),
        .comb_symbol_word   (comb_symbol_word),
        .comb_sigma         (comb_control[28:5]),
        .tone_exponent      (comb_control[33:29]),
        .symbol_exponent    (comb_control[38:34]),
        .z_valid            (z_valid),
        .z_i                (z_i),
        .z_q                (z_q),
        .weight_valid       (weight_valid),
        .weight_i           (weight_i),
        .weight_q           (weight_q),
        .symbol_value_i     (symbol_value_i),
        .symbol_value_q     (symbol_value_q),
        .product_valid      (product_valid),
        .product_external   (product_external),
        .product_i          (product_i),
        .product_q          (product_q),
        .external_valid     (external_valid),
        .external_x_i       (external_word[15:0]),
        .external_x_q       (external_word[31:16]),
        .external_p_i       (external_word[48:32]),
        .external_p_q       (external_word[65:49])
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;
    int sample_count = 0;
    int flush_count = 0;
    int z_count = 0;
    int weight_count = 0;
    int product_count = 0;

    task automatic check(input string name, input int index, input logic [143:0] seen,
                         input logic [143:0] wanted);
        if (seen === wanted) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("MISMATCH %s %0d: seen %h wanted %h", name, index, seen, wanted);
            end
        end
    endtask

    always @(posedge clk) begin
        if (!reset && sample_valid) begin
            check("sample", sample_count, 144'(sample_data), 144'(sample_table[sample_count % SAMPLES]));
            sample_count++;
        end
        if (!reset && flush_valid) begin
            check("flush", flush_count,
                  {flush_symbol_q, flush_symbol_i, flush_tone_q, flush_tone_i},
                  flush_table[flush_count % FLUSHES]);
            flush_count++;
        end
        if (!reset && z_valid) begin
            check("z", z_count, 144'({z_q, z_i}), 144'(z_table[z_count % Z_TERMS]));
            z_count++;
        end
        if (!reset && weight_valid) begin
            check("weight", weight_count, 144'({symbol_value_q, symbol_value_i, weight_q, weight_i}),
                  144'(weight_table[weight_count % WEIGHTS]));
            weight_count++;
        end
        if (!reset && product_valid) begin
            check("product", product_count, 144'({product_external, product_q, product_i}),
                  144'(product_table[product_count % PRODUCTS]));
            product_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl_core/unit/lane";
        end
        $readmemh({folder, "/word_data.hex"}, word_data_table);
        $readmemh({folder, "/word_control.hex"}, word_control_table);
        $readmemh({folder, "/expected_sample.hex"}, sample_table);
        $readmemh({folder, "/expected_flush.hex"}, flush_table);
        $readmemh({folder, "/comb_tone.hex"}, comb_tone_table);
        $readmemh({folder, "/comb_symbol.hex"}, comb_symbol_table);
        $readmemh({folder, "/comb_control.hex"}, comb_control_table);
        $readmemh({folder, "/expected_z.hex"}, z_table);
        $readmemh({folder, "/expected_weight.hex"}, weight_table);
        $readmemh({folder, "/external.hex"}, external_table);
        $readmemh({folder, "/expected_product.hex"}, product_table);
        $readmemh({folder, "/lag.hex"}, lag_table);

        repeat (8) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);

        // lane pass, with idle cycles between some tones; the word and its
        // control stay until the next word, as the snapshot buffer holds them
        for (int word = 0; word < WORDS; word++) begin
            word_valid   = 1'b1;
            word_data    = word_data_table[word];
            word_control = word_control_table[word];
            @(negedge clk);
            word_valid = 1'b0;
            repeat (7) @(negedge clk);
            if (word % (2 * GROUPS) == 2 * GROUPS - 1) begin
                repeat ($urandom_range(0, 2) == 0 ? $urandom_range(1, 5) : 0) @(negedge clk);
            end
        end
        repeat (40) @(negedge clk);

        // two sweeps, without a gap inside a sweep
        for (int slot = 0; slot < SLOTS; slot++) begin
            comb_valid       = 1'b1;
            comb_tone_word   = comb_tone_table[slot];
            comb_symbol_word = comb_symbol_table[slot];
            comb_control     = comb_control_table[slot];
            @(negedge clk);
            comb_valid       = 1'b0;
            comb_tone_word   = 'x;
            comb_symbol_word = 'x;
            if (slot == SLOTS / 2 - 1) begin
                repeat (60) @(negedge clk);
            end
        end
        repeat (80) @(negedge clk);

        for (int index = 0; index < EXTERNALS; index++) begin
            external_valid = 1'b1;
            external_word  = external_table[index];
            @(negedge clk);
        end
        external_valid = 1'b0;
        repeat (40) @(negedge clk);

        check("sample count", 0, 144'(sample_count), 144'(SAMPLES));
        check("flush count", 0, 144'(flush_count), 144'(FLUSHES));
        check("z count", 0, 144'(z_count), 144'(Z_TERMS));
        check("weight count", 0, 144'(weight_count), 144'(WEIGHTS));
        check("product count", 0, 144'(product_count), 144'(PRODUCTS));
        $display("core_lane lanes %0d lane %0d: %0d passed, %0d failed", NUM_LANES, LANE_INDEX,
                 passed, failed);
        if (failed != 0) begin
            $error("lane unit test failed");
        end
        $finish;
    end

endmodule
