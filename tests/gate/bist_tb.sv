// ----------------------------------------------------------------------------
// bist_tb.sv
// Memory BIST run through the register port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bist_tb;

    // The grade's core period, unless +period_ns gives another
    real            core_period_ns = 0.6667;
    localparam real REG_PERIOD_NS  = 10.001;
    localparam int  RESET_CYCLES   = 10;
    localparam int  USABLE_CYCLES  = 8;
    localparam int  ACCESS_LIMIT   = 40;

    // BIST takes 4 x 10 x 256 core cycles and a little more; three times that
    // bounds the wait.
    localparam int  BIST_LIMIT_NS  = 3 * 4 * 10 * 256;

    localparam logic [15:0] ADDR_STATUS       = 16'h0004;
    localparam logic [15:0] ADDR_BIST_CONTROL = 16'h0010;
    localparam logic [15:0] ADDR_BIST_FAIL    = 16'h0011;

    localparam int STATUS_BIST_PENDING = 2;
    localparam int STATUS_BIST_RUNNING = 3;
    localparam int STATUS_BIST_DONE    = 4;
    localparam int STATUS_BIST_FAIL    = 5;

    localparam int MACROS = 19;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------

    logic        clk_core   = 1'b0;
    logic        clk_reg    = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_reg_n  = 1'b0;
    logic        reg_req    = 1'b0;
    logic        reg_we     = 1'b0;
    logic [15:0] reg_addr   = '0;
    logic [31:0] reg_wdata  = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    wire         snap_tready;
    wire  [127:0] corr_tdata;
    wire         corr_tvalid;
    wire         corr_tlast;
    wire  [7:0]  corr_tuser;
    wire  [63:0] rpt_data;
    wire         rpt_valid;
    wire  [15:0] scan_out;

    tfoe dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_reg     (clk_reg),
        .rst_reg_n   (rst_reg_n),
        .snap_tdata  ('0),
        .snap_tvalid (1'b0),
        .snap_tready (snap_tready),
        .snap_tlast  (1'b0),
        .snap_tuser  ('0),
        .corr_tdata  (corr_tdata),
        .corr_tvalid (corr_tvalid),
        .corr_tready (1'b1),
        .corr_tlast  (corr_tlast),
        .corr_tuser  (corr_tuser),
        .rpt_data    (rpt_data),
        .rpt_valid   (rpt_valid),
        .rpt_ready   (1'b1),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     ('0),
        .scan_out    (scan_out)
    );

    initial begin
        void'($value$plusargs("period_ns=%f", core_period_ns));
        $display("NOTE clk_core period %0.4f ns", core_period_ns);
    end

    always #(core_period_ns / 2.0) clk_core = ~clk_core;
    always #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;

    // ------------------------------------------------------------------------
    // Output delay
    // ------------------------------------------------------------------------

    // The first rise of reg_ack is timed from the clk_reg edge before it. A
    // run given +expect_delays must see the clock tree and the flop in that
    // time, or the layout's delays were never applied.
    realtime reg_edge_time = 0.0;
    realtime ack_delay     = -1.0;

    always @(posedge clk_reg) reg_edge_time = $realtime;

    always @(posedge reg_ack) begin
        if (ack_delay < 0.0) begin
            ack_delay = $realtime - reg_edge_time;
        end
    end

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    int errors = 0;

    task automatic fail(input string message);
        $display("NOTE %0.1f ns: %s", $realtime, message);
        errors++;
    endtask

    // Four-phase access: request held until the acknowledge, then released,
    // then the acknowledge must fall.
    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
        int cycles;
        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
        read_data = reg_rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no acknowledge within %0d cycles for address 0x%04h (reg_ack %b)", ACCESS_LIMIT, address, reg_ack));
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT);
        if (reg_ack !== 1'b0) begin
            fail($sformatf("acknowledge of address 0x%04h does not fall (reg_ack %b)", address, reg_ack));
        end
    endtask

    // ------------------------------------------------------------------------
    // BIST
    // ------------------------------------------------------------------------

    initial begin : run
        logic [31:0] status;
        logic [31:0] flags;
        logic [31:0] ignored;
        logic [31:0] expected_flags;
        bit          expected_fail;
        int          failing_macro;
        real         started;

        // +bist_fail=M names the one macro that the SRAM models were told to
        // break (+sram_stuck), and BIST_FAIL must then read exactly bit M.
        expected_flags = '0;
        expected_fail  = 1'b0;
        if ($value$plusargs("bist_fail=%d", failing_macro)) begin
            if (failing_macro < 0 || failing_macro >= MACROS) begin
                $display("CHECK memory_bist ERROR +bist_fail=%0d names no macro", failing_macro);
                $finish;
            end
            expected_flags = 32'h1 << failing_macro;
            expected_fail  = 1'b1;
            $display("NOTE macro %0d is faulty, so BIST_FAIL must read 0x%05h", failing_macro, expected_flags);
        end

        #(RESET_CYCLES * REG_PERIOD_NS);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        #(USABLE_CYCLES * REG_PERIOD_NS);

        access(1'b1, ADDR_BIST_CONTROL, 32'h1, ignored);
        started = $realtime;
        status = '0;
        while (errors == 0 && status[STATUS_BIST_DONE] !== 1'b1 && $realtime - started < BIST_LIMIT_NS) begin
            #(20 * REG_PERIOD_NS);
            access(1'b0, ADDR_STATUS, '0, status);
        end
        $display("NOTE BIST_DONE seen %0.1f ns after the start", $realtime - started);

        access(1'b0, ADDR_BIST_FAIL, '0, flags);
        access(1'b0, ADDR_STATUS, '0, status);
        $display("NOTE STATUS 0x%08h, BIST_FAIL 0x%08h", status, flags);
        if (status[STATUS_BIST_DONE] !== 1'b1) begin
            fail("STATUS.BIST_DONE is not set");
        end
        if (status[STATUS_BIST_FAIL] !== expected_fail) begin
            fail($sformatf("STATUS.BIST_FAIL is %b, %b expected", status[STATUS_BIST_FAIL], expected_fail));
        end
        if (status[STATUS_BIST_RUNNING] !== 1'b0 || status[STATUS_BIST_PENDING] !== 1'b0) begin
            fail("STATUS shows a running or pending BIST");
        end
        if (flags !== expected_flags) begin
            fail($sformatf("BIST_FAIL is 0x%05h, 0x%05h expected", flags, expected_flags));
        end

        $display("FIGURE bist_fail_flags 0x%05h", flags);
        $display("FIGURE reg_ack_delay_ns %0.3f", ack_delay);

        // Without delays the acknowledge rises in the clock edge's own time
        // step, which reads as 0 or as a whole period. Such a run cannot
        // pass, but an error fails it all the same.
        if (errors != 0) begin
            $display("CHECK memory_bist FAIL %0d errors", errors);
        end else if ($test$plusargs("expect_delays") && (ack_delay < 0.001 || ack_delay > REG_PERIOD_NS - 0.001)) begin
            $display("CHECK memory_bist ERROR reg_ack follows clk_reg with no delay, so the run is not timed");
        end else if (expected_fail) begin
            $display("CHECK memory_bist PASS BIST_DONE set and BIST_FAIL 0x%05h, exactly macro %0d", flags, failing_macro);
        end else begin
            $display("CHECK memory_bist PASS BIST_DONE set and BIST_FAIL clear for all %0d macros", MACROS);
        end
        $finish;
    end

endmodule
