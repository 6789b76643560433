// ----------------------------------------------------------------------------
// periphery_ingest_tb.sv
// Ingest framing, ready and snapshot write test
// ----------------------------------------------------------------------------

module periphery_ingest_tb;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic [255:0] snap_tdata = '0;
    logic         snap_tvalid = 1'b0;
    logic         snap_tready;
    logic         snap_tlast = 1'b0;
    logic [7:0]   snap_tuser = '0;
    logic         ingest_allowed = 1'b0;
    logic         ingest_snapshot = 1'b0;
    logic         ingest_active;
    logic         user_complete;
    logic         user_snapshot;
    logic [7:0]   user_tag;
    logic         user_dropped;
    logic         write_valid;
    logic         write_snapshot;
    logic [2:0]   write_group;
    logic [7:0]   write_address;
    logic [255:0] write_data;

    int misses = 0;

    tfoe_ingest dut (
        .clk             (clk),
        .reset           (reset),
        .port_reset      (reset),
        .scan_en         (1'b0),
        .snap_tdata      (snap_tdata),
        .snap_tvalid     (snap_tvalid),
        .snap_tready     (snap_tready),
        .snap_tlast      (snap_tlast),
        .snap_tuser      (snap_tuser),
        .ingest_allowed  (ingest_allowed),
        .ingest_snapshot (ingest_snapshot),
        .ingest_active   (ingest_active),
        .user_complete   (user_complete),
        .user_snapshot   (user_snapshot),
        .user_tag        (user_tag),
        .user_dropped    (user_dropped),
        .write_valid     (write_valid),
        .write_snapshot  (write_snapshot),
        .write_group     (write_group),
        .write_address   (write_address),
        .write_data      (write_data)
    );

    always #1 clk = !clk;

    task automatic miss(input string text);
        $display("MISS %s at %0t", text, $time);
        misses++;
    endtask

    function automatic logic [255:0] beat_word(input int user, input int beat);
        return {8{16'(user), 16'(beat)}};
    endfunction

    // ------------------------------------------------------------------------
    // Snapshot image and event monitor
    // ------------------------------------------------------------------------

    logic [255:0] image [2][2048];
    int           completes = 0;
    int           drops = 0;
    int           last_complete_tag = -1;
    int           last_complete_snapshot = -1;
    logic         in_transfer = 1'b0;
    logic         allowed_before = 1'b0;

    always @(posedge clk) begin
        if (!reset) begin
            if (write_valid) begin
                image[write_snapshot][{write_address, write_group}] <= write_data;
            end
            if (user_complete) begin
                completes++;
                last_complete_tag      = user_tag;
                last_complete_snapshot = user_snapshot;
            end
            if (user_dropped) begin
                drops++;
            end
            if (user_complete && user_dropped) begin
                miss("complete and drop together");
            end

            // Ready never falls inside a user, and rises at a boundary only
            // when a new user was allowed in the cycle before.
            if (in_transfer && !snap_tready) begin
                miss("ready low inside a user");
            end
            if (!in_transfer && snap_tready && !allowed_before) begin
                miss("ready high at a boundary without a free snapshot");
            end
            if (snap_tvalid && snap_tready) begin
                in_transfer <= !snap_tlast;
            end
        end
        allowed_before <= ingest_allowed;
    end

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------

    int stall_percent = 0;

    task automatic send_user(input int user, input int tag, input int length, input int tag_change_beat);
        for (int beat = 0; beat < length; beat++) begin
            while (stall_percent != 0 && $urandom_range(99) < stall_percent) begin
                @(negedge clk);
                snap_tvalid = 1'b0;
            end
            @(negedge clk);
            snap_tvalid = 1'b1;
            snap_tdata  = beat_word(user, beat);
            snap_tlast  = beat == length - 1;
            snap_tuser  = 8'(beat == tag_change_beat ? tag ^ 8'h40 : tag);
            @(posedge clk);
            while (!snap_tready) begin
                @(posedge clk);
            end
        end
        @(negedge clk);
        snap_tvalid = 1'b0;
        snap_tlast  = 1'b0;
    endtask

    task automatic settle();
        repeat (6) @(negedge clk);
    endtask

    task automatic expect_events(input string name, input int complete_count, input int drop_count);
        if (completes != complete_count || drops != drop_count) begin
            miss($sformatf("%s: %0d completes and %0d drops, expected %0d and %0d",
                           name, completes, drops, complete_count, drop_count));
        end
    endtask

    task automatic expect_image(input string name, input int user, input int snapshot, input int tag);
        int wrong;
        wrong = 0;
        for (int beat = 0; beat < 2048; beat++) begin
            if (image[snapshot][beat] !== beat_word(user, beat)) begin
                wrong++;
            end
        end
        if (wrong != 0) begin
            miss($sformatf("%s: %0d words wrong in snapshot %0d", name, wrong, snapshot));
        end
        if (last_complete_tag != tag || last_complete_snapshot != snapshot) begin
            miss($sformatf("%s: completed tag %0d snapshot %0d", name, last_complete_tag, last_complete_snapshot));
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);
        if (snap_tready) begin
            miss("ready without a free snapshot");
        end

        // Well-formed user into snapshot 1
        ingest_snapshot = 1'b1;
        ingest_allowed  = 1'b1;
        send_user(1, 8'h11, 2048, -1);
        settle();
        expect_events("well formed", 1, 0);
        expect_image("well formed", 1, 1, 8'h11);

        // Short user, then a well-formed user right behind it
        ingest_snapshot = 1'b0;
        send_user(2, 8'h22, 100, -1);
        send_user(3, 8'h33, 2048, -1);
        settle();
        expect_events("short", 2, 1);
        expect_image("after short", 3, 0, 8'h33);

        // Long user, then a user with a changed tag, then one beat alone
        send_user(4, 8'h44, 2100, -1);
        settle();
        expect_events("long", 2, 2);
        send_user(5, 8'h55, 2048, 700);
        settle();
        expect_events("tag change", 2, 3);
        send_user(6, 8'h66, 2048, 2047);
        settle();
        expect_events("tag change on last beat", 2, 4);
        send_user(7, 8'h77, 1, -1);
        settle();
        expect_events("single beat", 2, 5);

        // Stalls, and no snapshot free in the middle of a user
        stall_percent = 30;
        fork
            send_user(8, 8'h88, 2048, -1);
            begin
                repeat (300) @(negedge clk);
                ingest_allowed = 1'b0;
            end
        join
        settle();
        expect_events("stalled", 3, 5);
        expect_image("stalled", 8, 0, 8'h88);
        if (snap_tready) begin
            miss("ready after the last beat with no snapshot free");
        end

        // Waits for a free snapshot, then takes the user
        fork
            send_user(9, 8'h99, 2048, -1);
            begin
                repeat (50) @(negedge clk);
                if (ingest_active) begin
                    miss("user started without a free snapshot");
                end
                ingest_snapshot = 1'b1;
                ingest_allowed  = 1'b1;
            end
        join
        settle();
        expect_events("waited", 4, 5);
        expect_image("waited", 9, 1, 8'h99);

        if (misses == 0) begin
            $display("PASS periphery_ingest");
        end else begin
            $fatal(1, "FAIL periphery_ingest: %0d misses", misses);
        end
        $finish;
    end

    initial begin
        #2000000;
        $fatal(1, "FAIL periphery_ingest: watchdog");
    end

endmodule
