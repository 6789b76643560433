// ----------------------------------------------------------------------------
// periphery_output_tb.sv
// Output packing order, stream rules and report test
// ----------------------------------------------------------------------------

module periphery_output_tb #(
    parameter int NUM_LANES = 4
);

    localparam int TONE_SAMPLES = 32 / NUM_LANES;
    localparam int FIFO_DEPTH   = 24;

    logic                       clk = 1'b0;
    logic                       reset = 1'b1;
    logic                       sample_valid = 1'b0;
    logic [NUM_LANES-1:0][31:0] sample_data = '0;
    logic [7:0]                 stream_tag = '0;
    logic                       stream_start = 1'b0;
    logic [5:0]                 fifo_space;
    logic                       report_load = 1'b0;
    logic [63:0]                report_data = '0;
    logic                       report_full;
    logic                       report_taken;
    logic [127:0]               corr_tdata;
    logic                       corr_tvalid;
    logic                       corr_tready = 1'b0;
    logic                       corr_tlast;
    logic [7:0]                 corr_tuser;
    logic [63:0]                rpt_data;
    logic                       rpt_valid;
    logic                       rpt_ready = 1'b0;

    int misses = 0;

    tfoe_output #(.NUM_LANES(NUM_LANES)) dut (
        .clk          (clk),
        .reset        (reset),
        .port_reset   (reset),
        .scan_en      (1'b0),
        .sample_valid (sample_valid),
        .sample_data  (sample_data),
        .stream_tag   (stream_tag),
        .stream_start (stream_start),
        .fifo_space   (fifo_space),
        .report_load  (report_load),
        .report_data  (report_data),
        .report_full  (report_full),
        .report_taken (report_taken),
        .corr_tdata   (corr_tdata),
        .corr_tvalid  (corr_tvalid),
        .corr_tready  (corr_tready),
        .corr_tlast   (corr_tlast),
        .corr_tuser   (corr_tuser),
        .rpt_data     (rpt_data),
        .rpt_valid    (rpt_valid),
        .rpt_ready    (rpt_ready)
    );

    always #1 clk = !clk;

    task automatic miss(input string text);
        if (misses < 20) begin
            $display("MISS %s at %0t", text, $time);
        end
        misses++;
    endtask

    // Sample of antenna a of half h at tone k, for user u
    function automatic logic [31:0] sample_word(input int user, input int half, input int tone, input int antenna);
        return {4'(user), 1'(half), 7'(tone), 4'(0), 16'(32 * half + antenna)};
    endfunction

    // ------------------------------------------------------------------------
    // Stream checker
    // ------------------------------------------------------------------------

    int           beat_number = 0;
    int           stream_user = 0;
    int           expected_tags [4];
    int           ready_percent = 100;
    logic [127:0] held_data;
    logic         held_last;
    logic [7:0]   held_user;
    logic         held = 1'b0;

    always @(posedge clk) begin
        if (!reset) begin
            if (held) begin
                if (!corr_tvalid || corr_tdata !== held_data || corr_tlast !== held_last || corr_tuser !== held_user) begin
                    miss("beat changed before it was taken");
                end
            end
            held      <= corr_tvalid && !corr_tready;
            held_data <= corr_tdata;
            held_last <= corr_tlast;
            held_user <= corr_tuser;

            if (corr_tvalid && corr_tready) begin
                int half;
                int tone;
                int quad;
                half = beat_number / 1024;
                tone = (beat_number % 1024) / 8;
                quad = beat_number % 8;
                for (int i = 0; i < 4; i++) begin
                    if (corr_tdata[32 * i +: 32] !== sample_word(stream_user, half, tone, 4 * quad + i)) begin
                        miss($sformatf("user %0d beat %0d word %0d: %h", stream_user, beat_number, i, corr_tdata[32 * i +: 32]));
                    end
                end
                if (corr_tlast !== (beat_number == 2047)) begin
                    miss($sformatf("last flag on beat %0d", beat_number));
                end
                if (corr_tuser !== 8'(expected_tags[stream_user])) begin
                    miss($sformatf("tag %h on beat %0d", corr_tuser, beat_number));
                end
                if (beat_number == 2047) begin
                    beat_number = 0;
                    stream_user++;
                end else begin
                    beat_number++;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Free space model
    // ------------------------------------------------------------------------

    // A tone's beats leave the free space from 2 cycles after its last
    // sample, and a beat loaded into the output register returns in the
    // next cycle.
    int fifo_beats = 0;
    int tone_samples_seen = 0;
    bit tone_done = 1'b0;
    int space_checks = 0;

    always @(posedge clk) begin
        if (reset) begin
            fifo_beats        = 0;
            tone_samples_seen = 0;
            tone_done         = 1'b0;
        end else begin
            space_checks++;
            if (fifo_space !== 6'(FIFO_DEPTH - fifo_beats)) begin
                miss($sformatf("fifo space %0d, expected %0d", fifo_space, FIFO_DEPTH - fifo_beats));
            end
            if (fifo_beats > 0 && (corr_tready || !corr_tvalid)) begin
                fifo_beats--;
            end
            if (tone_done) begin
                fifo_beats += 8;
            end
            tone_done = 1'b0;
            if (stream_start) begin
                tone_samples_seen = 0;
            end else if (sample_valid) begin
                tone_samples_seen++;
                if (tone_samples_seen == TONE_SAMPLES) begin
                    tone_samples_seen = 0;
                    tone_done         = 1'b1;
                end
            end
        end
    end

    always @(negedge clk) begin
        corr_tready = $urandom_range(99) < ready_percent;
    end

    // ------------------------------------------------------------------------
    // Lane emulation, one user at a time in stream order
    // ------------------------------------------------------------------------

    task automatic stream_user_samples(input int user, input int tag);
        @(negedge clk);
        stream_tag   = 8'(tag);
        stream_start = 1'b1;
        @(negedge clk);
        stream_start = 1'b0;
        stream_tag   = 8'h00;
        for (int half = 0; half < 2; half++) begin
            for (int tone = 0; tone < 128; tone++) begin
                // A tone starts only when the FIFO can take it
                while (fifo_space < 16) begin
                    @(negedge clk);
                end
                for (int c = 0; c < TONE_SAMPLES; c++) begin
                    @(negedge clk);
                    sample_valid = 1'b1;
                    for (int l = 0; l < NUM_LANES; l++) begin
                        sample_data[l] = sample_word(user, half, tone, 8 * (l + NUM_LANES * (c / 8)) + c % 8);
                    end
                    @(negedge clk);
                    sample_valid = 1'b0;
                    sample_data  = '0;
                end
            end
        end
    endtask

    initial begin
        expected_tags[0] = 8'hA1;
        expected_tags[1] = 8'h5C;
        expected_tags[2] = 8'h07;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (fifo_space != 6'(FIFO_DEPTH)) begin
            miss($sformatf("fifo space %0d after reset", fifo_space));
        end

        // Full rate, then heavy backpressure, then a long stop mid-user
        ready_percent = 100;
        stream_user_samples(0, 8'hA1);
        ready_percent = 20;
        stream_user_samples(1, 8'h5C);
        fork
            stream_user_samples(2, 8'h07);
            begin
                repeat (3000) @(negedge clk);
                ready_percent = 0;
                repeat (400) @(negedge clk);
                if (fifo_space > 6'(FIFO_DEPTH - 16)) begin
                    miss("fifo not filled while the output was stopped");
                end
                ready_percent = 60;
            end
        join
        while (stream_user < 3) begin
            @(negedge clk);
        end
        if (fifo_space != 6'(FIFO_DEPTH) || corr_tvalid) begin
            miss("fifo not empty at the end");
        end

        // Report held until taken
        @(negedge clk);
        report_load = 1'b1;
        report_data = 64'h0123_4567_89AB_CDEF;
        @(negedge clk);
        report_load = 1'b0;
        report_data = '0;
        repeat (10) begin
            @(negedge clk);
            if (!rpt_valid || !report_full || rpt_data !== 64'h0123_4567_89AB_CDEF || report_taken) begin
                miss("report not held");
            end
        end
        rpt_ready = 1'b1;
        @(negedge clk);
        rpt_ready = 1'b0;
        if (rpt_valid || !report_taken) begin
            miss("report not taken");
        end
        @(negedge clk);
        if (report_taken) begin
            miss("report taken twice");
        end

        if (misses == 0) begin
            $display("PASS periphery_output (%0d lanes, %0d users)", NUM_LANES, stream_user);
        end else begin
            $fatal(1, "FAIL periphery_output: %0d misses", misses);
        end
        $finish;
    end

    initial begin
        #4000000;
        $fatal(1, "FAIL periphery_output: watchdog");
    end

endmodule
