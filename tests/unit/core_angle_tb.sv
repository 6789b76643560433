// ----------------------------------------------------------------------------
// core_angle_tb.sv
// Angle unit test against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module core_angle_tb;

    localparam int MAXIMUM = 1024;

    string        folder;
    logic [187:0] vector_table [MAXIMUM];
    logic [15:0]  count_table  [1];

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic         estimate_clear = 1'b0;
    logic [1:0]   lag = 2'd0;
    logic         angle_valid = 1'b0;
    logic         angle_symbol = 1'b0;
    logic [33:0]  angle_i = '0;
    logic [33:0]  angle_q = '0;
    logic [23:0]  tau;
    logic [23:0]  nu;
    logic         estimate_done;
    logic         zero_correlation;

    always #0.37 clk = !clk;

    tfoe_angle_unit dut (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .estimate_clear   (estimate_clear),
        .lag              (lag),
        .angle_valid      (angle_valid),
        .angle_symbol     (angle_symbol),
        .angle_i          (angle_i),
        .angle_q          (angle_q),
        .tau              (tau),
        .nu               (nu),
        .estimate_done    (estimate_done),
        .zero_correlation (zero_correlation)
    );

    int passed = 0;
    int failed = 0;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/rtl_core/unit/angle";
        end
        $readmemh({folder, "/angle.hex"}, vector_table);
        $readmemh({folder, "/count.hex"}, count_table);

        repeat (4) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        estimate_clear = 1'b1;
        @(negedge clk);
        estimate_clear = 1'b0;

        // each pair as the combiner sends it: Gt, then Gs in the next cycle
        for (int index = 0; index < int'(count_table[0]); index++) begin
            if (vector_table[index][186]) begin
                estimate_clear = 1'b1;
                @(negedge clk);
                estimate_clear = 1'b0;
            end
            lag          = vector_table[index][137:136];
            angle_valid  = 1'b1;
            angle_symbol = 1'b0;
            angle_i      = vector_table[index][33:0];
            angle_q      = vector_table[index][67:34];
            @(negedge clk);
            angle_symbol = 1'b1;
            angle_i      = vector_table[index][101:68];
            angle_q      = vector_table[index][135:102];
            @(negedge clk);
            angle_valid  = 1'b0;
            angle_i      = 'x;
            angle_q      = 'x;
            while (!estimate_done) begin
                @(negedge clk);
            end
            if (tau === vector_table[index][161:138] && nu === vector_table[index][185:162]
                && zero_correlation === vector_table[index][187]) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 20) begin
                    $display("MISMATCH pair %0d: tau %h nu %h zero %b, wanted %h %h %b", index, tau, nu,
                             zero_correlation, vector_table[index][161:138], vector_table[index][185:162],
                             vector_table[index][187]);
                end
            end
        end
        $display("core_angle: %0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0) begin
            $error("angle unit test failed");
        end
        $finish;
    end

endmodule
