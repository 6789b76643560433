// ----------------------------------------------------------------------------
// tfoe_tb.sv
// Self-checking top-level testbench of the estimator
// ----------------------------------------------------------------------------

module tfoe_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ------------------------------------------------------------------------
    // Sizes, register map and limits
    // ------------------------------------------------------------------------

    localparam int USERS   = 9;
    localparam int BEATS   = 2048;
    localparam int SETS    = 4;
    localparam int ENTRIES = 256;

    localparam int WORKLOAD_USERS = 6;

    localparam logic [15:0] ADDR_ID             = 16'h0000;
    localparam logic [15:0] ADDR_CONTROL        = 16'h0001;
    localparam logic [15:0] ADDR_LAGS           = 16'h0002;
    localparam logic [15:0] ADDR_ITERATIONS     = 16'h0003;
    localparam logic [15:0] ADDR_STATUS         = 16'h0004;
    localparam logic [15:0] ADDR_USERS_DONE     = 16'h0005;
    localparam logic [15:0] ADDR_FRAMING_ERRORS = 16'h0006;
    localparam logic [15:0] ADDR_BIST_CONTROL   = 16'h0010;
    localparam logic [15:0] ADDR_BIST_FAIL      = 16'h0011;
    localparam logic [15:0] ADDR_PHASOR         = 16'h0100;

    localparam logic [31:0] STATUS_INGEST       = 32'h01;
    localparam logic [31:0] STATUS_BUSY         = 32'h02;
    localparam logic [31:0] STATUS_BIST_PENDING = 32'h04;
    localparam logic [31:0] STATUS_BIST_RUNNING = 32'h08;
    localparam logic [31:0] STATUS_BIST_DONE    = 32'h10;
    localparam logic [31:0] STATUS_BIST_FAIL    = 32'h20;
    localparam logic [31:0] STATUS_FRAMING      = 32'h40;

    localparam logic [31:0] RESET_CONTROL       = 32'h0000_0002;
    localparam logic [31:0] RESET_LAGS          = 32'h0000_0024;
    localparam logic [31:0] RESET_ITERATIONS    = 32'h0000_0223;

    localparam int BUDGET_CYCLES     = 14457;
    localparam int REQUIRED_CYCLES   = 16000;
    localparam int BIST_CYCLES       = 4 * 10 * 256;
    localparam int BIST_MARGIN       = 512;
    localparam int RESET_REG_CYCLES  = 10;
    localparam int USABLE_REG_CYCLES = 8;
    localparam int ACCESS_LIMIT      = 40;
    localparam int HELD_LIMIT        = 6000;

    // Schedule of one user: per pass, eight cycles a word and the sweeps of
    // the combiner, with a fixed part for drain, combiner, angle unit and
    // setup, and two cycles a user for the report. A sweep that keeps sigma
    // skips the refill of sigma.
    localparam int WORD_CYCLES   = 8;
    localparam int PASS_FIXED    = 56;
    localparam int USER_FIXED    = 2;
    localparam int SWEEP_CYCLES4 = 309;
    localparam int SWEEP_CYCLES2 = 581;
    localparam int REFILL_CYCLES = 16;
    localparam int QUEUE_MARGIN  = 64;

    // The reset window covers the synchronizer and pipeline stages before the
    // registers see a reset; outputs are judged only after it.
    localparam int CORE_RESET_WINDOW = 6;
    localparam int REG_RESET_WINDOW  = 6;

    localparam int JOB_GOOD  = 0;
    localparam int JOB_SHORT = 1;
    localparam int JOB_LONG  = 2;
    localparam int JOB_TAG   = 3;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_core    = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic         clk_reg     = 1'b0;
    logic         rst_reg_n   = 1'b0;
    logic [255:0] snap_tdata  = '0;
    logic         snap_tvalid = 1'b0;
    logic         snap_tready;
    logic         snap_tlast  = 1'b0;
    logic [7:0]   snap_tuser  = '0;
    logic [127:0] corr_tdata;
    logic         corr_tvalid;
    logic         corr_tready = 1'b0;
    logic         corr_tlast;
    logic [7:0]   corr_tuser;
    logic [63:0]  rpt_data;
    logic         rpt_valid;
    logic         rpt_ready   = 1'b0;
    logic         reg_req     = 1'b0;
    logic         reg_we      = 1'b0;
    logic [15:0]  reg_addr    = '0;
    logic [31:0]  reg_wdata   = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         test_mode   = 1'b0;
    logic         scan_en     = 1'b0;
    logic [15:0]  scan_in     = '0;
    logic [15:0]  scan_out;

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
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    string       test_name      = "";
    int          seed           = 1;
    int          failing_macro  = -1;
    real         core_period_ns = 0.740;
    real         core_skew_ns   = 0.100;
    real         reg_high_ns    = 5.000;
    real         reg_low_ns     = 5.001;
    real         reg_period_ns  = 10.001;
    real         reg_skew_ns    = 1.000;
    real         reg_phase_ns   = 0.0;
    real         watchdog_us    = 100.0;
    int          lanes          = 4;
    int          lane_factor    = 1;
    int          user_limit     = 2 * REQUIRED_CYCLES;
    bit [31:0]   random_state   = 32'h1234_5678;

    // ------------------------------------------------------------------------
    // Test cases
    // ------------------------------------------------------------------------

    logic [255:0] user_beat     [USERS * BEATS];
    logic [7:0]   user_tag      [USERS];
    logic [31:0]  phasor_entry  [ENTRIES];
    logic [31:0]  config_word   [SETS];
    logic [127:0] expect_beat   [SETS * USERS * BEATS];
    logic [63:0]  expect_report [SETS * USERS];
    logic [7:0]   kept_sweeps   [SETS * USERS];

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    longint core_cycle = 0;
    longint reg_cycle  = 0;
    int     failures   = 0;
    bit     run_over   = 1'b0;

    function automatic void fail(string check, string message);
        failures++;
        if (failures <= 200) begin
            $display("FAIL %s at %0.3f ns (core cycle %0d): %s", check, $realtime, core_cycle, message);
        end else if (failures == 201) begin
            $display("FAIL further failures are counted but not printed");
        end
    endfunction

    function automatic void note(string message);
        $display("NOTE %s", message);
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % limit);
    endfunction

    function automatic real random_fraction();
        return real'(next_random() % 1000) / 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Case loading
    // ------------------------------------------------------------------------

    // Count the lines and their hex digits, since a short or malformed file
    // would otherwise load as zeros and compare silently.
    function automatic bit check_file(string name, int lines, int digits);
        int    handle;
        int    count;
        int    bad;
        int    length;
        string text;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            fail("cases", $sformatf("%s cannot be opened", name));
            return 1'b0;
        end
        count = 0;
        bad = 0;
        while ($fgets(text, handle) > 0) begin
            length = text.len();
            while (length > 0 && (text[length - 1] == 8'h0A || text[length - 1] == 8'h0D || text[length - 1] == 8'h20)) begin
                length--;
            end
            if (length != 0) begin
                count++;
                if (length != digits) begin
                    bad++;
                end
            end
        end
        $fclose(handle);
        if (count != lines || bad != 0) begin
            fail("cases", $sformatf("%s has %0d lines (%0d expected) and %0d lines not of %0d hex digits", name, count, lines, bad, digits));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void load_cases(bit [SETS-1:0] sets);
        string name;
        if (check_file("tests/cases/users.hex", USERS * BEATS, 64)) begin
            $readmemh("tests/cases/users.hex", user_beat);
        end
        if (check_file("tests/cases/user_tags.hex", USERS, 2)) begin
            $readmemh("tests/cases/user_tags.hex", user_tag);
        end
        if (check_file("tests/cases/phasor_table.hex", ENTRIES, 8)) begin
            $readmemh("tests/cases/phasor_table.hex", phasor_entry);
        end
        if (check_file("tests/cases/config.hex", SETS, 8)) begin
            $readmemh("tests/cases/config.hex", config_word);
        end
        if (check_file("tests/cases/kept_sweeps.hex", SETS * USERS, 2)) begin
            $readmemh("tests/cases/kept_sweeps.hex", kept_sweeps);
        end
        for (int set = 0; set < SETS; set++) begin
            if (sets[set]) begin
                name = $sformatf("tests/cases/expect_corr_%0d.hex", set);
                if (check_file(name, USERS * BEATS, 32)) begin
                    $readmemh(name, expect_beat, set * USERS * BEATS, (set + 1) * USERS * BEATS - 1);
                end
                name = $sformatf("tests/cases/expect_report_%0d.hex", set);
                if (check_file(name, USERS, 16)) begin
                    $readmemh(name, expect_report, set * USERS, (set + 1) * USERS - 1);
                end
            end
        end
        if (config_word[0] != 32'h0223_2401) begin
            fail("cases", $sformatf("configuration set 0 is 0x%08h, not the reset default 0x02232401", config_word[0]));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Run end
    // ------------------------------------------------------------------------

    int     exp_stream [$];
    int     exp_report [$];
    longint exp_ready  [$];

    function automatic void finish_run();
        if (run_over) begin
            return;
        end
        run_over = 1'b1;
        if (exp_stream.size() != 0 || exp_report.size() != 0) begin
            fail("end", $sformatf("%0d corrected streams and %0d reports still expected", exp_stream.size(), exp_report.size()));
        end
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d check failures in run %s", failures, test_name);
        end
        $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks and watchdog
    // ------------------------------------------------------------------------

    task automatic core_clock();
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    endtask

    // The register clock runs 1 ps slow of 10 ns, so its phase against the
    // core clock drifts through every offset during a run.
    task automatic reg_clock();
        #(reg_phase_ns);
        forever begin
            clk_reg = 1'b1;
            #(reg_high_ns);
            clk_reg = 1'b0;
            #(reg_low_ns);
        end
    endtask

    task automatic watchdog();
        forever begin
            #(1000.0);
            if ($realtime > watchdog_us * 1000.0 * lane_factor) begin
                fail("watchdog", $sformatf("run %s still going after %0.0f us", test_name, watchdog_us * lane_factor));
                finish_run();
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Snapshot source
    // ------------------------------------------------------------------------

    typedef struct packed {
        int kind;
        int user;
        int set;
        int length;
        int last_beat;
        int tag_first;
        int tag_end;
        int gap_percent;
    } job_t;

    job_t   jobs [$];
    job_t   job;
    bit     driver_busy      = 1'b0;
    bit     presenting       = 1'b0;
    bit     drive_random     = 1'b0;
    int     driver_beat      = 0;
    longint beats_taken      = 0;
    longint jobs_done        = 0;
    longint users_accepted   = 0;
    longint first_beat_cycle = 0;
    longint last_beat_cycle  = 0;

    function automatic void push_good(int user, int set, int gap_percent);
        job_t entry;
        entry.kind        = JOB_GOOD;
        entry.user        = user;
        entry.set         = set;
        entry.length      = BEATS;
        entry.last_beat   = BEATS - 1;
        entry.tag_first   = -1;
        entry.tag_end     = -1;
        entry.gap_percent = gap_percent;
        jobs.push_back(entry);
    endfunction

    function automatic void push_bad(int kind, int user, int length, int last_beat, int tag_first, int tag_end);
        job_t entry;
        entry.kind        = kind;
        entry.user        = user;
        entry.set         = 0;
        entry.length      = length;
        entry.last_beat   = last_beat;
        entry.tag_first   = tag_first;
        entry.tag_end     = tag_end;
        entry.gap_percent = 0;
        jobs.push_back(entry);
    endfunction

    function automatic void expect_user(int user, int set);
        exp_stream.push_back(set * USERS + user);
        exp_report.push_back(set * USERS + user);
        exp_ready.push_back(core_cycle);
        users_accepted++;
    endfunction

    task automatic stream_driver();
        logic ready_seen;
        forever begin
            @(negedge clk_core);
            ready_seen = snap_tready;
            @(posedge clk_core);
            if (!rst_core_n || drive_random) begin
                jobs.delete();
                driver_busy = 1'b0;
                presenting = 1'b0;
                if (!drive_random) begin
                    #(core_skew_ns);
                    snap_tvalid = 1'b0;
                    snap_tlast = 1'b0;
                end
                continue;
            end
            if (presenting && ready_seen) begin
                if (driver_beat == 0) begin
                    first_beat_cycle = core_cycle;
                end
                beats_taken++;
                if (driver_beat == job.length - 1) begin
                    last_beat_cycle = core_cycle;
                    if (job.kind == JOB_GOOD) begin
                        expect_user(job.user, job.set);
                    end
                    driver_busy = 1'b0;
                    jobs_done++;
                end
                driver_beat++;
                presenting = 1'b0;
            end
            if (!driver_busy && jobs.size() != 0) begin
                job = jobs.pop_front();
                driver_busy = 1'b1;
                driver_beat = 0;
            end
            if (driver_busy && !presenting) begin
                presenting = job.gap_percent == 0 || random_below(100) >= job.gap_percent;
            end
            #(core_skew_ns);
            snap_tvalid = presenting;
            if (presenting) begin
                snap_tdata = user_beat[job.user * BEATS + driver_beat % BEATS];
                snap_tlast = driver_beat == job.last_beat;
                snap_tuser = user_tag[job.user];
                if (driver_beat >= job.tag_first && driver_beat <= job.tag_end) begin
                    snap_tuser = user_tag[job.user] ^ 8'h81;
                end
            end else begin
                snap_tlast = 1'b0;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Stream sinks
    // ------------------------------------------------------------------------

    int     corr_ready_percent = 100;
    longint corr_hold_until    = 0;
    bit     rpt_hold           = 1'b0;
    int     rpt_ready_percent  = 100;

    task automatic stream_sink();
        forever begin
            @(posedge clk_core);
            #(core_skew_ns);
            if (!drive_random) begin
                corr_tready = core_cycle >= corr_hold_until && (corr_ready_percent >= 100 || random_below(100) < corr_ready_percent);
                rpt_ready = !rpt_hold && (rpt_ready_percent >= 100 || random_below(100) < rpt_ready_percent);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Core-side monitor
    // ------------------------------------------------------------------------

    int     core_reset_edges    = 0;
    bit     judge_core          = 1'b0;
    bit     enable_low_expected = 1'b1;
    bit     in_user             = 1'b0;
    bit     ready_flagged       = 1'b0;
    bit     split_flagged       = 1'b0;
    bit     reset_flagged       = 1'b0;
    bit     corr_flagged        = 1'b0;
    bit     rpt_flagged         = 1'b0;
    int     stream_beat         = 0;
    bit     stream_started      = 1'b0;
    int     stream_bad_beats    = 0;
    int     stream_bad_tags     = 0;
    int     stream_bad_lasts    = 0;
    int     streams_since_reset = 0;
    int     reports_since_reset = 0;
    longint streams_started     = 0;
    longint streams_done        = 0;
    longint reports_done        = 0;
    longint stream_start_cycle  = 0;
    longint stream_end_cycle    = 0;
    real    stream_end_time     = 0.0;
    longint report_cycle [$];
    real    report_time  [$];
    bit           corr_held      = 1'b0;
    logic [127:0] corr_data_held = '0;
    logic         corr_last_held = 1'b0;
    logic [7:0]   corr_user_held = '0;
    bit           rpt_held       = 1'b0;
    logic [63:0]  rpt_data_held  = '0;

    function automatic string stream_name(int entry);
        return $sformatf("user %0d (tag 0x%02h, set %0d)", entry % USERS, user_tag[entry % USERS], entry / USERS);
    endfunction

    function automatic void core_reset_acted();
        judge_core = 1'b1;
        exp_stream.delete();
        exp_report.delete();
        exp_ready.delete();
        in_user = 1'b0;
        stream_beat = 0;
        stream_started = 1'b0;
        stream_bad_beats = 0;
        stream_bad_tags = 0;
        stream_bad_lasts = 0;
        streams_since_reset = 0;
        reports_since_reset = 0;
        corr_held = 1'b0;
        rpt_held = 1'b0;
        enable_low_expected = 1'b1;
        ready_flagged = 1'b0;
        split_flagged = 1'b0;
        reset_flagged = 1'b0;
        corr_flagged = 1'b0;
        rpt_flagged = 1'b0;
    endfunction

    function automatic void check_input();
        if (enable_low_expected && snap_tready && !ready_flagged) begin
            fail("snap_tready", "snap_tready is high after a core reset before CONTROL.ENABLE was written");
            ready_flagged = 1'b1;
        end
        if (in_user && !snap_tready && !split_flagged) begin
            fail("snap_tready", $sformatf("snap_tready fell within a user after %0d beats", driver_beat));
            split_flagged = 1'b1;
        end
        if (snap_tvalid && snap_tready) begin
            in_user = !snap_tlast;
            if (snap_tlast) begin
                split_flagged = 1'b0;
            end
        end
    endfunction

    function automatic void end_stream(int entry);
        if (stream_bad_beats != 0 || stream_bad_tags != 0 || stream_bad_lasts != 0) begin
            fail("corr_stream", $sformatf("%s: %0d of %0d beats differ, %0d tags and %0d tlast flags wrong",
                 stream_name(entry), stream_bad_beats, BEATS, stream_bad_tags, stream_bad_lasts));
        end
        exp_stream.pop_front();
        stream_beat = 0;
        stream_started = 1'b0;
        stream_bad_beats = 0;
        stream_bad_tags = 0;
        stream_bad_lasts = 0;
        streams_done++;
        streams_since_reset++;
        stream_end_cycle = core_cycle;
        stream_end_time = $realtime;
    endfunction

    function automatic void check_beat();
        int           entry;
        logic [127:0] expected;
        entry = exp_stream[0];
        expected = expect_beat[entry * BEATS + stream_beat];
        if (corr_tdata !== expected) begin
            if (stream_bad_beats == 0) begin
                fail("corr_stream", $sformatf("%s beat %0d (half %0d, tone %0d, quad %0d): got %h, expected %h",
                     stream_name(entry), stream_beat, stream_beat / 1024, (stream_beat % 1024) / 8, stream_beat % 8, corr_tdata, expected));
            end
            stream_bad_beats++;
        end
        if (corr_tuser !== user_tag[entry % USERS]) begin
            if (stream_bad_tags == 0) begin
                fail("corr_stream", $sformatf("%s beat %0d: corr_tuser 0x%02h", stream_name(entry), stream_beat, corr_tuser));
            end
            stream_bad_tags++;
        end
        if (corr_tlast !== (stream_beat == BEATS - 1)) begin
            if (stream_bad_lasts == 0) begin
                fail("corr_stream", $sformatf("%s beat %0d: corr_tlast %0b", stream_name(entry), stream_beat, corr_tlast));
            end
            stream_bad_lasts++;
        end
        stream_beat++;
        if (stream_beat == BEATS) begin
            end_stream(entry);
        end
    endfunction

    function automatic void check_corr();
        if (corr_held) begin
            if (!corr_tvalid) begin
                fail("corr_stream", $sformatf("corr_tvalid fell at beat %0d before the beat was taken", stream_beat));
            end else if (corr_tdata !== corr_data_held || corr_tlast !== corr_last_held || corr_tuser !== corr_user_held) begin
                fail("corr_stream", $sformatf("beat %0d changed while corr_tready was low", stream_beat));
            end
        end
        if (corr_tvalid) begin
            if (exp_stream.size() == 0) begin
                if (!corr_flagged) begin
                    fail("corr_stream", $sformatf("corr_tvalid is high with no user expected (tag 0x%02h)", corr_tuser));
                    corr_flagged = 1'b1;
                end
            end else begin
                if (!stream_started) begin
                    stream_started = 1'b1;
                    streams_started++;
                    stream_start_cycle = core_cycle;
                    if (reports_since_reset < streams_since_reset) begin
                        fail("order", $sformatf("the stream of %s started before the report of the user before it was taken", stream_name(exp_stream[0])));
                    end
                end
                if (corr_tready) begin
                    check_beat();
                end
            end
        end
        corr_held = corr_tvalid && !corr_tready;
        corr_data_held = corr_tdata;
        corr_last_held = corr_tlast;
        corr_user_held = corr_tuser;
    endfunction

    bit     schedule_check     = 1'b0;
    int     schedule_users     = 0;
    longint last_report_cycle  = 0;
    bit     last_report_prompt = 1'b0;

    function automatic int user_schedule(int entry);
        logic [31:0] sweeps;
        int          passes;
        int          total;
        sweeps = config_iterations(entry / USERS);
        passes = config_word[entry / USERS][0] ? 3 : 2;
        total = USER_FIXED - REFILL_CYCLES * int'(kept_sweeps[entry]);
        for (int pass = 0; pass < passes; pass++) begin
            total += WORD_CYCLES * 512 * lane_factor + PASS_FIXED
                   + int'(sweeps[4 * pass +: 4]) * (lanes == 4 ? SWEEP_CYCLES4 : SWEEP_CYCLES2);
        end
        return total;
    endfunction

    // A user whose input was complete well before the report ahead of it is
    // processed straight after that report, so the interval between the two
    // reports is its schedule exactly, when neither report was held.
    function automatic void check_schedule(int entry, longint ready_cycle);
        longint interval;
        int     expected;
        if (schedule_check && reports_since_reset > 0 && last_report_prompt && !rpt_held
            && ready_cycle + QUEUE_MARGIN <= last_report_cycle) begin
            interval = core_cycle - last_report_cycle;
            expected = user_schedule(entry);
            schedule_users++;
            if (interval != longint'(expected)) begin
                fail("schedule", $sformatf("%s reported %0d core cycles after the report before it, the schedule gives %0d",
                     stream_name(entry), interval, expected));
            end
        end
        last_report_cycle = core_cycle;
        last_report_prompt = !rpt_held;
    endfunction

    function automatic void check_report();
        int          entry;
        logic [63:0] expected;
        longint      ready_cycle;
        if (rpt_held) begin
            if (!rpt_valid) begin
                fail("report", "rpt_valid fell before the report was taken");
            end else if (rpt_data !== rpt_data_held) begin
                fail("report", $sformatf("rpt_data changed from %h to %h while rpt_ready was low", rpt_data_held, rpt_data));
            end
        end
        if (rpt_valid) begin
            if (exp_report.size() == 0) begin
                if (!rpt_flagged) begin
                    fail("report", $sformatf("rpt_valid is high with no report expected (%h)", rpt_data));
                    rpt_flagged = 1'b1;
                end
            end else if (rpt_ready) begin
                entry = exp_report.pop_front();
                ready_cycle = exp_ready.pop_front();
                expected = expect_report[entry];
                if (rpt_data !== expected) begin
                    fail("report", $sformatf("%s: got %h (timing %h, frequency %h, tag %h, passes %0d), expected %h (timing %h, frequency %h, tag %h, passes %0d)",
                         stream_name(entry), rpt_data, rpt_data[23:0], rpt_data[47:24], rpt_data[55:48], rpt_data[57:56],
                         expected, expected[23:0], expected[47:24], expected[55:48], expected[57:56]));
                end
                if (rpt_data[58] !== expected[58]) begin
                    fail("zero_correlation", $sformatf("%s: ZERO_CORRELATION %0b, expected %0b (timing %h, frequency %h)",
                         stream_name(entry), rpt_data[58], expected[58], rpt_data[23:0], rpt_data[47:24]));
                end
                if (rpt_data[63:59] != 5'b0) begin
                    fail("report", $sformatf("%s: reserved bits 0x%02h", stream_name(entry), rpt_data[63:59]));
                end
                check_schedule(entry, ready_cycle);
                reports_done++;
                reports_since_reset++;
                report_cycle.push_back(core_cycle);
                report_time.push_back($realtime);
            end
        end
        rpt_held = rpt_valid && !rpt_ready;
        rpt_data_held = rpt_data;
    endfunction

    always @(negedge clk_core) begin
        core_cycle = core_cycle + 1;
        if (!rst_core_n) begin
            core_reset_edges = core_reset_edges + 1;
            if (core_reset_edges == CORE_RESET_WINDOW) begin
                core_reset_acted();
            end
        end else begin
            core_reset_edges = 0;
        end
        if (judge_core && !run_over) begin
            if (core_reset_edges >= CORE_RESET_WINDOW) begin
                if ((snap_tready || corr_tvalid || rpt_valid) && !reset_flagged) begin
                    fail("core_reset", $sformatf("during the core reset snap_tready %0b, corr_tvalid %0b, rpt_valid %0b", snap_tready, corr_tvalid, rpt_valid));
                    reset_flagged = 1'b1;
                end
            end else if (core_reset_edges == 0) begin
                check_input();
                check_corr();
                check_report();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register-port monitor
    // ------------------------------------------------------------------------

    int          reg_reset_edges  = 0;
    int          core_reset_ticks = 0;
    bit          judge_reg        = 1'b0;
    logic        req_before       = 1'b0;
    logic        ack_before       = 1'b0;
    logic [31:0] rdata_before     = '0;
    int          ack_rises        = 0;
    int          ack_lingers      = 0;
    bit          ack_flagged      = 1'b0;

    always @(negedge clk_reg) begin
        reg_cycle = reg_cycle + 1;
        if (!rst_reg_n) begin
            reg_reset_edges = reg_reset_edges + 1;
            if (reg_reset_edges == REG_RESET_WINDOW) begin
                judge_reg = 1'b1;
                ack_flagged = 1'b0;
            end
        end else begin
            reg_reset_edges = 0;
        end
        if (!rst_core_n) begin
            core_reset_ticks = core_reset_ticks + 1;
            if (core_reset_ticks == REG_RESET_WINDOW) begin
                ack_flagged = 1'b0;
            end
        end else begin
            core_reset_ticks = 0;
        end
        if (judge_reg && !run_over) begin
            if ((reg_reset_edges >= REG_RESET_WINDOW || core_reset_ticks >= REG_RESET_WINDOW) && reg_ack && !ack_flagged) begin
                fail("register_port", $sformatf("reg_ack is high during a reset (rst_reg_n %0b, rst_core_n %0b)", rst_reg_n, rst_core_n));
                ack_flagged = 1'b1;
            end
            if (reg_req && !req_before) begin
                ack_rises = 0;
            end
            if (reg_ack && !ack_before) begin
                if (!reg_req) begin
                    fail("register_port", $sformatf("reg_ack rose with reg_req low (address 0x%04h)", reg_addr));
                end
                ack_rises++;
                if (ack_rises == 2) begin
                    fail("register_port", $sformatf("second reg_ack for one request to 0x%04h", reg_addr));
                end
                if (reg_we && reg_rdata != 32'h0) begin
                    fail("register_port", $sformatf("reg_rdata is 0x%08h for a write to 0x%04h", reg_rdata, reg_addr));
                end
            end
            if (reg_ack && ack_before && reg_rdata !== rdata_before) begin
                fail("register_port", $sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", rdata_before, reg_rdata));
            end
            if (!reg_ack && rst_reg_n && reg_rdata !== rdata_before && reg_rdata !== 32'h0) begin
                fail("register_port", $sformatf("reg_rdata changed from 0x%08h to 0x%08h without reg_ack (reg_req %0b)", rdata_before, reg_rdata, reg_req));
            end
            if (reg_ack && !reg_req && rst_reg_n && rst_core_n) begin
                ack_lingers++;
                if (ack_lingers == 3) begin
                    fail("register_port", "reg_ack still high two clk_reg cycles after reg_req fell");
                end
            end else begin
                ack_lingers = 0;
            end
        end
        req_before = reg_req;
        ack_before = reg_ack;
        rdata_before = reg_rdata;
    end

    // ------------------------------------------------------------------------
    // Register-port master
    // ------------------------------------------------------------------------

    bit   master_busy   = 1'b0;
    real  master_free   = -1.0;
    real  req_rise_time = 0.0;
    real  ack_time      = 0.0;
    event req_raised;
    event ack_seen;

    // The master drops its request when rst_reg_n is asserted, as a master
    // that shares the register-port reset does. With withdraw set it also
    // drops it, half a cycle later, when it sees rst_core_n asserted.
    task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acknowledged,
                              input int hold, input int limit, input bit withdraw = 1'b0);
        int waited;
        bit withdrawn;
        read_data = '0;
        acknowledged = 1'b0;
        while (master_busy) begin
            @(posedge clk_reg);
        end
        master_busy = 1'b1;
        if ($realtime != master_free) begin
            @(posedge clk_reg);
        end
        while (!rst_reg_n) begin
            @(posedge clk_reg);
        end
        #(reg_skew_ns);
        if (write && address == ADDR_CONTROL && data[0]) begin
            enable_low_expected = 1'b0;
        end
        reg_we = write;
        reg_addr = address;
        reg_wdata = write ? data : next_random();
        reg_req = 1'b1;
        req_rise_time = $realtime;
        ->req_raised;
        waited = 0;
        withdrawn = 1'b0;
        forever begin
            @(negedge clk_reg);
            if (!rst_reg_n) begin
                break;
            end
            if (withdraw && !rst_core_n && !reg_ack) begin
                withdrawn = 1'b1;
                break;
            end
            if (reg_ack) begin
                acknowledged = 1'b1;
                read_data = reg_rdata;
                ack_time = $realtime;
                ->ack_seen;
                break;
            end
            waited++;
            if (waited >= limit) begin
                fail("register_port", $sformatf("no reg_ack within %0d clk_reg cycles for a %s of 0x%04h", limit, write ? "write" : "read", address));
                break;
            end
        end
        if (!withdrawn) begin
            @(posedge clk_reg);
        end
        for (int cycle = 0; cycle < hold && acknowledged && rst_reg_n; cycle++) begin
            @(posedge clk_reg);
        end
        #(reg_skew_ns);
        reg_req = 1'b0;
        waited = 0;
        do begin
            @(negedge clk_reg);
            waited++;
        end while (reg_ack && rst_reg_n && waited < 8);
        @(posedge clk_reg);
        master_busy = 1'b0;
        master_free = $realtime;
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input int limit = ACCESS_LIMIT);
        logic [31:0] ignored;
        bit          acknowledged;
        reg_access(1'b1, address, data, ignored, acknowledged, 0, limit);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input int limit = ACCESS_LIMIT);
        bit acknowledged;
        reg_access(1'b0, address, 32'h0, data, acknowledged, 0, limit);
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name,
                              input logic [31:0] mask = 32'hFFFF_FFFF, input int limit = ACCESS_LIMIT);
        logic [31:0] value;
        reg_read(address, value, limit);
        if ((value & mask) !== (expected & mask)) begin
            fail("registers", $sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value, expected, mask));
        end
    endtask

    // ------------------------------------------------------------------------
    // Register helpers
    // ------------------------------------------------------------------------

    function automatic logic [31:0] held_lags(logic [31:0] value);
        logic [31:0] result;
        result = '0;
        for (int field = 0; field < 3; field++) begin
            result[2 * field +: 2] = value[2 * field +: 2] == 2'd3 ? 2'd2 : value[2 * field +: 2];
        end
        return result;
    endfunction

    function automatic logic [31:0] held_sweeps(logic [31:0] value);
        logic [31:0] result;
        result = '0;
        for (int field = 0; field < 3; field++) begin
            result[4 * field +: 4] = value[4 * field +: 4] == 4'd0 ? 4'd1 : value[4 * field +: 4];
        end
        return result;
    endfunction

    function automatic logic [31:0] config_control(int set, bit enable);
        return {30'b0, config_word[set][0], enable};
    endfunction

    function automatic logic [31:0] config_iterations(int set);
        return held_sweeps({20'b0, config_word[set][27:16]});
    endfunction

    task automatic apply_config(input int set, input bit enable);
        logic [31:0] word;
        word = config_word[set];
        reg_write(ADDR_LAGS, {26'b0, word[13:8]});
        reg_write(ADDR_ITERATIONS, {20'b0, word[27:16]});
        reg_write(ADDR_CONTROL, {30'b0, word[0], enable});
    endtask

    task automatic check_config(input int set, input bit enable);
        logic [31:0] word;
        word = config_word[set];
        reg_expect(ADDR_LAGS, held_lags({26'b0, word[13:8]}), "LAGS");
        reg_expect(ADDR_ITERATIONS, held_sweeps({20'b0, word[27:16]}), "ITERATIONS");
        reg_expect(ADDR_CONTROL, {30'b0, word[0], enable}, "CONTROL");
    endtask

    task automatic load_phasor_table();
        for (int entry = 0; entry < ENTRIES; entry++) begin
            reg_write(ADDR_PHASOR + 16'(entry), phasor_entry[entry]);
        end
    endtask

    task automatic read_lanes();
        logic [31:0] id;
        reg_read(ADDR_ID, id);
        lanes = int'(id[7:0]);
        if (id[31:8] != 24'h7F0E02 || !(lanes == 2 || lanes == 4)) begin
            fail("registers", $sformatf("ID reads 0x%08h, expected 0x7F0E0202 or 0x7F0E0204", id));
            lanes = 4;
        end
        lane_factor = 4 / lanes;
        user_limit = 2 * REQUIRED_CYCLES * lane_factor;
        $display("FIGURE lanes %0d", lanes);
    endtask

    // ------------------------------------------------------------------------
    // Resets and waits
    // ------------------------------------------------------------------------

    real release_time = 0.0;

    task automatic wait_core(input longint cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_reg(input int cycles);
        repeat (cycles) @(posedge clk_reg);
    endtask

    task automatic wait_usable();
        real usable;
        usable = release_time + USABLE_REG_CYCLES * reg_period_ns;
        if ($realtime < usable) begin
            #(usable - $realtime);
        end
    endtask

    task automatic pulse_resets(input real core_delay, input real core_length, input real reg_delay, input real reg_length);
        fork
            begin
                if (core_delay > 0.0) begin
                    #(core_delay);
                end
                rst_core_n = 1'b0;
                #(core_length);
                rst_core_n = 1'b1;
            end
            begin
                if (reg_delay > 0.0) begin
                    #(reg_delay);
                end
                rst_reg_n = 1'b0;
                #(reg_length);
                rst_reg_n = 1'b1;
            end
        join
        release_time = $realtime;
    endtask

    task automatic pulse_core_reset();
        rst_core_n = 1'b0;
        #(RESET_REG_CYCLES * reg_period_ns);
        rst_core_n = 1'b1;
        release_time = $realtime;
    endtask

    task automatic pulse_reg_reset();
        rst_reg_n = 1'b0;
        #(RESET_REG_CYCLES * reg_period_ns);
        rst_reg_n = 1'b1;
        release_time = $realtime;
    endtask

    task automatic wait_count(input string what, input longint limit, ref longint counter, input longint target);
        longint start;
        start = core_cycle;
        while (counter < target) begin
            @(posedge clk_core);
            if (core_cycle - start > limit) begin
                fail("timeout", $sformatf("%s: not reached after %0d core cycles", what, limit));
                finish_run();
            end
        end
    endtask

    // A run that relies on the schedule check must have made it
    task automatic expect_schedules(input int minimum);
        note($sformatf("%0d users checked against the schedule", schedule_users));
        if (schedule_users < minimum) begin
            fail("schedule", $sformatf("%0d users checked against the schedule, at least %0d expected", schedule_users, minimum));
        end
    endtask

    task automatic wait_drained(input string what, input longint limit);
        longint start;
        start = core_cycle;
        while (jobs.size() != 0 || driver_busy || exp_stream.size() != 0 || exp_report.size() != 0) begin
            @(posedge clk_core);
            if (core_cycle - start > limit) begin
                fail("timeout", $sformatf("%s: %0d users to send, %0d streams and %0d reports outstanding after %0d core cycles",
                     what, jobs.size() + (driver_busy ? 1 : 0), exp_stream.size(), exp_report.size(), limit));
                finish_run();
            end
        end
    endtask

    task automatic wait_stream_beat(input string what, input longint stream, input int beat);
        longint start;
        start = core_cycle;
        while (streams_done < stream || (streams_done == stream && stream_beat < beat)) begin
            @(posedge clk_core);
            if (core_cycle - start > user_limit) begin
                fail("timeout", $sformatf("%s: beat %0d of stream %0d not reached", what, beat, stream));
                finish_run();
            end
        end
    endtask

    task automatic initial_reset();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        #((RESET_REG_CYCLES + 2) * reg_period_ns);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        release_time = $realtime;
        wait_usable();
    endtask

    task automatic start_block(input bit load_table, input int set);
        initial_reset();
        read_lanes();
        if (load_table) begin
            load_phasor_table();
        end
        apply_config(set, 1'b1);
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    task automatic run_workload();
        longint worst;
        longint interval;
        start_block(1'b1, 0);
        schedule_check = 1'b1;
        for (int user = 0; user < WORKLOAD_USERS; user++) begin
            push_good(user, 0, 0);
        end
        wait_drained("workload", WORKLOAD_USERS * user_limit);
        expect_schedules(WORKLOAD_USERS - 1);
        if (report_cycle.size() == WORKLOAD_USERS) begin
            worst = 0;
            for (int index = 1; index < WORKLOAD_USERS; index++) begin
                interval = report_cycle[index] - report_cycle[index - 1];
                note($sformatf("report %0d follows report %0d after %0d core cycles", index, index - 1, interval));
                if (index >= 2 && interval > worst) begin
                    worst = interval;
                end
            end
            $display("FIGURE user_cycles %0d", worst);
            if (worst > REQUIRED_CYCLES * lane_factor) begin
                fail("throughput", $sformatf("%0d core cycles per user with %0d lanes, limit %0d", worst, lanes, REQUIRED_CYCLES * lane_factor));
            end
            $display("FIGURE load_start_ns %0.1f", report_time[1]);
            $display("FIGURE load_end_ns %0.1f", report_time[WORKLOAD_USERS - 1]);
        end else begin
            fail("workload", $sformatf("%0d reports seen, %0d expected", report_cycle.size(), WORKLOAD_USERS));
        end
        reg_expect(ADDR_USERS_DONE, WORKLOAD_USERS, "USERS_DONE");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    endtask

    // ------------------------------------------------------------------------
    // Run: quarter load
    // ------------------------------------------------------------------------

    task automatic run_quarter();
        longint spacing;
        real    window_start;
        real    window_end;
        start_block(1'b1, 0);
        spacing = 4 * BUDGET_CYCLES * lane_factor;
        @(posedge clk_core);
        window_start = $realtime;
        push_good(1, 0, 0);
        wait_core(spacing);
        window_end = $realtime;
        if (reports_done != 1) begin
            fail("quarter", $sformatf("the first user was not reported within %0d core cycles", spacing));
        end else begin
            note($sformatf("busy for %0.1f%% of the spacing", 100.0 * (report_time[0] - window_start) / (window_end - window_start)));
        end
        push_good(4, 0, 0);
        wait_drained("quarter", 2 * user_limit);
        $display("FIGURE quarter_start_ns %0.1f", window_start);
        $display("FIGURE quarter_end_ns %0.1f", window_end);
        reg_expect(ADDR_USERS_DONE, 2, "USERS_DONE");
    endtask

    // ------------------------------------------------------------------------
    // Run: idle
    // ------------------------------------------------------------------------

    task automatic run_idle();
        real window_start;
        real window_end;
        bit  ready_low;
        initial_reset();
        read_lanes();
        reg_write(ADDR_CONTROL, 32'h3);
        wait_core(20);
        window_start = $realtime;
        ready_low = 1'b0;
        fork
            begin
                while ($realtime < window_start + 20000.0) begin
                    @(negedge clk_core);
                    if (!snap_tready && !ready_low) begin
                        fail("idle", "snap_tready is low while the block is enabled and idle");
                        ready_low = 1'b1;
                    end
                end
            end
            begin
                while ($realtime < window_start + 19000.0) begin
                    reg_expect(ADDR_STATUS, 32'h0, "STATUS");
                    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL");
                    reg_expect(ADDR_USERS_DONE, 32'h0, "USERS_DONE");
                    reg_expect(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");
                    wait_reg(100);
                end
            end
        join
        window_end = $realtime;
        $display("FIGURE idle_start_ns %0.1f", window_start);
        $display("FIGURE idle_end_ns %0.1f", window_end);
    endtask

    // ------------------------------------------------------------------------
    // Run: backpressure
    // ------------------------------------------------------------------------

    // The report after the first TAKEN is held for 12,000 cycles a lane
    // pair, longer than the passes before the next user's last, and then
    // taken. The next report must follow within that last pass, which shows
    // that the passes before it ran while the report waited.
    task automatic hold_report_over_passes(input int taken);
        longint      start;
        longint      released;
        longint      interval;
        int          held;
        int          entry;
        int          passes;
        int          last_pass;
        logic [31:0] sweeps;
        start = core_cycle;
        while (!(rpt_valid && reports_done == longint'(taken))) begin
            @(negedge clk_core);
            if (core_cycle - start > 2 * user_limit) begin
                fail("timeout", $sformatf("report %0d not valid after %0d core cycles", taken + 1, 2 * user_limit));
                finish_run();
            end
        end
        wait_core(12000 * lane_factor);
        if (exp_report.size() < 2) begin
            fail("held_report", $sformatf("the user after report %0d was not received while it was held", taken + 1));
            return;
        end
        held = exp_report[0];
        entry = exp_report[1];
        sweeps = config_iterations(entry / USERS);
        passes = config_word[entry / USERS][0] ? 3 : 2;
        last_pass = WORD_CYCLES * 512 * lane_factor + PASS_FIXED + USER_FIXED
                  + int'(sweeps[4 * (passes - 1) +: 4]) * (lanes == 4 ? SWEEP_CYCLES4 : SWEEP_CYCLES2);
        rpt_hold = 1'b0;
        wait_count("held report taken", 100, reports_done, longint'(taken + 1));
        rpt_hold = 1'b1;
        released = core_cycle;
        do begin
            @(negedge clk_core);
            if (core_cycle - released > 2 * user_limit) begin
                fail("timeout", $sformatf("no report after report %0d was taken", taken + 1));
                finish_run();
            end
        end while (!rpt_valid);
        interval = core_cycle - released;
        note($sformatf("report of %s held, and the next valid %0d core cycles after it was taken (last pass %0d)",
             stream_name(held), interval, last_pass));
        if (interval > longint'(last_pass + QUEUE_MARGIN)) begin
            fail("held_report", $sformatf("%s reported %0d core cycles after the held report was taken, beyond its last pass of %0d",
                 stream_name(entry), interval, last_pass));
        end
    endtask

    task automatic run_backpressure();
        int order [3];
        int set;
        set = seed % 2 == 1 ? 0 : 1;
        start_block(1'b1, set);
        if (seed % 2 == 1) begin
            order = '{1, 5, 0};
        end else begin
            order = '{0, 3, 1};
        end
        corr_ready_percent = 60;
        rpt_hold = 1'b1;
        for (int index = 0; index < 3; index++) begin
            push_good(order[index], set, 20);
        end

        // corrected stream held for 1,000 cycles in mid-stream
        wait_stream_beat("backpressure", 0, 300 + random_below(400));
        corr_hold_until = core_cycle + 1000;
        wait_core(1000);
        if (streams_done != 0 || !corr_held) begin
            note("the corrected stream was not held at the end of the 1,000-cycle stall");
        end

        // report held, so the next user's last pass must wait
        wait_count("first report valid", user_limit, streams_done, 1);
        while (!rpt_valid) begin
            @(negedge clk_core);
        end
        wait_core(12000 * lane_factor);
        if (streams_started != 1) begin
            fail("backpressure", $sformatf("%0d streams started while the first report was held", streams_started));
        end
        rpt_hold = 1'b0;
        rpt_ready_percent = 50;
        wait_drained("backpressure", 3 * user_limit);
        reg_expect(ADDR_USERS_DONE, 3, "USERS_DONE");

        // reports held while the next user's passes clear or set the zero flag
        if (seed % 2 == 1) begin
            order = '{7, 2, 8};
        end else begin
            order = '{8, 4, 7};
        end
        rpt_ready_percent = 100;
        rpt_hold = 1'b1;
        for (int index = 0; index < 3; index++) begin
            push_good(order[index], set, 0);
        end
        hold_report_over_passes(3);
        hold_report_over_passes(4);
        rpt_hold = 1'b0;
        wait_drained("backpressure, held zero flags", 3 * user_limit);
        reg_expect(ADDR_USERS_DONE, 6, "USERS_DONE after the held zero flags");
    endtask

    // ------------------------------------------------------------------------
    // Run: malformed users
    // ------------------------------------------------------------------------

    task automatic run_malformed();
        start_block(1'b1, 2);
        push_good(0, 2, 0);
        push_bad(JOB_SHORT, 1, 700, 699, -1, -1);
        push_bad(JOB_SHORT, 2, 1, 0, -1, -1);
        push_bad(JOB_LONG, 3, 2049, 2048, -1, -1);
        push_bad(JOB_TAG, 4, BEATS, BEATS - 1, BEATS - 1, BEATS - 1);
        push_bad(JOB_SHORT, 5, 2047, 2046, -1, -1);
        push_bad(JOB_TAG, 2, BEATS, BEATS - 1, 1, BEATS - 1);
        push_good(3, 2, 0);
        push_bad(JOB_LONG, 1, 3000, 2999, -1, -1);
        push_good(1, 2, 10);
        push_good(6, 2, 0);
        wait_drained("malformed", 5 * user_limit);
        reg_expect(ADDR_FRAMING_ERRORS, 7, "FRAMING_ERRORS");
        reg_expect(ADDR_STATUS, STATUS_FRAMING, "STATUS");
        reg_expect(ADDR_USERS_DONE, 4, "USERS_DONE");
        reg_write(ADDR_FRAMING_ERRORS, 32'h0000_1234);
        reg_expect(ADDR_FRAMING_ERRORS, 0, "FRAMING_ERRORS after a write");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a FRAMING_ERRORS write");

        // no energy, then the second symbol blanked
        push_good(7, 2, 0);
        push_good(8, 2, 0);
        wait_drained("malformed, zero correlations", 2 * user_limit);
        reg_expect(ADDR_USERS_DONE, 6, "USERS_DONE after the zero-correlation users");
    endtask

    // ------------------------------------------------------------------------
    // Run: passes and configuration sets
    // ------------------------------------------------------------------------

    // Each configuration is written while the user before it streams its
    // last pass, so it is in place before the next user's first pass. Set 3
    // runs in both snapshots in turn, and during its 15 final sweeps the next
    // user waits in one snapshot while the one after it completes in the other.
    task automatic run_passes();
        start_block(1'b1, 1);
        schedule_check = 1'b1;
        check_config(1, 1'b1);
        push_good(4, 1, 0);
        push_good(2, 3, 0);
        push_good(3, 3, 0);
        push_good(5, 2, 0);
        push_good(0, 0, 0);
        push_good(6, 0, 0);
        wait_count("first stream", 2 * user_limit, streams_started, 1);
        apply_config(3, 1'b1);
        check_config(3, 1'b1);
        wait_count("third stream", 3 * user_limit, streams_started, 3);
        apply_config(2, 1'b1);
        check_config(2, 1'b1);
        wait_count("fourth stream", 2 * user_limit, streams_started, 4);
        apply_config(0, 1'b1);
        wait_drained("passes", 6 * user_limit);
        expect_schedules(5);
        reg_expect(ADDR_USERS_DONE, 6, "USERS_DONE");
    endtask

    // ------------------------------------------------------------------------
    // Run: registers
    // ------------------------------------------------------------------------

    task automatic run_registers();
        logic [15:0] unmapped [8];
        logic [31:0] patterns [3];
        logic [31:0] value;
        bit          acknowledged;
        longint      taken_at_end;
        initial_reset();
        read_lanes();

        // reset values
        reg_expect(ADDR_ID, 32'h7F0E_0200 | lanes, "ID with revision 2");
        reg_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL");
        reg_expect(ADDR_LAGS, RESET_LAGS, "LAGS");
        reg_expect(ADDR_ITERATIONS, RESET_ITERATIONS, "ITERATIONS");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS");
        reg_expect(ADDR_USERS_DONE, 32'h0, "USERS_DONE");
        reg_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
        reg_expect(ADDR_BIST_CONTROL, 32'h0, "BIST_CONTROL");
        reg_expect(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");

        // unmapped addresses, including aliases of mapped ones
        patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A};
        unmapped = '{16'h0007, 16'h000F, 16'h0012, 16'h00FF, 16'h0200, 16'h1001, 16'h8103, 16'hFFFF};
        foreach (unmapped[index]) begin
            reg_write(unmapped[index], 32'hFFFF_FFFF);
            reg_expect(unmapped[index], 32'h0, "unmapped address");
        end
        reg_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after unmapped writes");
        reg_expect(ADDR_LAGS, RESET_LAGS, "LAGS after unmapped writes");
        reg_expect(ADDR_ITERATIONS, RESET_ITERATIONS, "ITERATIONS after unmapped writes");

        // fields
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
        reg_expect(ADDR_CONTROL, 32'h2, "CONTROL");
        reg_write(ADDR_LAGS, 32'hFFFF_FFFF);
        reg_expect(ADDR_LAGS, 32'h2A, "LAGS with every field 3");
        reg_write(ADDR_LAGS, 32'hFFFF_FF1B);
        reg_expect(ADDR_LAGS, 32'h1A, "LAGS");
        reg_write(ADDR_LAGS, 32'h0000_0015);
        reg_expect(ADDR_LAGS, 32'h15, "LAGS");
        reg_write(ADDR_ITERATIONS, 32'hFFFF_F000);
        reg_expect(ADDR_ITERATIONS, 32'h111, "ITERATIONS with every field 0");
        reg_write(ADDR_ITERATIONS, 32'hFFFF_FFFF);
        reg_expect(ADDR_ITERATIONS, 32'hFFF, "ITERATIONS");
        reg_write(ADDR_ITERATIONS, 32'h0000_0F50);
        reg_expect(ADDR_ITERATIONS, 32'hF51, "ITERATIONS");
        reg_write(ADDR_ID, 32'h0);
        reg_expect(ADDR_ID, 32'h7F0E_0200 | lanes, "ID after a write");
        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
        reg_write(ADDR_USERS_DONE, 32'hFFFF_FFFF);
        reg_expect(ADDR_USERS_DONE, 32'h0, "USERS_DONE after a write");
        reg_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
        reg_expect(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
        reg_write(ADDR_BIST_CONTROL, 32'hFFFF_FFFE);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a BIST_CONTROL write without START");
        reg_write(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF);
        reg_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS after a write");
        reg_write(ADDR_LAGS, RESET_LAGS);
        reg_write(ADDR_ITERATIONS, RESET_ITERATIONS);
        reg_write(ADDR_CONTROL, RESET_CONTROL);

        // phasor table load, read-back and patterns
        load_phasor_table();
        for (int entry = 0; entry < ENTRIES; entry++) begin
            reg_expect(ADDR_PHASOR + 16'(entry), phasor_entry[entry], $sformatf("PHASOR[%0d]", entry));
        end
        foreach (patterns[index]) begin
            reg_write(ADDR_PHASOR + 16'h55, patterns[index]);
            reg_expect(ADDR_PHASOR + 16'h55, patterns[index], "PHASOR[85] pattern");
        end
        reg_write(ADDR_PHASOR + 16'h55, phasor_entry[85]);
        reg_expect(ADDR_PHASOR + 16'h54, phasor_entry[84], "PHASOR[84] beside a pattern");
        reg_expect(ADDR_PHASOR + 16'h56, phasor_entry[86], "PHASOR[86] beside a pattern");

        // phasor write while a user is processed
        apply_config(3, 1'b1);
        push_good(5, 3, 0);
        wait_count("first beats", user_limit, beats_taken, 64);
        reg_expect(ADDR_STATUS, STATUS_INGEST, "STATUS during ingest", STATUS_INGEST);
        wait_count("stream start", user_limit, streams_started, 1);
        reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS during processing", STATUS_INGEST | STATUS_BUSY);
        reg_access(1'b1, ADDR_PHASOR, 32'h0, value, acknowledged, 0, HELD_LIMIT * lane_factor);
        if (acknowledged && streams_done == 0) begin
            fail("phasor", "a PHASOR write during processing was acknowledged before the user's stream ended");
        end
        wait_drained("phasor write", user_limit);
        reg_expect(ADDR_PHASOR, 32'h0, "PHASOR[0] after the held write");
        reg_write(ADDR_PHASOR, phasor_entry[0]);

        // enable cleared during ingest, phasor read while a user is processed
        push_good(1, 3, 0);
        wait_count("second user ingest", user_limit, beats_taken, BEATS + 200);
        reg_write(ADDR_CONTROL, config_control(3, 1'b0));
        push_bad(JOB_SHORT, 2, 10, 9, -1, -1);
        wait_count("second user received", user_limit, users_accepted, 2);
        taken_at_end = beats_taken;
        wait_count("second stream", user_limit, streams_started, 2);
        reg_access(1'b0, ADDR_PHASOR + 16'h5, 32'h0, value, acknowledged, 0, HELD_LIMIT * lane_factor);
        if (acknowledged && streams_done < 2) begin
            fail("phasor", "a PHASOR read during processing was acknowledged before the user's stream ended");
        end
        if (acknowledged && value !== phasor_entry[5]) begin
            fail("phasor", $sformatf("PHASOR[5] reads 0x%08h, expected 0x%08h", value, phasor_entry[5]));
        end
        wait_count("second report", user_limit, reports_done, 2);
        if (beats_taken != taken_at_end) begin
            fail("snap_tready", $sformatf("%0d beats were taken while CONTROL.ENABLE was 0", beats_taken - taken_at_end));
        end
        reg_write(ADDR_CONTROL, config_control(3, 1'b1));
        wait_drained("framing error after enable", user_limit);
        wait_core(100);
        reg_expect(ADDR_FRAMING_ERRORS, 1, "FRAMING_ERRORS");
        reg_expect(ADDR_USERS_DONE, 2, "USERS_DONE");
        reg_expect(ADDR_STATUS, STATUS_FRAMING, "STATUS");
    endtask

    // ------------------------------------------------------------------------
    // Run: memory BIST
    // ------------------------------------------------------------------------

    longint ready_fall_cycle = 0;
    longint ready_rise_cycle = 0;
    real    ready_fall_time  = 0.0;

    task automatic watch_ready_low(input longint limit);
        longint start;
        start = core_cycle;
        while (snap_tready) begin
            @(negedge clk_core);
            if (core_cycle - start > limit) begin
                fail("bist", "snap_tready did not fall after a BIST start");
                finish_run();
            end
        end
        ready_fall_cycle = core_cycle;
        ready_fall_time = $realtime;
        while (!snap_tready) begin
            @(negedge clk_core);
            if (core_cycle - start > limit + BIST_CYCLES + BIST_MARGIN) begin
                fail("bist", "snap_tready did not rise after BIST");
                finish_run();
            end
        end
        ready_rise_cycle = core_cycle;
    endtask

    // +bist_fail=M names the one macro that the SRAM models were told to
    // break, and BIST_FAIL must then read exactly bit M.
    task automatic run_bist();
        logic [31:0] value;
        bit          acknowledged;
        longint      report_at;
        logic [31:0] fail_flags;
        logic [31:0] fail_status;
        fail_flags  = failing_macro < 0 ? 32'h0 : 32'h1 << failing_macro;
        fail_status = failing_macro < 0 ? 32'h0 : STATUS_BIST_FAIL;
        if (failing_macro > 18) begin
            fail("settings", $sformatf("+bist_fail=%0d names no macro", failing_macro));
        end
        initial_reset();
        read_lanes();
        reg_write(ADDR_CONTROL, 32'h3);
        wait_core(20);
        @(negedge clk_core);
        if (!snap_tready) begin
            fail("bist", "snap_tready is low before BIST while enabled and idle");
        end

        // BIST at idle, with a second start and a phasor read while it runs
        fork
            watch_ready_low(4000);
            begin
                reg_write(ADDR_BIST_CONTROL, 32'h1);
                reg_expect(ADDR_STATUS, STATUS_BIST_RUNNING, "STATUS during BIST",
                           STATUS_BIST_PENDING | STATUS_BIST_RUNNING | STATUS_BIST_DONE | (STATUS_BIST_FAIL & ~fail_status));
                wait_core(BIST_CYCLES / 2);
                reg_write(ADDR_BIST_CONTROL, 32'h1);
                reg_access(1'b0, ADDR_PHASOR + 16'h3, 32'h0, value, acknowledged, 0, HELD_LIMIT);
                if (acknowledged && ack_time < ready_fall_time + BIST_CYCLES * core_period_ns) begin
                    fail("bist", "a PHASOR read during BIST was acknowledged before BIST could have ended");
                end
            end
        join
        if (ready_rise_cycle - ready_fall_cycle < BIST_CYCLES || ready_rise_cycle - ready_fall_cycle > BIST_CYCLES + BIST_MARGIN) begin
            fail("bist", $sformatf("snap_tready was low for %0d core cycles during BIST, expected %0d to %0d",
                 ready_rise_cycle - ready_fall_cycle, BIST_CYCLES, BIST_CYCLES + BIST_MARGIN));
        end else begin
            note($sformatf("BIST at idle held snap_tready low for %0d core cycles", ready_rise_cycle - ready_fall_cycle));
        end
        reg_expect(ADDR_STATUS, STATUS_BIST_DONE | fail_status, "STATUS after BIST");
        reg_expect(ADDR_BIST_FAIL, fail_flags, "BIST_FAIL after BIST");

        // BIST started while the second user is received
        load_phasor_table();
        apply_config(2, 1'b1);
        push_good(4, 2, 0);
        push_good(2, 2, 0);
        wait_count("second user ingest", 2 * user_limit, beats_taken, BEATS + 500);
        reg_write(ADDR_BIST_CONTROL, 32'h1);
        reg_expect(ADDR_STATUS, STATUS_BIST_PENDING, "STATUS with BIST pending", STATUS_BIST_PENDING | STATUS_BIST_RUNNING);
        reg_write(ADDR_BIST_CONTROL, 32'h1);
        push_bad(JOB_SHORT, 0, 16, 15, -1, -1);
        wait_count("second user received", user_limit, users_accepted, 2);
        wait_count("both reports", 3 * user_limit, reports_done, 2);
        report_at = report_cycle[1];
        wait_count("user after BIST", BIST_CYCLES + BIST_MARGIN + user_limit, jobs_done, 3);
        if (first_beat_cycle < report_at + BIST_CYCLES - 64) begin
            fail("bist", $sformatf("a user was taken %0d core cycles after the last report, before BIST could have ended",
                 first_beat_cycle - report_at));
        end else if (first_beat_cycle > report_at + BIST_CYCLES + BIST_MARGIN + 2000) begin
            fail("bist", $sformatf("the user after BIST was taken %0d core cycles after the last report", first_beat_cycle - report_at));
        end else begin
            note($sformatf("the user after BIST was taken %0d core cycles after the last report", first_beat_cycle - report_at));
        end
        wait_drained("bist", user_limit);
        wait_core(100);
        reg_expect(ADDR_STATUS, STATUS_BIST_DONE | STATUS_FRAMING | fail_status, "STATUS after BIST in traffic");
        reg_expect(ADDR_BIST_FAIL, fail_flags, "BIST_FAIL after BIST in traffic");
        reg_expect(ADDR_USERS_DONE, 2, "USERS_DONE");
        reg_expect(ADDR_FRAMING_ERRORS, 1, "FRAMING_ERRORS");
    endtask

    // ------------------------------------------------------------------------
    // Run: core reset alone
    // ------------------------------------------------------------------------

    // A CONTROL write of 0 distinguishes a performed write from the reset
    // value, and keeps ENABLE low so that snap_tready must stay low.
    task automatic core_reset_during_access(input int offset, input int hold, input bit after_ack);
        logic [31:0] value;
        bit          acknowledged;
        fork
            reg_access(1'b1, ADDR_CONTROL, 32'h0, value, acknowledged, hold, 3 * ACCESS_LIMIT);
            begin
                if (after_ack) begin
                    @(ack_seen);
                end else begin
                    @(req_raised);
                end
                #(offset * reg_period_ns + random_fraction() * reg_period_ns);
                pulse_core_reset();
            end
        join
        wait_usable();
        if (acknowledged && ack_time > release_time) begin
            reg_expect(ADDR_CONTROL, 32'h0, $sformatf("CONTROL after a write taken again (offset %0d)", offset));
        end else begin
            reg_expect(ADDR_CONTROL, RESET_CONTROL, $sformatf("CONTROL after a write lost to the reset (offset %0d)", offset));
        end
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");
    endtask

    task automatic run_reset_core();
        logic [31:0] value;
        bit          acknowledged;
        int          sweep_offsets [3];
        sweep_offsets = '{4150, 9000, 11600};
        start_block(1'b1, 0);

        // reset in each phase of an access
        for (int offset = 0; offset < 10; offset++) begin
            core_reset_during_access(offset, 0, 1'b0);
        end
        core_reset_during_access(0, 30, 1'b1);
        core_reset_during_access(1, 30, 1'b1);

        // reads withdrawn when the core reset starts, with the reset placed
        // in steps of a sixth of a cycle around the return of the answer
        for (int step = 0; step < 24; step++) begin
            fork
                reg_access(1'b0, ADDR_ID, 32'h0, value, acknowledged, 0, 3 * ACCESS_LIMIT, 1'b1);
                begin
                    @(req_raised);
                    #((2.0 + step / 6.0) * reg_period_ns);
                    pulse_core_reset();
                end
            join
            if (acknowledged && value !== (32'h7F0E_0200 | lanes)) begin
                fail("registers", $sformatf("ID reads 0x%08h before a core reset", value));
            end
            wait_usable();
        end
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after withdrawn reads");

        // request raised during the reset
        fork
            pulse_core_reset();
            begin
                #(3 * reg_period_ns);
                reg_access(1'b1, ADDR_CONTROL, 32'h0, value, acknowledged, 0, 3 * ACCESS_LIMIT);
                if (acknowledged && ack_time <= release_time) begin
                    fail("register_port", "an access raised during the core reset was acknowledged before the reset ended");
                end
            end
        join
        wait_usable();
        reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after a write raised during the reset");

        // reset during a phasor table write
        for (int offset = 0; offset < 4; offset++) begin
            fork
                reg_write(ADDR_PHASOR + 16'h80, phasor_entry[128], 3 * ACCESS_LIMIT);
                begin
                    @(req_raised);
                    #(offset * reg_period_ns + random_fraction() * reg_period_ns);
                    pulse_core_reset();
                end
            join
            wait_usable();
            reg_expect(ADDR_PHASOR, phasor_entry[0], "PHASOR[0] after a reset during a table write");
            reg_expect(ADDR_PHASOR + 16'h80, phasor_entry[128], "PHASOR[128] after a reset during its write");
        end

        // resets during the sweeps of the first and second passes of set 3,
        // placed by the schedule of 4,096 lane cycles and 282 cycles a sweep
        foreach (sweep_offsets[index]) begin
            apply_config(3, 1'b1);
            push_good(4, 3, 0);
            wait_count("user ingest", user_limit, users_accepted, users_accepted + 1);
            wait_core((sweep_offsets[index] + random_below(200)) * lane_factor);
            pulse_core_reset();
            wait_usable();
        end

        // reset while one user is processed and the next is received
        apply_config(3, 1'b1);
        push_good(0, 3, 0);
        push_good(1, 3, 0);
        wait_count("second user ingest", 2 * user_limit, beats_taken, beats_taken + BEATS + 1000);
        pulse_core_reset();
        wait_usable();
        fork
            apply_config(3, 1'b1);
            push_good(2, 3, 0);
        join

        // reset in mid-stream with the corrected stream stalling
        corr_ready_percent = 70;
        wait_stream_beat("mid-stream reset", streams_done, 1000);
        pulse_core_reset();
        corr_ready_percent = 100;
        wait_usable();
        fork
            apply_config(3, 1'b1);
            push_good(3, 3, 0);
        join
        wait_drained("reset_core", 2 * user_limit);
        reg_expect(ADDR_USERS_DONE, 1, "USERS_DONE after the last core reset");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    endtask

    // ------------------------------------------------------------------------
    // Run: register-port reset alone
    // ------------------------------------------------------------------------

    task automatic reg_reset_during_access(input int offset, input int hold, input logic [31:0] previous, input logic [31:0] written,
                                           input logic [31:0] control);
        logic [31:0] value;
        bit          acknowledged;
        fork
            reg_access(1'b1, ADDR_ITERATIONS, written, value, acknowledged, hold, ACCESS_LIMIT);
            begin
                @(req_raised);
                #(offset * reg_period_ns + random_fraction() * reg_period_ns);
                pulse_reg_reset();
            end
        join
        wait_usable();
        reg_read(ADDR_ITERATIONS, value);
        if (value !== previous && value !== written) begin
            fail("registers", $sformatf("ITERATIONS reads 0x%08h after a register-port reset, expected 0x%08h or 0x%08h", value, previous, written));
        end
        reg_expect(ADDR_CONTROL, control, "CONTROL after a register-port reset");
    endtask

    task automatic run_reset_reg();
        logic [31:0] value;
        bit          acknowledged;
        logic [31:0] control;
        start_block(1'b1, 3);
        control = config_control(3, 1'b1);

        // reset in each phase of an access
        for (int offset = 0; offset < 10; offset++) begin
            reg_reset_during_access(offset, offset % 3, config_iterations(3), 32'h0000_0334, control);
            reg_write(ADDR_ITERATIONS, config_iterations(3));
        end
        reg_expect(ADDR_ITERATIONS, config_iterations(3), "ITERATIONS");

        // resets while users stream
        push_good(0, 3, 10);
        push_good(4, 3, 10);
        push_good(6, 3, 10);
        for (int round = 0; round < 6; round++) begin
            wait_core(1500 + random_below(1500));
            fork
                reg_access(1'b0, ADDR_STATUS, 32'h0, value, acknowledged, 0, ACCESS_LIMIT);
                begin
                    @(req_raised);
                    #(random_below(8) * reg_period_ns + random_fraction() * reg_period_ns);
                    pulse_reg_reset();
                end
            join
            wait_usable();
            reg_expect(ADDR_CONTROL, control, "CONTROL after a register-port reset in traffic");
        end

        // reset while a phasor write is held by processing
        wait_count("stream start", 2 * user_limit, streams_started, 1);
        fork
            reg_access(1'b1, ADDR_PHASOR + 16'h7, phasor_entry[7], value, acknowledged, 0, HELD_LIMIT * lane_factor);
            begin
                wait_reg(20);
                pulse_reg_reset();
            end
        join
        wait_usable();
        reg_expect(ADDR_CONTROL, control, "CONTROL after a reset during a held access", 32'hFFFF_FFFF, HELD_LIMIT * lane_factor);
        wait_drained("reset_reg", 3 * user_limit);
        reg_expect(ADDR_PHASOR + 16'h7, phasor_entry[7], "PHASOR[7]");
        reg_expect(ADDR_USERS_DONE, 3, "USERS_DONE");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS");

        // second symbol blanked, then no energy
        push_good(8, 3, 0);
        push_good(7, 3, 0);
        wait_drained("reset_reg, zero correlations", 2 * user_limit);
        reg_expect(ADDR_USERS_DONE, 5, "USERS_DONE after the zero-correlation users");
    endtask

    // ------------------------------------------------------------------------
    // Resets in test mode
    // ------------------------------------------------------------------------

    // The reset falls just after a core edge while a read is acknowledged, and
    // rises after the next clk_reg edge. Each domain is checked at its first
    // edge, which a reset through the synchronizers reaches two edges later.
    task automatic test_mode_reset(input bit core);
        string       name;
        logic [31:0] value;
        bit          acknowledged;
        name = core ? "rst_core_n" : "rst_reg_n";
        fork
            reg_access(1'b0, ADDR_ID, 32'h0, value, acknowledged, 4, ACCESS_LIMIT);
            begin
                @(ack_seen);
                @(posedge clk_reg);
                #(reg_skew_ns);
                @(posedge clk_core);
                #(core_skew_ns);
                if (snap_tready !== 1'b1 || reg_ack !== 1'b1 || reg_rdata === 32'h0) begin
                    fail("test_mode", $sformatf("before %s: snap_tready %0b, reg_ack %0b, reg_rdata 0x%08h, expected 1, 1 and the ID",
                         name, snap_tready, reg_ack, reg_rdata));
                end
                if (core) begin
                    rst_core_n = 1'b0;
                end else begin
                    rst_reg_n = 1'b0;
                end
                fork
                    begin
                        @(posedge clk_core);
                        @(negedge clk_core);
                        if (snap_tready !== !core) begin
                            fail("test_mode", $sformatf("snap_tready is %0b at the first core edge of %s in test mode", snap_tready, name));
                        end
                    end
                    begin
                        @(posedge clk_reg);
                        @(negedge clk_reg);
                        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
                            fail("test_mode", $sformatf("reg_ack %0b, reg_rdata 0x%08h at the first clk_reg edge of %s in test mode",
                                 reg_ack, reg_rdata, name));
                        end
                    end
                join
                rst_core_n = 1'b1;
                rst_reg_n = 1'b1;
            end
        join
        if (!acknowledged || value !== (32'h7F0E_0200 | lanes)) begin
            fail("test_mode", $sformatf("ID read before %s reads 0x%08h, acknowledged %0b", name, value, acknowledged));
        end
    endtask

    // Each reset alone for about one clk_reg cycle with test_mode high and
    // scan_en low, then back to functional mode. test_mode falls while both
    // resets are held, because the bypass cell can pulse its output while
    // test_mode falls.
    task automatic test_mode_resets();
        reg_write(ADDR_CONTROL, 32'h1);
        wait_reg(2);
        #(reg_skew_ns);
        test_mode = 1'b1;

        // core reset
        test_mode_reset(1'b1);
        reg_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after a core reset in test mode");
        reg_write(ADDR_CONTROL, 32'h1);

        // register-port reset
        test_mode_reset(1'b0);
        reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after a register-port reset in test mode");

        // functional mode
        wait_reg(1);
        #(reg_skew_ns);
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        wait_reg(3);
        #(reg_skew_ns);
        test_mode = 1'b0;
        #(RESET_REG_CYCLES * reg_period_ns);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        release_time = $realtime;
        wait_usable();
        reg_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after leaving test mode");
    endtask

    // ------------------------------------------------------------------------
    // Run: both resets
    // ------------------------------------------------------------------------

    task automatic randomize_inputs(input real until_time);
        while ($realtime < until_time) begin
            @(posedge clk_core);
            #(core_skew_ns);
            snap_tdata = {next_random(), next_random(), next_random(), next_random(),
                          next_random(), next_random(), next_random(), next_random()};
            snap_tvalid = next_random() % 2;
            snap_tlast = next_random() % 2;
            snap_tuser = next_random() % 256;
            corr_tready = next_random() % 2;
            rpt_ready = next_random() % 2;
            reg_req = next_random() % 2;
            reg_we = next_random() % 2;
            reg_addr = next_random() % 65536;
            reg_wdata = next_random();
            scan_in = next_random() % 65536;
        end
        snap_tvalid = 1'b0;
        snap_tlast = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        scan_in = '0;
    endtask

    // Orders of start and end: together, core first ending first, register
    // port first ending first, register port first ending last, core first
    // ending last.
    task automatic reset_order(input int variant, input real minimum);
        case (variant)
            0: pulse_resets(0.0, minimum, 0.0, minimum);
            1: pulse_resets(0.0, minimum, 3.0 * core_period_ns, minimum + 2.0 * reg_period_ns);
            2: pulse_resets(2.0 * reg_period_ns, minimum, 0.0, minimum);
            3: pulse_resets(5.0 * core_period_ns, minimum + reg_period_ns, 0.0, minimum + 4.0 * reg_period_ns);
            default: pulse_resets(0.0, minimum + 3.0 * reg_period_ns, 7.0 * core_period_ns, minimum);
        endcase
    endtask

    task automatic run_reset_both();
        logic [31:0] value;
        bit          acknowledged;
        real         minimum;
        real         offset;
        real         first_start;
        minimum = RESET_REG_CYCLES * reg_period_ns;
        first_start = 20.0 + 40.0 * random_fraction();

        // random start, then both resets at minimum length
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
        drive_random = 1'b1;
        fork
            randomize_inputs(first_start + minimum / 2.0);
            begin
                #(first_start);
                reset_order(random_below(5), minimum);
            end
        join
        drive_random = 1'b0;
        wait_usable();
        read_lanes();
        reg_expect(ADDR_CONTROL, RESET_CONTROL, "CONTROL after the first reset");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after the first reset");

        // resets at each offset of a register transfer between the clocks
        for (int step = 0; step < 24; step++) begin
            offset = step < 16 ? step * core_period_ns : (step - 14) * reg_period_ns;
            fork
                reg_access(1'b1, ADDR_CONTROL, 32'h0, value, acknowledged, 0, ACCESS_LIMIT);
                begin
                    @(req_raised);
                    #(offset + 0.01);
                    reset_order(step % 5, minimum);
                end
            join
            wait_usable();
            reg_expect(ADDR_CONTROL, RESET_CONTROL, $sformatf("CONTROL after both resets at %0.2f ns into an access", offset));
            reg_expect(ADDR_USERS_DONE, 32'h0, "USERS_DONE after both resets");
        end

        // each reset in test mode
        test_mode_resets();

        // normal traffic
        load_phasor_table();
        schedule_check = 1'b1;
        apply_config(1, 1'b1);
        push_good(5, 1, 0);
        push_good(2, 1, 0);
        push_good(6, 1, 0);
        wait_drained("reset_both", 3 * user_limit);
        expect_schedules(2);
        reg_expect(ADDR_USERS_DONE, 3, "USERS_DONE");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    function automatic bit [SETS-1:0] sets_needed(string name);
        return name == "idle" ? 4'b0000 : 4'b1111;
    endfunction

    function automatic real watchdog_for(string name);
        case (name)
            "workload":     return 200.0;
            "quarter":      return 160.0;
            "idle":         return 60.0;
            "backpressure": return 160.0;
            "malformed":    return 160.0;
            "passes":       return 160.0;
            "registers":    return 180.0;
            "bist":         return 160.0;
            "reset_core":   return 150.0;
            "reset_reg":    return 130.0;
            "reset_both":   return 130.0;
            default:        return 20.0;
        endcase
    endfunction

    initial begin : main
        int unsigned mix;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.740;
        end
        if (!$value$plusargs("bist_fail=%d", failing_macro)) begin
            failing_macro = -1;
        end
        mix = 32'h9E37_79B9 * (seed + 1);
        for (int index = 0; index < test_name.len(); index++) begin
            mix = (mix ^ test_name[index]) * 32'h0100_0193;
        end
        random_state = mix == 0 ? 32'h1 : mix;
        reg_phase_ns = 10.0 * random_fraction();
        watchdog_us = watchdog_for(test_name);
        note($sformatf("run %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period_ns, reg_period_ns));
        if (test_name != "idle") begin
            load_cases(sets_needed(test_name));
        end
        fork
            core_clock();
            reg_clock();
            watchdog();
            stream_driver();
            stream_sink();
        join_none
        if (failures != 0) begin
            finish_run();
        end
        case (test_name)
            "workload":     run_workload();
            "quarter":      run_quarter();
            "idle":         run_idle();
            "backpressure": run_backpressure();
            "malformed":    run_malformed();
            "passes":       run_passes();
            "registers":    run_registers();
            "bist":         run_bist();
            "reset_core":   run_reset_core();
            "reset_reg":    run_reset_reg();
            "reset_both":   run_reset_both();
            default:        fail("settings", $sformatf("unknown run '%s'", test_name));
        endcase
        wait_core(50);
        finish_run();
    end

endmodule
