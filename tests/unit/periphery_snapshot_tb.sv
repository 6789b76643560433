// ----------------------------------------------------------------------------
// periphery_snapshot_tb.sv
// Snapshot buffer write, lane read and latency test
// ----------------------------------------------------------------------------

module periphery_snapshot_tb #(
    parameter int NUM_LANES = 4
);

    localparam int READ_LATENCY = 3;
    localparam int CANDIDATES   = 8 / NUM_LANES;

    logic                        clk = 1'b0;
    logic                        reset = 1'b1;
    logic                        write_valid = 1'b0;
    logic                        write_snapshot = 1'b0;
    logic [2:0]                  write_group = '0;
    logic [7:0]                  write_address = '0;
    logic [255:0]                write_data = '0;
    logic                        read_valid = 1'b0;
    logic                        read_snapshot = 1'b0;
    logic [NUM_LANES-1:0][2:0]   read_group = '0;
    logic [7:0]                  read_address = '0;
    logic [NUM_LANES-1:0][255:0] lane_word;
    logic [15:0]                 fail;
    int                          misses = 0;
    int                          checks = 0;

    tfoe_snapshot_buffer #(.NUM_LANES(NUM_LANES)) dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .write_valid     (write_valid),
        .write_snapshot  (write_snapshot),
        .write_group     (write_group),
        .write_address   (write_address),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_snapshot   (read_snapshot),
        .read_group      (read_group),
        .read_address    (read_address),
        .lane_word       (lane_word),
        .bist_active     (1'b0),
        .bist_access     (1'b0),
        .bist_write      (1'b0),
        .bist_address    (8'd0),
        .bist_background (2'd0),
        .bist_invert     (1'b0),
        .bist_clear      (1'b0),
        .fail            (fail)
    );

    always #1 clk = !clk;

    function automatic logic [255:0] content(input int macro, input int address, input int version);
        return {8{32'(macro * 65536 + address * 16 + version)}};
    endfunction

    // ------------------------------------------------------------------------
    // Expected lane words, checked READ_LATENCY cycles after each read
    // ------------------------------------------------------------------------

    logic [NUM_LANES-1:0][255:0] expected [READ_LATENCY + 1];
    logic                        expected_valid [READ_LATENCY + 1];

    always @(negedge clk) begin
        if (expected_valid[READ_LATENCY]) begin
            checks++;
            if (lane_word !== expected[READ_LATENCY]) begin
                $display("MISS lane words at %0t", $time);
                misses++;
            end
        end
        for (int stage = READ_LATENCY; stage > 0; stage--) begin
            expected[stage]       = expected[stage - 1];
            expected_valid[stage] = expected_valid[stage - 1];
        end
        expected_valid[0] = 1'b0;
    end

    task automatic store(input int macro, input int address, input int version);
        @(negedge clk);
        write_valid    = 1'b1;
        write_snapshot = macro >= 8;
        write_group    = 3'(macro % 8);
        write_address  = 8'(address);
        write_data     = content(macro, address, version);
    endtask

    task automatic load(input bit snapshot, input int address, input int lane_pick [NUM_LANES], input int version);
        @(negedge clk);
        write_valid   = 1'b0;
        read_valid    = 1'b1;
        read_snapshot = snapshot;
        read_address  = 8'(address);
        for (int l = 0; l < NUM_LANES; l++) begin
            int group;
            group         = l + NUM_LANES * lane_pick[l];
            read_group[l] = 3'(group);
            expected[0][l] = content(8 * snapshot + group, address, version);
        end
        expected_valid[0] = 1'b1;
    endtask

    initial begin
        int pick [NUM_LANES];
        for (int stage = 0; stage <= READ_LATENCY; stage++) begin
            expected_valid[stage] = 1'b0;
        end
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Fill four addresses of every macro, then overwrite two of them
        for (int address = 0; address < 4; address++) begin
            for (int macro = 0; macro < 16; macro++) begin
                store(macro, address * 37, 1);
            end
        end
        for (int macro = 0; macro < 16; macro++) begin
            store(macro, 37, 2);
        end
        @(negedge clk);
        write_valid = 1'b0;

        // Reads back to back and spaced, every group choice
        for (int round = 0; round < 64; round++) begin
            for (int l = 0; l < NUM_LANES; l++) begin
                pick[l] = (round + l) % CANDIDATES;
            end
            load(round[0], (round % 4) * 37, pick, (round % 4) == 1 ? 2 : 1);
            if (round % 3 == 0) begin
                @(negedge clk);
                read_valid = 1'b0;
                repeat (round % 5) @(negedge clk);
            end
        end
        @(negedge clk);
        read_valid = 1'b0;
        repeat (12) @(negedge clk);

        // Held word after the gate has closed
        if (dut.unit_enable !== 1'b0) begin
            $display("MISS root gate open while idle");
            misses++;
        end

        if (misses == 0 && checks == 64) begin
            $display("PASS periphery_snapshot (%0d reads)", checks);
        end else begin
            $fatal(1, "FAIL periphery_snapshot: %0d misses in %0d reads", misses, checks);
        end
        $finish;
    end

endmodule
