// ----------------------------------------------------------------------------
// four_state_tb.sv
// Known control outputs after reset from an unknown start
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

    // The grade's core period, unless +period_ns gives another
    real            core_period_ns = 0.6667;
    localparam real REG_PERIOD_NS  = 10.001;
    localparam int  RESET_CYCLES   = 10;
    localparam int  USABLE_CYCLES  = 8;
    localparam int  ACCESS_LIMIT   = 40;
    localparam int  WATCH_CYCLES   = 4000;

    localparam logic [15:0] ADDR_ID = 16'h0000;

    // ------------------------------------------------------------------------
    // Block
    // ------------------------------------------------------------------------

    logic         clk_core   = 1'b0;
    logic         clk_reg    = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_reg_n  = 1'b0;
    logic         reg_req    = 1'b0;
    logic [15:0]  reg_addr   = '0;

    wire          snap_tready;
    wire  [127:0] corr_tdata;
    wire          corr_tvalid;
    wire          corr_tlast;
    wire  [7:0]   corr_tuser;
    wire  [63:0]  rpt_data;
    wire          rpt_valid;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [15:0]  scan_out;

    // Every register starts unknown, and only the resets, held for their
    // minimum length, may clear them.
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
        .reg_we      (1'b0),
        .reg_addr    (reg_addr),
        .reg_wdata   ('0),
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
    // Watch
    // ------------------------------------------------------------------------

    bit          watching      = 1'b0;
    int unsigned unknown_core  = 0;
    int unsigned unknown_reg   = 0;
    int unsigned unknown_data  = 0;
    int unsigned core_samples  = 0;

    always @(posedge clk_core) begin
        if (watching) begin
            core_samples++;
            if ($isunknown({snap_tready, corr_tvalid, corr_tlast, rpt_valid})) begin
                if (unknown_core == 0) begin
                    $display("NOTE %0.1f ns: snap_tready %b, corr_tvalid %b, corr_tlast %b, rpt_valid %b",
                             $realtime, snap_tready, corr_tvalid, corr_tlast, rpt_valid);
                end
                unknown_core++;
            end
            if ($isunknown({corr_tdata, corr_tuser, rpt_data})) begin
                unknown_data++;
            end
        end
    end

    always @(posedge clk_reg) begin
        if (watching && $isunknown(reg_ack)) begin
            if (unknown_reg == 0) begin
                $display("NOTE %0.1f ns: reg_ack %b", $realtime, reg_ack);
            end
            unknown_reg++;
        end
    end

    // ------------------------------------------------------------------------
    // Reset, then one register read
    // ------------------------------------------------------------------------

    initial begin : run
        int          cycles;
        logic [31:0] identity;

        #(RESET_CYCLES * REG_PERIOD_NS);
        watching = 1'b1;
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        #(USABLE_CYCLES * REG_PERIOD_NS);

        @(negedge clk_reg);
        reg_req  = 1'b1;
        reg_addr = ADDR_ID;
        cycles = 0;
        do begin
            @(posedge clk_reg);
            cycles++;
        end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
        identity = reg_rdata;
        @(negedge clk_reg);
        reg_req = 1'b0;
        $display("NOTE ID read as 0x%08h after %0d cycles", identity, cycles);

        repeat (WATCH_CYCLES) @(posedge clk_core);
        watching = 1'b0;

        $display("NOTE %0d of %0d core cycles with an unknown bit on the data outputs", unknown_data, core_samples);
        $display("FIGURE unknown_control_samples %0d", unknown_core + unknown_reg);
        if (cycles >= ACCESS_LIMIT || $isunknown(identity)) begin
            $display("CHECK four_state FAIL the ID read after reset was not acknowledged with known data");
        end else if (unknown_core + unknown_reg != 0) begin
            $display("CHECK four_state FAIL a control output was unknown after reset in %0d samples", unknown_core + unknown_reg);
        end else begin
            $display("CHECK four_state PASS no control output unknown in %0d core cycles after reset", core_samples);
        end
        $finish;
    end

endmodule
