// ----------------------------------------------------------------------------
// core_ports_tb.sv
// Table hand-over after BIST and stream ports in reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_ports_tb #(
    parameter int NUM_LANES = 2
);

    localparam int BEATS = 2048;

    // Interface specification, sections 5.2 and 4, and specification 5.4
    localparam int LAST_TRANSFER_EDGE = 3;
    localparam int BIST_READY_LOW     = 10270;

    localparam logic [15:0] CONTROL      = 16'h0001;
    localparam logic [15:0] STATUS       = 16'h0004;
    localparam logic [15:0] BIST_CONTROL = 16'h0010;
    localparam logic [15:0] PHASOR       = 16'h0100;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------

    logic         clk_core = 1'b0;
    logic         clk_reg = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_reg_n = 1'b0;
    logic [255:0] snap_tdata = '0;
    logic         snap_tvalid = 1'b0;
    logic         snap_tready;
    logic         snap_tlast = 1'b0;
    logic [7:0]   snap_tuser = '0;
    logic [127:0] corr_tdata;
    logic         corr_tvalid;
    logic         corr_tready = 1'b0;
    logic         corr_tlast;
    logic [7:0]   corr_tuser;
    logic [63:0]  rpt_data;
    logic         rpt_valid;
    logic         rpt_ready = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [15:0]  scan_out;

    // 1.5 GHz core clock, 100 MHz register clock
    always #0.333 clk_core = !clk_core;
    always #5.0 clk_reg = !clk_reg;

    tfoe #(.NUM_LANES(NUM_LANES)) dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .snap_tdata  (snap_tdata),
        .snap_tvalid (snap_tvalid),
        .snap_tready (snap_tready),
        .snap_tlast  (snap_tlast),
        .snap_tuser  (snap_tuser),
        .corr_tdata  (corr_tdata),
        .corr_tvalid (corr_tvalid),
        .corr_tready (corr_tready),
        .corr_tlast  (corr_tlast),
        .corr_tuser  (corr_tuser),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (rpt_ready),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (16'd0),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;

    int  edge_number = 0;
    int  last_snap_edge = 0;
    int  last_corr_edge = 0;
    int  last_report_edge = 0;
    int  snap_beats = 0;
    int  corr_beats = 0;
    int  reports = 0;
    int  ready_low_edges = 0;
    real ready_rise_time = 0.0;
    real ack_time = 0.0;
    bit  count_ready_low = 1'b0;
    bit  in_reset_window = 1'b0;
    bit  sending = 1'b0;
    bit  one_user = 1'b0;
    bit  snap_take = 1'b0;

    task automatic expect_equal(input string name, input logic [31:0] seen, input logic [31:0] wanted);
        if (seen === wanted) begin
            passed++;
        end else begin
            failed++;
            $display("MISS %s: seen %h, wanted %h", name, seen, wanted);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        @(posedge clk_reg);
        #1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        while (!reg_ack) begin
            @(posedge clk_reg);
            #1;
        end
        read_data = reg_rdata;
        ack_time  = $realtime;
        reg_req   = 1'b0;
        while (reg_ack) begin
            @(posedge clk_reg);
            #1;
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        reg_access(1'b0, address, 32'd0, data);
    endtask

    function automatic logic [31:0] table_word(input int index);
        return {8'(index) ^ 8'h5A, 8'(index), ~8'(index), 8'(index) + 8'h33};
    endfunction

    // ------------------------------------------------------------------------
    // 1. Phasor table access that waits for BIST
    // ------------------------------------------------------------------------

    typedef struct {
        int  delay;
        int  index;
        bit  write;
    } table_case_t;

    table_case_t table_cases[6] = '{
        '{50, 179, 1'b1}, '{5000, 17, 1'b1}, '{10150, 255, 1'b1},
        '{50, 3, 1'b0}, '{5000, 128, 1'b0}, '{10150, 200, 1'b0}
    };

    task automatic table_during_bist(input table_case_t test);
        logic [31:0] value;
        logic [31:0] during;
        logic [31:0] after;
        logic [31:0] status;
        string       name;

        name = $sformatf("%s PHASOR[%0d] %0d cycles into BIST", test.write ? "write" : "read",
                         test.index, test.delay);
        value = 32'hC0DE_0000 | 32'(test.index);

        // snap_tready is high at idle with the block enabled
        @(negedge clk_core);
        expect_equal({name, ": ready before BIST"}, 32'(snap_tready), 32'd1);
        ready_low_edges = 0;
        ready_rise_time = 0.0;
        count_ready_low = 1'b1;
        reg_write(BIST_CONTROL, 32'd1);
        repeat (test.delay) @(posedge clk_core);

        if (test.write) begin
            reg_write(PHASOR + 16'(test.index), value);
        end else begin
            reg_read(PHASOR + 16'(test.index), during);
        end

        while (!snap_tready) begin
            @(posedge clk_core);
        end
        count_ready_low = 1'b0;
        expect_equal({name, ": acknowledged after BIST"}, 32'(ack_time > ready_rise_time), 32'd1);
        reg_read(STATUS, status);
        expect_equal({name, ": BIST running, done"}, 32'(status[4:3]), 32'b10);
        expect_equal({name, ": snap_tready low edges"}, 32'(ready_low_edges), 32'(BIST_READY_LOW));

        reg_read(PHASOR + 16'(test.index), after);
        if (test.write) begin
            expect_equal({name, ": entry after BIST"}, after, value);
        end else begin
            expect_equal({name, ": read during BIST against the entry after it"}, during, after);
        end
        $display("%s: entry %h after BIST, ready low for %0d edges", name, after, ready_low_edges);
    endtask

    // ------------------------------------------------------------------------
    // 2. Stream ports during a core reset
    // ------------------------------------------------------------------------

    // Each transfer is judged before the clk_core edge that takes it, against
    // the reset that the unit behind the port sees at that edge. Edges are
    // counted from the fall of rst_core_n.
    always @(negedge clk_core) begin
        // the beats of a user are offered back to back, snap_tvalid held
        if (snap_take) begin
            snap_beats++;
            snap_tlast = snap_beats % BEATS == BEATS - 1;
            snap_tdata = {8{32'(snap_beats) * 32'h9E37_79B9}};
            if (one_user && snap_beats == BEATS) begin
                snap_tvalid = 1'b0;
            end
        end

        #0.2;
        if (in_reset_window) begin
            edge_number++;
        end
        if (count_ready_low && !snap_tready) begin
            ready_low_edges++;
        end
        if (count_ready_low && snap_tready && ready_low_edges != 0 && ready_rise_time == 0.0) begin
            ready_rise_time = $realtime;
        end

        snap_take = sending && snap_tvalid && snap_tready;
        if (snap_take && in_reset_window) begin
            last_snap_edge = edge_number;
        end
        if (snap_take && dut.u_ingest.reset !== 1'b0) begin
            failed++;
            $display("MISS beat accepted at edge %0d after the fall, with the ingest in reset", edge_number);
        end

        if (corr_tvalid && corr_tready) begin
            corr_beats++;
            if (in_reset_window) begin
                last_corr_edge = edge_number;
            end
            if (dut.u_output.reset !== 1'b0) begin
                failed++;
                $display("MISS corrected beat handed over at edge %0d, with the output unit in reset",
                         edge_number);
            end
        end

        if (rpt_valid && rpt_ready) begin
            reports++;
            if (in_reset_window) begin
                last_report_edge = edge_number;
            end
            if (dut.u_output.reset !== 1'b0) begin
                failed++;
                $display("MISS report handed over at edge %0d, with the output unit in reset", edge_number);
            end
        end

        if (in_reset_window && edge_number > LAST_TRANSFER_EDGE
            && (snap_tready || corr_tvalid || rpt_valid)) begin
            failed++;
            $display("MISS at edge %0d: snap_tready %b, corr_tvalid %b, rpt_valid %b",
                     edge_number, snap_tready, corr_tvalid, rpt_valid);
        end
    end

    task automatic start_user(input bit single);
        @(negedge clk_core);
        one_user    = single;
        snap_beats  = 0;
        snap_tuser  = 8'h21;
        snap_tlast  = 1'b0;
        snap_tdata  = '0;
        sending     = 1'b1;
        snap_tvalid = 1'b1;
    endtask

    // rst_core_n falls between two clk_core edges and is held for ten
    // clk_reg cycles; ready_delay is the clk_core cycle after the fall in
    // which rpt_ready rises, or -1 to leave it alone.
    task automatic core_reset(input string name, input int ready_delay);
        @(posedge clk_core);
        #0.2;
        edge_number     = 0;
        last_snap_edge  = 0;
        last_corr_edge  = 0;
        last_report_edge = 0;
        in_reset_window = 1'b1;
        rst_core_n      = 1'b0;
        if (ready_delay >= 0) begin
            repeat (ready_delay) @(posedge clk_core);
            #0.1;
            rpt_ready = 1'b1;
        end
        repeat (10) @(posedge clk_reg);
        #0.2;
        rst_core_n = 1'b1;
        repeat (20) @(posedge clk_reg);
        in_reset_window = 1'b0;
        sending         = 1'b0;
        snap_tvalid     = 1'b0;
        snap_take       = 1'b0;
        rpt_ready       = 1'b0;
        $display("%s: last transfer at edge %0d (snapshot), %0d (corrected), %0d (report)",
                 name, last_snap_edge, last_corr_edge, last_report_edge);
    endtask

    task automatic enable_block();
        reg_write(CONTROL, 32'h0000_0003);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] unused;

        repeat (12) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        repeat (10) @(posedge clk_reg);

        for (int index = 0; index < 256; index++) begin
            reg_write(PHASOR + 16'(index), table_word(index));
        end
        enable_block();

        foreach (table_cases[c]) begin
            table_during_bist(table_cases[c]);
        end

        // A user being received, snap_tvalid held high
        start_user(1'b0);
        while (snap_beats < 700) begin
            @(posedge clk_core);
        end
        core_reset("user in reception", -1);
        expect_equal("snapshot beats taken up to the third edge", 32'(last_snap_edge),
                     32'(LAST_TRANSFER_EDGE));

        // A corrected stream flowing, corr_tready high
        enable_block();
        corr_tready = 1'b1;
        rpt_ready   = 1'b1;
        start_user(1'b1);
        while (corr_beats < 500) begin
            @(posedge clk_core);
        end
        core_reset("corrected stream", -1);
        expect_equal("corrected beats handed over up to the third edge", 32'(last_corr_edge),
                     32'(LAST_TRANSFER_EDGE));

        // A report held with rpt_ready low, rpt_ready raised in each of the
        // first four cycles after the fall
        for (int delay = 0; delay < 4; delay++) begin
            enable_block();
            corr_tready = 1'b1;
            rpt_ready   = 1'b0;
            start_user(1'b1);
            while (!rpt_valid) begin
                @(posedge clk_core);
            end
            repeat (20) @(posedge clk_core);
            core_reset($sformatf("report held, ready raised %0d cycles after the fall", delay), delay);
            expect_equal($sformatf("report with ready %0d cycles after the fall", delay),
                         32'(last_report_edge), delay < LAST_TRANSFER_EDGE ? 32'(delay + 1) : 32'd0);
        end

        $display("core_ports (%0d lanes): %0d passed, %0d failed", NUM_LANES, passed, failed);
        if (failed != 0) begin
            $fatal(1, "core ports test failed");
        end
        $finish;
    end

    initial begin
        #5ms;
        $fatal(1, "core ports test timed out");
    end

endmodule
