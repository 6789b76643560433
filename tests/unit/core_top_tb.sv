// ----------------------------------------------------------------------------
// core_top_tb.sv
// Corner-case users through the top against the model
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_top_tb;

    localparam int USERS = 4;
    localparam int BEATS = 2048;

    string        folder;
    logic [31:0]  table_words     [256];
    logic [255:0] user_beats      [USERS * BEATS];
    logic [35:0]  settings        [USERS];
    logic [127:0] expect_beats    [USERS * BEATS];
    logic [63:0]  expect_reports  [USERS];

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

    always #0.37 clk_core = !clk_core;
    always #5.0 clk_reg = !clk_reg;

    tfoe dut (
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
    // Checks
    // ------------------------------------------------------------------------

    int passed = 0;
    int failed = 0;
    int beat_count = 0;
    int report_count = 0;

    task automatic check(input string name, input int index, input logic [135:0] seen,
                         input logic [135:0] wanted);
        if (seen === wanted) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("MISMATCH %s %0d: seen %h wanted %h", name, index, seen, wanted);
            end
        end
    endtask

    // transfers are judged mid-cycle, before the edge that takes them
    always @(negedge clk_core) begin
        if (rst_core_n && corr_tvalid && corr_tready) begin
            check("beat", beat_count,
                  {corr_tlast, corr_tuser, corr_tdata},
                  {beat_count % BEATS == BEATS - 1, settings[beat_count / BEATS][7:0],
                   expect_beats[beat_count]});
            beat_count++;
        end
        if (rst_core_n && rpt_valid && rpt_ready) begin
            check("report", report_count, 136'(rpt_data), 136'(expect_reports[report_count]));
            report_count++;
        end
    end

    // random ready on both outputs
    always @(posedge clk_core) begin
        #0.1;
        corr_tready = $urandom_range(0, 9) < 7;
        rpt_ready   = $urandom_range(0, 9) < 2;
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_reg);
        #1;
        reg_we    = 1'b1;
        reg_addr  = address;
        reg_wdata = data;
        reg_req   = 1'b1;
        while (!reg_ack) begin
            @(posedge clk_reg);
            #1;
        end
        reg_req = 1'b0;
        while (reg_ack) begin
            @(posedge clk_reg);
            #1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Users, one at a time, each under its own settings
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl_core/unit/core_top/vectors";
        end
        $readmemh({folder, "/table.hex"}, table_words);
        $readmemh({folder, "/users.hex"}, user_beats);
        $readmemh({folder, "/settings.hex"}, settings);
        $readmemh({folder, "/expect_corr.hex"}, expect_beats);
        $readmemh({folder, "/expect_report.hex"}, expect_reports);

        repeat (12) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        repeat (10) @(posedge clk_reg);

        // the table is written through the register port like software does
        for (int index = 0; index < 256; index++) begin
            reg_write(16'h0100 + 16'(index), table_words[index]);
        end

        for (int user = 0; user < USERS; user++) begin
            reg_write(16'h0002, 32'(settings[user][21:16]));
            reg_write(16'h0003, 32'(settings[user][35:24]));
            reg_write(16'h0001, 32'(settings[user][9:8]));
            @(negedge clk_core);
            for (int beat = 0; beat < BEATS; beat++) begin
                snap_tvalid = 1'b1;
                snap_tdata  = user_beats[user * BEATS + beat];
                snap_tlast  = beat == BEATS - 1;
                snap_tuser  = settings[user][7:0];
                while (!snap_tready) begin
                    @(negedge clk_core);
                end
                @(negedge clk_core);
            end
            snap_tvalid = 1'b0;
            while (report_count <= user || beat_count < (user + 1) * BEATS) begin
                @(posedge clk_core);
            end
        end

        repeat (100) @(posedge clk_core);
        check("beat count", 0, 136'(beat_count), 136'(USERS * BEATS));
        check("report count", 0, 136'(report_count), 136'(USERS));
        $display("core_top: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("core top test failed");
        end
        $finish;
    end

    initial begin
        #2ms;
        $error("core top test timed out");
        $finish;
    end

endmodule
