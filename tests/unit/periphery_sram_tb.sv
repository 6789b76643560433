// ----------------------------------------------------------------------------
// periphery_sram_tb.sv
// SRAM wrapper and macro model unit test
// ----------------------------------------------------------------------------

module periphery_sram_tb;

    localparam int WIDTH = 256;

    logic             clk = 1'b0;
    logic             reset = 1'b1;
    logic             scan_en = 1'b0;
    logic             access = 1'b0;
    logic             write = 1'b0;
    logic [7:0]       address = '0;
    logic [WIDTH-1:0] write_data = '0;
    logic [WIDTH-1:0] read_data;
    logic             fail;
    logic             bist_active = 1'b0;
    logic             bist_access = 1'b0;
    logic             bist_write = 1'b0;
    logic [7:0]       bist_address = '0;
    logic [1:0]       bist_background = '0;
    logic             bist_invert = 1'b0;
    int               misses = 0;
    int               macro_edges = 0;

    tfoe_sram #(.WIDTH(WIDTH)) dut (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .access          (access),
        .write           (write),
        .address         (address),
        .write_data      (write_data),
        .read_data       (read_data),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (1'b0),
        .fail            (fail)
    );

    always #1 clk = !clk;

    int               scan_enables = 0;

    always @(posedge dut.macro_clk) macro_edges++;

    always @(posedge clk) begin
        if (scan_en && dut.macro_access) begin
            scan_enables++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus helpers, driven on the falling edge
    // ------------------------------------------------------------------------

    task automatic idle();
        @(negedge clk);
        access = 1'b0;
        write  = 1'b0;
    endtask

    task automatic store(input logic [7:0] word_address, input logic [WIDTH-1:0] word);
        @(negedge clk);
        access     = 1'b1;
        write      = 1'b1;
        address    = word_address;
        write_data = word;
    endtask

    task automatic load(input logic [7:0] word_address);
        @(negedge clk);
        access  = 1'b1;
        write   = 1'b0;
        address = word_address;
    endtask

    task automatic expect_word(input string name, input logic [WIDTH-1:0] word);
        if (read_data !== word) begin
            $display("MISS %s: read %h, expected %h", name, read_data, word);
            misses++;
        end
    endtask

    // Background words as the specification gives them
    function automatic logic [WIDTH-1:0] background_word(input int background, input int word_address, input bit invert);
        logic [WIDTH-1:0] word;
        case (background)
            0: word = '0;
            1: word = word_address % 2 == 0 ? {(WIDTH / 4){4'b0101}} : {(WIDTH / 4){4'b1010}};
            2: word = WIDTH'(1) << (word_address % WIDTH);
            default: word = ~(WIDTH'(1) << (word_address % WIDTH));
        endcase
        return invert ? ~word : word;
    endfunction

    localparam logic [WIDTH-1:0] FIRST  = {8{32'h0F0F_1234}};
    localparam logic [WIDTH-1:0] SECOND = {8{32'hA050_0001}};
    localparam logic [WIDTH-1:0] OTHER  = {8{32'h5555_AAAA}};
    localparam int               PATTERN_ADDRESSES [4] = '{2, 3, 200, 255};

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // A second write to one address overwrites the first
        store(8'd5, FIRST);
        store(8'd5, SECOND);
        store(8'd6, OTHER);
        load(8'd5);
        idle();
        @(negedge clk);
        expect_word("overwrite", SECOND);

        // Read data appears two cycles after the read and is held
        load(8'd6);
        @(negedge clk);
        expect_word("held before next read", SECOND);
        access = 1'b0;
        @(negedge clk);
        expect_word("latency two", OTHER);
        repeat (5) @(negedge clk);
        expect_word("held while idle", OTHER);

        // Back-to-back reads
        load(8'd5);
        load(8'd6);
        idle();
        expect_word("first of two", SECOND);
        @(negedge clk);
        expect_word("second of two", OTHER);

        // Macro clock closed while idle, chip enable low during scan shift
        macro_edges = 0;
        repeat (10) idle();
        if (macro_edges != 0) begin
            $display("MISS macro clock: %0d edges while idle", macro_edges);
            misses++;
        end
        if (dut.macro_access !== 1'b0) begin
            $display("MISS chip enable high while idle");
            misses++;
        end
        scan_en = 1'b1;
        store(8'd5, OTHER);
        load(8'd6);
        idle();
        scan_en = 1'b0;
        repeat (2) @(negedge clk);
        if (scan_enables != 0) begin
            $display("MISS chip enable high in %0d cycles of scan shift", scan_enables);
            misses++;
        end
        if (dut.g_macro.u_macro.memory[5] !== SECOND) begin
            $display("MISS word written during scan shift");
            misses++;
        end

        // BIST writes of every background
        for (int background = 0; background < 4; background++) begin
            for (int invert = 0; invert < 2; invert++) begin
                @(negedge clk);
                bist_active = 1'b1;
                foreach (PATTERN_ADDRESSES[i]) begin
                    @(negedge clk);
                    bist_access     = 1'b1;
                    bist_write      = 1'b1;
                    bist_address    = 8'(PATTERN_ADDRESSES[i]);
                    bist_background = 2'(background);
                    bist_invert     = invert[0];
                end
                @(negedge clk);
                bist_access = 1'b0;
                repeat (3) @(negedge clk);
                foreach (PATTERN_ADDRESSES[i]) begin
                    if (dut.g_macro.u_macro.memory[PATTERN_ADDRESSES[i]] !== background_word(background, PATTERN_ADDRESSES[i], invert[0])) begin
                        $display("MISS background %0d invert %0d address %0d: %h", background, invert,
                                 PATTERN_ADDRESSES[i], dut.g_macro.u_macro.memory[PATTERN_ADDRESSES[i]]);
                        misses++;
                    end
                end
                bist_active = 1'b0;
            end
        end

        if (misses == 0) begin
            $display("PASS periphery_sram");
        end else begin
            $fatal(1, "FAIL periphery_sram: %0d misses", misses);
        end
        $finish;
    end

endmodule
