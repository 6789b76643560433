// ----------------------------------------------------------------------------
// core_ports_tb.sv
// Table hand-over after BIST, stream ports in reset, a BIST start at the end
// of BIST, and one-cycle core resets in test mode
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_ports_tb #(
    parameter int NUM_LANES = 2
);

    localparam int BEATS = 2048;

    // Interface specification, sections 5.2 and 4, and specification 5.4
    localparam int LAST_TRANSFER_EDGE = 3;
    localparam int BIST_READY_LOW     = 10270;

    // Second BIST starts: the second request is sampled BIST_READY_LOW + k
    // clk_core cycles after the first, for k from SECOND_START_FIRST to
    // SECOND_START_LAST, which straddles the cycles in which BIST hands the
    // macros back
    localparam int SECOND_START_FIRST = -12;
    localparam int SECOND_START_LAST  = 6;

    localparam logic [15:0] CONTROL        = 16'h0001;
    localparam logic [15:0] LAGS           = 16'h0002;
    localparam logic [15:0] ITERATIONS     = 16'h0003;
    localparam logic [15:0] STATUS         = 16'h0004;
    localparam logic [15:0] USERS_DONE     = 16'h0005;
    localparam logic [15:0] FRAMING_ERRORS = 16'h0006;
    localparam logic [15:0] BIST_CONTROL   = 16'h0010;
    localparam logic [15:0] BIST_FAIL      = 16'h0011;
    localparam logic [15:0] PHASOR         = 16'h0100;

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
    logic         test_mode = 1'b0;

    // 1.5 GHz core clock (rising edges at 0.333 + 0.666 i ns), 100 MHz
    // register clock. A test can place the next rising edge of clk_reg later
    // (reg_rise_at, set while clk_reg is high), to choose the phase at which
    // the register port samples a request.
    realtime reg_rise_at = 0.0;
    realtime last_reg_rise = 0.0;

    always #0.333 clk_core = !clk_core;

    initial begin
        forever begin
            if (reg_rise_at > $realtime) begin
                #(reg_rise_at - $realtime);
                reg_rise_at = 0.0;
            end else begin
                #5.0;
            end
            clk_reg       = 1'b1;
            last_reg_rise = $realtime;
            #5.0;
            clk_reg = 1'b0;
        end
    end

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
        .test_mode   (test_mode),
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
    bit  ramp_data = 1'b0;
    int  grants = 0;
    int  running_misses = 0;
    bit  granted_before = 1'b0;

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
    // STATUS.BIST_RUNNING in every cycle in which BIST owns the macros
    // ------------------------------------------------------------------------

    // BIST owns the macros from the sequencer's grant, which stops functional
    // access, while the controller drives the BIST bus, and until the grant
    // ends. In each such cycle the STATUS bit that the register file reads
    // must be 1. Grants are counted to tell whether a start ran a BIST.
    always @(negedge clk_core) begin
        if ((dut.bist_granted === 1'b1 || dut.bist_active === 1'b1)
            && dut.u_register_file.bist_running !== 1'b1) begin
            if (running_misses < 4) begin
                $display("MISS at %0t: BIST owns the macros (grant %b, bus active %b), STATUS.BIST_RUNNING %b",
                         $realtime, dut.bist_granted, dut.bist_active, dut.u_register_file.bist_running);
            end
            running_misses++;
        end
        if (dut.bist_granted === 1'b1 && !granted_before) begin
            grants++;
        end
        granted_before = dut.bist_granted === 1'b1;
    end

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
            snap_tdata = ramp_data ? ramp_beats[snap_beats % BEATS] : {8{32'(snap_beats) * 32'h9E37_79B9}};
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
        snap_tdata  = ramp_data ? ramp_beats[0] : '0;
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

    // A user whose samples turn by 0.003 of a cycle per tone and 0.02 per
    // symbol, on 64 antennas of different phase, so that its estimate is not
    // 0 (beat n = 1024 s + 8 k + g, antenna 8 g + slot, I in [15:0] of a slot)
    logic [255:0] ramp_beats [BEATS];

    initial begin
        for (int n = 0; n < BEATS; n++) begin
            for (int slot = 0; slot < 8; slot++) begin
                real theta;
                theta = 6.283185307 * (0.003 * ((n % 1024) / 8) + 0.02 * (n / 1024)) + 0.1 * (8 * (n % 8) + slot);
                ramp_beats[n][32 * slot +: 16]      = 16'($rtoi(12000.0 * $cos(theta)));
                ramp_beats[n][32 * slot + 16 +: 16] = 16'($rtoi(12000.0 * $sin(theta)));
            end
        end
    end

    // The quarter-wave phasor table of the specification: entry i holds the
    // cosine and sine of 2 pi i / 1024 in Q1.15
    task automatic write_phasor_table();
        for (int index = 0; index < 256; index++) begin
            reg_write(PHASOR + 16'(index),
                      {16'($rtoi($floor(32767.0 * $sin(6.283185307179586 * index / 1024.0) + 0.5))),
                       16'($rtoi($floor(32767.0 * $cos(6.283185307179586 * index / 1024.0) + 0.5)))});
        end
    endtask

    task automatic enable_block();
        reg_write(CONTROL, 32'h0000_0003);
    endtask

    // ------------------------------------------------------------------------
    // 3. A second BIST start around the end of BIST
    // ------------------------------------------------------------------------

    // Writes BIST_CONTROL = 1 so that the clk_reg edge that samples reg_req
    // falls at sample_time, which the caller puts half a clk_core cycle from
    // the clk_core edges. The edge is placed by lengthening one low phase of
    // clk_reg to 5 to 15 ns.
    task automatic timed_bist_start(input realtime sample_time, input string name);
        forever begin
            @(posedge clk_reg);
            if (sample_time - $realtime < 20.0) begin
                break;
            end
        end
        if (sample_time - $realtime < 10.0) begin
            $fatal(1, "%s: sample time %0t is too close", name, sample_time);
        end
        #1;
        reg_rise_at = sample_time;
        reg_we      = 1'b1;
        reg_addr    = BIST_CONTROL;
        reg_wdata   = 32'd1;
        reg_req     = 1'b1;
        @(posedge clk_reg);
        expect_equal({name, ": request sampled at the placed edge"},
                     32'(time_ps() == longint'(sample_time * 1000.0 + 0.5)), 32'd1);
        #1;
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

    // The simulation time in ps. $realtime is copied to a variable first,
    // since the simulator drops its fraction of a ns in an expression.
    function automatic longint time_ps();
        realtime now;
        now = $realtime;
        return longint'(now * 1000.0 + 0.5);
    endfunction

    // A clk_core falling edge, half a cycle from the rising edges, at least
    // 25 ns from now
    function automatic realtime half_cycle_point();
        return real'(((time_ps() + 25000) / 666 + 1) * 666) / 1000.0;
    endfunction

    // The first start runs BIST; the second, sampled BIST_READY_LOW + offset
    // cycles later at the same phase, is either ignored, leaving BIST_DONE
    // and BIST_FAIL as the first BIST left them, or runs a second BIST, which
    // sets them again (interface specification, sections 3.2 and 4). A stuck
    // bit in the phasor table makes BIST_FAIL bit 18 the result of each BIST.
    // Between the two, STATUS must show the first BIST running, its start
    // having cleared BIST_DONE and BIST_FAIL.
    task automatic second_start(input int offset, output bit ran);
        realtime     first_time;
        realtime     second_time;
        int          grants_before;
        int          ran_grants;
        logic [31:0] status;
        logic [31:0] fail;
        string       name;

        name = $sformatf("second start %0d cycles after the first", BIST_READY_LOW + offset);
        while (!snap_tready) begin
            @(posedge clk_core);
        end
        grants_before = grants;
        first_time    = half_cycle_point();
        second_time   = real'(longint'(first_time * 1000.0 + 0.5) + 666 * (BIST_READY_LOW + offset)) / 1000.0;
        timed_bist_start(first_time, {name, ", first"});

        // the first start has cleared BIST_DONE and BIST_FAIL, and BIST runs
        reg_read(STATUS, status);
        reg_read(BIST_FAIL, fail);
        expect_equal({name, ": STATUS during the first BIST"}, status, 32'h0000_0008);
        expect_equal({name, ": BIST_FAIL during the first BIST"}, fail, 32'h0000_0000);

        timed_bist_start(second_time, {name, ", second"});

        // every start has reached the core; wait for the last BIST to end
        repeat (64) @(posedge clk_core);
        while (!snap_tready) begin
            @(posedge clk_core);
        end
        repeat (32) @(posedge clk_core);
        ran_grants = grants - grants_before;
        ran        = ran_grants == 2;
        expect_equal({name, ": BISTs run"}, 32'(ran_grants == 1 || ran_grants == 2), 32'd1);

        reg_read(STATUS, status);
        reg_read(BIST_FAIL, fail);
        expect_equal({name, ": STATUS (BIST_DONE, BIST_FAIL)"}, status, 32'h0000_0030);
        expect_equal({name, ": BIST_FAIL"}, fail, 32'h0004_0000);
        repeat (100) @(posedge clk_reg);
        reg_read(STATUS, status);
        expect_equal({name, ": STATUS 1 us later"}, status, 32'h0000_0030);
        $display("%s: %s, STATUS %h, BIST_FAIL %h", name, ran ? "second BIST ran" : "ignored", status, fail);
    endtask

    task automatic second_start_sweep();
        bit ran;
        int ignored_count = 0;
        int ran_count = 0;
        bit switched = 1'b0;
        bit order_kept = 1'b1;

        enable_block();
        dut.u_phase_generator.u_table_sram.g_macro.u_macro.stuck_address = 8'd7;
        dut.u_phase_generator.u_table_sram.g_macro.u_macro.stuck_mask    = 32'd1 << 9;
        dut.u_phase_generator.u_table_sram.g_macro.u_macro.stuck_value   = 1'b1;
        dut.u_phase_generator.u_table_sram.g_macro.u_macro.stuck_enable  = 1'b1;
        for (int offset = SECOND_START_FIRST; offset <= SECOND_START_LAST; offset++) begin
            second_start(offset, ran);
            if (ran) begin
                ran_count++;
                switched = 1'b1;
            end else begin
                ignored_count++;
                if (switched) begin
                    order_kept = 1'b0;
                end
            end
        end
        dut.u_phase_generator.u_table_sram.g_macro.u_macro.stuck_enable = 1'b0;
        expect_equal("second starts: some ignored and some run, ignored ones first",
                     32'(ignored_count != 0 && ran_count != 0 && order_kept), 32'd1);
    endtask

    // ------------------------------------------------------------------------
    // 4. One-cycle core resets in test mode
    // ------------------------------------------------------------------------

    // rst_core_n (and rst_reg_n, if asked) falls 0.1 ns before a clk_core
    // edge and rises after the next clk_reg edge and before the next
    // clk_core edge, so that it is low across one rising edge of each clock
    // (interface specification, section 5.5).
    task automatic test_mode_pulse(input bit with_register_reset, output longint reset_edge_ps);
        longint reg_ps;
        longint core_ps;
        longint now_ps;
        longint rise_ps;

        now_ps = time_ps();
        reg_ps = longint'(last_reg_rise * 1000.0) + 10000;
        forever begin
            core_ps = 333 + ((reg_ps - 334) / 666) * 666;
            if (core_ps - 100 > now_ps + 100) begin
                break;
            end
            reg_ps += 10000;
        end
        rise_ps       = reg_ps + ((core_ps + 666 - reg_ps) > 100 ? 50 : (core_ps + 666 - reg_ps) / 2);
        reset_edge_ps = core_ps;
        #(real'(core_ps - 100 - now_ps) / 1000.0);
        $display("test-mode reset pulse from %0t to %0.3f ns (clk_core edge %0.3f ns, clk_reg edge %0.3f ns)",
                 $realtime, real'(rise_ps) / 1000.0, real'(core_ps) / 1000.0, real'(reg_ps) / 1000.0);
        rst_core_n = 1'b0;
        if (with_register_reset) begin
            rst_reg_n = 1'b0;
        end
        #(real'(rise_ps - (core_ps - 100)) / 1000.0);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
    endtask

    task automatic process_user(input string name);
        int reports_before;
        int corr_before;

        enable_block();
        corr_tready    = 1'b1;
        rpt_ready      = 1'b1;
        reports_before = reports;
        corr_before    = corr_beats;
        start_user(1'b1);
        while (reports == reports_before) begin
            @(posedge clk_core);
        end
        sending = 1'b0;
        repeat (64) @(posedge clk_core);
        expect_equal({name, ": corrected beats"}, 32'(corr_beats - corr_before), 32'(BEATS));
        expect_equal({name, ": estimate not 0"}, 32'(dut.tau != 24'd0 || dut.nu != 24'd0), 32'd1);
    endtask

    task automatic expect_reset_values(input string name);
        logic [31:0] value;

        repeat (8) @(posedge clk_reg);
        expect_equal({name, ": estimate cleared"}, 32'({dut.tau, dut.nu}), 32'd0);
        reg_read(CONTROL, value);
        expect_equal({name, ": CONTROL"}, value, 32'h0000_0002);
        reg_read(LAGS, value);
        expect_equal({name, ": LAGS"}, value, 32'h0000_0024);
        reg_read(ITERATIONS, value);
        expect_equal({name, ": ITERATIONS"}, value, 32'h0000_0223);
        reg_read(STATUS, value);
        expect_equal({name, ": STATUS"}, value, 32'h0000_0000);
        reg_read(USERS_DONE, value);
        expect_equal({name, ": USERS_DONE"}, value, 32'h0000_0000);
        reg_read(FRAMING_ERRORS, value);
        expect_equal({name, ": FRAMING_ERRORS"}, value, 32'h0000_0000);
        reg_read(BIST_FAIL, value);
        expect_equal({name, ": BIST_FAIL"}, value, 32'h0000_0000);
    endtask

    task automatic one_cycle_reset(input string name, input bit with_register_reset);
        longint reset_edge_ps;

        process_user({name, ", user before"});
        reg_write(CONTROL, 32'h0000_0001);
        reg_write(LAGS, 32'h0000_0015);
        reg_write(ITERATIONS, 32'h0000_0111);
        test_mode_pulse(with_register_reset, reset_edge_ps);
        expect_reset_values(name);
        process_user({name, ", user after"});
    endtask

    // A one-cycle core reset 1 to 20 cycles after Gt of the first pass enters
    // the arctangent, so that the next pass never starts
    task automatic reset_in_turnaround();
        int     reports_before;
        longint angle_edge_ps;
        longint reset_edge_ps;
        int     cycles;

        enable_block();
        corr_tready    = 1'b1;
        rpt_ready      = 1'b1;
        reports_before = reports;
        start_user(1'b1);
        @(posedge clk_core);
        while (dut.angle_valid !== 1'b1) begin
            @(posedge clk_core);
        end
        angle_edge_ps = time_ps();
        test_mode_pulse(1'b0, reset_edge_ps);
        cycles = int'((reset_edge_ps - angle_edge_ps) / 666);
        $display("reset in the turnaround: reset edge %0d cycles after Gt entered the arctangent", cycles);
        expect_equal("reset in the turnaround: reset edge 1 to 24 cycles after Gt",
                     32'(cycles >= 1 && cycles <= 24), 32'd1);
        sending = 1'b0;
        repeat (64) @(posedge clk_core);
        expect_equal("reset in the turnaround: no report", 32'(reports - reports_before), 32'd0);
        expect_reset_values("reset in the turnaround");
        process_user("reset in the turnaround, user after");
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

        // A second BIST start around the end of BIST
        second_start_sweep();

        // One-cycle core resets in test mode (scan_en 0) after a processed
        // user, and in the turnaround of a pass, on users whose estimate is
        // not 0
        write_phasor_table();
        ramp_data = 1'b1;
        test_mode = 1'b1;
        one_cycle_reset("one-cycle rst_core_n in test mode", 1'b0);
        one_cycle_reset("one-cycle rst_core_n and rst_reg_n in test mode", 1'b1);
        reset_in_turnaround();

        // Back to functional mode: test_mode falls with both resets low
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        repeat (2) @(posedge clk_reg);
        test_mode = 1'b0;
        repeat (10) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        repeat (10) @(posedge clk_reg);
        process_user("functional mode after the test-mode resets");

        expect_equal("cycles in which BIST owned the macros and STATUS.BIST_RUNNING read 0",
                     32'(running_misses), 32'd0);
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
