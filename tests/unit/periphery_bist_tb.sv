// ----------------------------------------------------------------------------
// periphery_bist_tb.sv
// March C- over all macro models, with one stuck bit
// ----------------------------------------------------------------------------

module periphery_bist_tb #(
    parameter int FAULT = 0
);

    // Macro that the stuck bit is placed in, per fault case
    localparam int FAULT_MACRO = FAULT == 1 ? 9 : FAULT == 2 ? 17 : FAULT == 3 ? 18 : -1;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        bist_start = 1'b0;
    logic        bist_run = 1'b0;
    logic        bist_done;
    logic        bist_active;
    logic        bist_access;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [1:0]  bist_background;
    logic        bist_invert;
    logic        bist_clear;
    logic [18:0] fail;
    logic        bist_running;
    logic        bist_ended;
    logic [18:0] bist_fail;

    int misses = 0;

    tfoe_memory_bist dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .bist_start      (bist_start),
        .bist_pending    (1'b0),
        .bist_run        (bist_run),
        .bist_done       (bist_done),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail),
        .bist_running    (bist_running),
        .bist_ended      (bist_ended),
        .bist_fail       (bist_fail)
    );

    // ------------------------------------------------------------------------
    // All 19 macros behind their wrappers
    // ------------------------------------------------------------------------

    logic [3:0][255:0] lane_word;
    logic [127:0]      correlation_word [2];
    logic [31:0]       table_word;

    tfoe_snapshot_buffer #(.NUM_LANES(4)) u_snapshot_buffer (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .write_valid     (1'b0),
        .write_snapshot  (1'b0),
        .write_group     (3'd0),
        .write_address   (8'd0),
        .write_data      (256'd0),
        .read_valid      (1'b0),
        .read_snapshot   (1'b0),
        .read_group      ('0),
        .read_address    (8'd0),
        .lane_word       (lane_word),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail[15:0])
    );

    for (genvar c = 0; c < 2; c++) begin : g_correlation
        tfoe_sram #(.WIDTH(128)) u_sram (
            .clk             (clk),
            .reset           (reset),
            .scan_en         (1'b0),
            .access          (1'b0),
            .write           (1'b0),
            .address         (8'd0),
            .write_data      (128'd0),
            .read_data       (correlation_word[c]),
            .bist_active     (bist_active),
            .bist_access     (bist_access),
            .bist_write      (bist_write),
            .bist_address    (bist_address),
            .bist_background (bist_background),
            .bist_invert     (bist_invert),
            .bist_clear      (bist_clear),
            .fail            (fail[16 + c])
        );
    end

    tfoe_sram #(.WIDTH(32)) u_table_sram (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (1'b0),
        .access          (1'b0),
        .write           (1'b0),
        .address         (8'd0),
        .write_data      (32'd0),
        .read_data       (table_word),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (fail[18])
    );

    always #1 clk = !clk;

    // ------------------------------------------------------------------------
    // Compares per wrapper
    // ------------------------------------------------------------------------

    // March C- reads each address five times per background.
    localparam int COMPARES = 4 * 5 * 256;

    logic [18:0] checking;
    int          compares [19];

    for (genvar m = 0; m < 16; m++) begin : g_snapshot_check
        assign checking[m] = u_snapshot_buffer.g_snapshot[m].u_sram.check_pending;
    end
    assign checking[16] = g_correlation[0].u_sram.check_pending;
    assign checking[17] = g_correlation[1].u_sram.check_pending;
    assign checking[18] = u_table_sram.check_pending;

    always @(posedge clk) begin
        for (int m = 0; m < 19; m++) begin
            compares[m] += int'(checking[m]);
        end
    end

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic run_bist(input string name);
        int cycles;
        int done_pulses;
        @(negedge clk);
        bist_start = 1'b1;
        @(negedge clk);
        bist_start = 1'b0;
        if (bist_ended || bist_fail != '0) begin
            miss($sformatf("%s: status not cleared by the start", name));
        end
        bist_run = 1'b1;
        foreach (compares[m]) begin
            compares[m] = 0;
        end
        cycles = 0;
        done_pulses = 0;
        while (!bist_done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 20000) begin
                $fatal(1, "FAIL periphery_bist: %s did not end", name);
            end
        end
        $display("%s: %0d cycles, fail flags %05h", name, cycles, bist_fail);
        @(negedge clk);
        bist_run = 1'b0;
        if (bist_done || bist_active || !bist_ended) begin
            miss($sformatf("%s: end status", name));
        end
        if (cycles < 10240 || cycles > 10240 + 24) begin
            miss($sformatf("%s: %0d cycles", name, cycles));
        end
        foreach (compares[m]) begin
            if (compares[m] != COMPARES) begin
                miss($sformatf("%s: %0d compares in macro %0d", name, compares[m], m));
            end
        end
        if (bist_fail !== (FAULT_MACRO < 0 ? 19'd0 : 19'd1 << FAULT_MACRO)) begin
            miss($sformatf("%s: fail flags %05h", name, bist_fail));
        end
    endtask

    task automatic miss(input string text);
        $display("MISS %s at %0t", text, $time);
        misses++;
    endtask

    initial begin
        case (FAULT)
            1: begin
                u_snapshot_buffer.g_snapshot[9].u_sram.g_macro.u_macro.stuck_address = 17;
                u_snapshot_buffer.g_snapshot[9].u_sram.g_macro.u_macro.stuck_mask    = 256'd1 << 200;
                u_snapshot_buffer.g_snapshot[9].u_sram.g_macro.u_macro.stuck_value   = 1'b1;
                u_snapshot_buffer.g_snapshot[9].u_sram.g_macro.u_macro.stuck_enable  = 1'b1;
            end
            2: begin
                g_correlation[1].u_sram.g_macro.u_macro.stuck_address = 255;
                g_correlation[1].u_sram.g_macro.u_macro.stuck_mask    = 128'd1 << 77;
                g_correlation[1].u_sram.g_macro.u_macro.stuck_value   = 1'b0;
                g_correlation[1].u_sram.g_macro.u_macro.stuck_enable  = 1'b1;
            end
            3: begin
                u_table_sram.g_macro.u_macro.stuck_address = 0;
                u_table_sram.g_macro.u_macro.stuck_mask    = 32'd1 << 31;
                u_table_sram.g_macro.u_macro.stuck_value   = 1'b1;
                u_table_sram.g_macro.u_macro.stuck_enable  = 1'b1;
            end
            default: begin
            end
        endcase
        repeat (4) @(negedge clk);
        reset = 1'b0;
        repeat (4) @(negedge clk);
        run_bist("first run");
        repeat (20) @(negedge clk);
        if (bist_active || bist_running) begin
            miss("BIST restarted while the run was still held");
        end
        run_bist("second run");

        if (misses == 0) begin
            $display("PASS periphery_bist (fault case %0d)", FAULT);
        end else begin
            $fatal(1, "FAIL periphery_bist: %0d misses", misses);
        end
        $finish;
    end

endmodule
