// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Pattern flush through every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS       = 16;
    localparam int  PATTERN_BITS = 256;
    localparam real PERIOD_NS    = 10.0;

    // ------------------------------------------------------------------------
    // Block in shift mode
    // ------------------------------------------------------------------------

    logic              clk_test = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    wire               snap_tready;
    wire  [127:0]      corr_tdata;
    wire               corr_tvalid;
    wire               corr_tlast;
    wire  [7:0]        corr_tuser;
    wire  [63:0]       rpt_data;
    wire               rpt_valid;
    wire               reg_ack;
    wire  [31:0]       reg_rdata;

    // The tester clock drives both clock ports, and the resets stay released
    // because test_mode takes their synchronizers out of the way.
    tfoe dut (
        .clk_core    (clk_test),
        .rst_core_n  (1'b1),
        .clk_reg     (clk_test),
        .rst_reg_n   (1'b1),
        .snap_tdata  ('0),
        .snap_tvalid (1'b0),
        .snap_tready (snap_tready),
        .snap_tlast  (1'b0),
        .snap_tuser  ('0),
        .corr_tdata  (corr_tdata),
        .corr_tvalid (corr_tvalid),
        .corr_tready (1'b0),
        .corr_tlast  (corr_tlast),
        .corr_tuser  (corr_tuser),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (1'b0),
        .reg_req     (1'b0),
        .reg_we      (1'b0),
        .reg_addr    ('0),
        .reg_wdata   ('0),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // +period_ns gives another shift period, as a fault run does to make
    // the timing checks fire.
    real period_ns = PERIOD_NS;

    initial begin : test_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk_test = ~clk_test;
    end

    // ------------------------------------------------------------------------
    // Output delay
    // ------------------------------------------------------------------------

    // The first change of a scan_out bit between known values is timed from
    // the clock edge before it. A run given +expect_delays must see the clock
    // tree and the flop in that time, or the layout's delays were never
    // applied.
    realtime           edge_time    = 0.0;
    realtime           out_delay    = -1.0;
    logic [CHAINS-1:0] previous_out = 'x;

    always @(posedge clk_test) edge_time = $realtime;

    always @(scan_out) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (out_delay < 0.0 && !$isunknown({previous_out[chain], scan_out[chain]})
                && previous_out[chain] != scan_out[chain]) begin
                out_delay = $realtime - edge_time;
            end
        end
        previous_out = scan_out;
    end

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------

    int unsigned length     [CHAINS];
    bit          invert     [CHAINS];
    bit          pattern    [CHAINS][PATTERN_BITS];
    int unsigned compared   [CHAINS];
    int unsigned mismatches [CHAINS];

    initial begin : flush
        int unsigned longest;
        int unsigned seed;
        int unsigned failed_chains;
        int          index;
        logic        expected;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
                || !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
                $display("CHECK scan_shift ERROR no length or inversion given for chain %0d", chain);
                $finish;
            end
            if (length[chain] == 0) begin
                $display("CHECK scan_shift ERROR chain %0d has no flops", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end

            // Two zeros and two ones first, so that a chain one stage too
            // long or too short cannot pass, then random bits.
            pattern[chain][0] = 1'b0;
            pattern[chain][1] = 1'b0;
            pattern[chain][2] = 1'b1;
            pattern[chain][3] = 1'b1;
            for (int bit_index = 4; bit_index < PATTERN_BITS; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(1);
            end
        end

        // Each cycle, scan_out is sampled on the falling edge before the next
        // input bit is applied, so bit j of the pattern leaves a chain of
        // length L in cycle j + L.
        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            @(negedge clk_test);
            for (int chain = 0; chain < CHAINS; chain++) begin
                index = cycle - int'(length[chain]);
                if (index >= 0 && index < PATTERN_BITS) begin
                    expected = pattern[chain][index] ^ invert[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0) begin
                            $display("NOTE chain %0d: bit %0d left as %b, %b expected", chain, index, scan_out[chain], expected);
                        end
                        mismatches[chain]++;
                    end
                end
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
        end

        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("NOTE chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
                failed_chains++;
            end
        end
        $display("FIGURE scan_failed_chains %0d", failed_chains);
        $display("FIGURE scan_out_delay_ns %0.3f", out_delay);

        // Without delays the output changes in the clock edge's own time
        // step, which reads as 0 or as a whole period. Such a run cannot
        // pass, but a lost bit fails it all the same.
        if (failed_chains != 0) begin
            $display("CHECK scan_shift FAIL %0d of %0d chains lose or change bits", failed_chains, CHAINS);
        end else if ($test$plusargs("expect_delays") && (out_delay < 0.001 || out_delay > period_ns - 0.001)) begin
            $display("CHECK scan_shift ERROR scan_out follows clk_test with no delay, so the run is not timed");
        end else begin
            $display("CHECK scan_shift PASS %0d bits flushed through each of %0d chains", PATTERN_BITS, CHAINS);
        end
        $finish;
    end

endmodule
