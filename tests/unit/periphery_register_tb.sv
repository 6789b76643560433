// ----------------------------------------------------------------------------
// periphery_register_tb.sv
// Register map, port crossing and reset cases
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module periphery_register_tb;

    logic        clk = 1'b0;
    logic        clk_reg = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_reg_n = 1'b0;
    logic        reset;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        enable;
    logic        three_passes;
    logic [1:0]  lag0;
    logic [1:0]  lag1;
    logic [1:0]  lag2;
    logic [3:0]  sweeps0;
    logic [3:0]  sweeps1;
    logic [3:0]  sweeps2;
    logic        bist_start;
    logic        table_request;
    logic        table_write;
    logic [7:0]  table_index;
    logic [31:0] table_wdata;
    logic        table_done = 1'b0;
    logic [31:0] table_rdata = '0;
    logic        ingest_active = 1'b0;
    logic        busy = 1'b0;
    logic        bist_pending = 1'b0;
    logic        bist_running = 1'b0;
    logic        bist_done = 1'b0;
    logic [18:0] bist_fail = '0;
    logic        report_taken = 1'b0;
    logic        user_dropped = 1'b0;

    int misses = 0;

    tfoe_reset_synchronizer u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_core_n),
        .test_mode  (1'b0),
        .reset_out  (reset)
    );

    tfoe_register_file #(.NUM_LANES(4)) dut (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .rst_core_n    (rst_core_n),
        .clk_reg       (clk_reg),
        .rst_reg_n     (rst_reg_n),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .enable        (enable),
        .three_passes  (three_passes),
        .lag0          (lag0),
        .lag1          (lag1),
        .lag2          (lag2),
        .sweeps0       (sweeps0),
        .sweeps1       (sweeps1),
        .sweeps2       (sweeps2),
        .bist_start    (bist_start),
        .table_request (table_request),
        .table_write   (table_write),
        .table_index   (table_index),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata),
        .ingest_active (ingest_active),
        .busy          (busy),
        .bist_pending  (bist_pending),
        .bist_running  (bist_running),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail),
        .report_taken  (report_taken),
        .user_dropped  (user_dropped)
    );

    always #0.37 clk = !clk;

    initial begin
        #3.1;
        forever #5 clk_reg = !clk_reg;
    end

    task automatic miss(input string text);
        $display("MISS %s at %0t", text, $time);
        misses++;
    endtask

    // ------------------------------------------------------------------------
    // Phasor table and its delay, reset with the core
    // ------------------------------------------------------------------------

    logic [31:0] table_memory [256];
    int          table_delay = 2;
    int          table_wait = 0;
    int          table_accesses = 0;
    int          bist_starts = 0;

    always @(negedge clk) begin
        table_done <= 1'b0;
        if (reset) begin
            table_wait <= 0;
        end else if (table_request && !table_done) begin
            if (table_wait >= table_delay) begin
                table_wait  <= 0;
                table_done  <= 1'b1;
                table_accesses++;
                if (table_write) begin
                    table_memory[table_index] <= table_wdata;
                end
                table_rdata <= table_memory[table_index];
            end else begin
                table_wait <= table_wait + 1;
            end
        end
        if (bist_start) begin
            bist_starts++;
        end
    end

    // Table request fields hold until done
    logic        request_before = 1'b0;
    logic [40:0] fields_before;

    always @(negedge clk) begin
        if (request_before && table_request && fields_before !== {table_write, table_index, table_wdata}) begin
            miss("table request changed before done");
        end
        request_before <= table_request && !table_done;
        fields_before  <= {table_write, table_index, table_wdata};
    end

    // ------------------------------------------------------------------------
    // Port monitor
    // ------------------------------------------------------------------------

    int  acks = 0;
    int  reg_reset_edges = 0;
    int  core_reset_edges = 0;

    // The acknowledge can be cut short by a port reset, so rises are counted
    // on the signal itself.
    always @(posedge reg_ack) begin
        acks++;
    end

    always @(posedge clk_reg) begin

        // Each reset reaches the port side within two edges
        reg_reset_edges  <= rst_reg_n ? 0 : reg_reset_edges + 1;
        core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
        if (reg_ack && (reg_reset_edges > 2 || core_reset_edges > 2)) begin
            miss("acknowledge high during a reset");
        end
        if (reg_ack && reg_we && reg_rdata != 32'd0) begin
            miss("read data not zero for a write");
        end
    end

    // ------------------------------------------------------------------------
    // Master
    // ------------------------------------------------------------------------

    int latency;

    task automatic start_access(input logic write, input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_reg);
        #1;
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
    endtask

    task automatic finish_access(output logic [31:0] data);
        latency = 0;
        while (!reg_ack) begin
            @(posedge clk_reg);
            latency++;
            #1;
        end
        data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack) begin
            @(posedge clk_reg);
            #1;
        end
    endtask

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        start_access(write, address, wdata);
        finish_access(rdata);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        access(1'b1, address, data, ignored);
    endtask

    task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] expected);
        logic [31:0] data;
        access(1'b0, address, 32'd0, data);
        if (data !== expected) begin
            miss($sformatf("%s: read %h from %h, expected %h", name, data, address, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset injection
    // ------------------------------------------------------------------------

    task automatic pulse_reset(input bit core, input bit port, input int length);
        if (core) begin
            rst_core_n = 1'b0;
        end

        // The master is reset with the register port
        if (port) begin
            rst_reg_n = 1'b0;
            reg_req   = 1'b0;
        end
        repeat (length) @(posedge clk_reg);
        #2.3;
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
    endtask

    task automatic wait_phase(input int phase);
        case (phase)
            0: wait (dut.waiting && !dut.access_busy && dut.request_seen != dut.request_toggle);
            1: wait (dut.access_busy);
            2: wait (dut.waiting && dut.acknowledge_toggle == dut.request_toggle && !dut.access_busy);
            default: wait (reg_ack);
        endcase
        #0.13;
    endtask

    task automatic settle();
        repeat (12) @(posedge clk_reg);
        #1;
    endtask

    // Core reset alone in a phase of a phasor write, with the request held
    function automatic string phase_name(input int phase);
        case (phase)
            0: return "request crossing";
            1: return "core performing";
            2: return "acknowledge crossing";
            default: return "acknowledged";
        endcase
    endfunction

    task automatic core_reset_case(input int phase);
        logic [31:0] data;
        int          accesses_before;
        int          acks_before;
        string       name;
        name = $sformatf("core reset, %s", phase_name(phase));
        table_delay = phase == 1 ? 600 : 2;
        acks_before = acks;
        start_access(1'b1, 16'h0100 + 16'(phase), 32'hC0DE_0000 + 32'(phase));
        wait_phase(phase);
        accesses_before = table_accesses;
        pulse_reset(1'b1, 1'b0, 10);
        if (phase == 3) begin
            repeat (12) @(posedge clk_reg);
            #1;
            reg_req = 1'b0;
        end else begin
            finish_access(data);
        end
        settle();
        if (phase == 3) begin
            if (table_accesses != accesses_before || acks != acks_before + 1) begin
                miss($sformatf("%s: %0d accesses and %0d acks after the reset", name,
                               table_accesses - accesses_before, acks - acks_before - 1));
            end
        end else if (table_accesses != accesses_before + 1 || acks != acks_before + 1) begin
            miss($sformatf("%s: %0d accesses and %0d acks", name,
                           table_accesses - accesses_before, acks - acks_before));
        end
        expect_read(name, 16'h0100 + 16'(phase), 32'hC0DE_0000 + 32'(phase));
        expect_read({name, ", CONTROL"}, 16'h0001, 32'h0000_0002);
        table_delay = 2;
    endtask

    // Register port reset alone in a phase of a phasor write
    task automatic port_reset_case(input int phase);
        int    accesses_before;
        int    acks_before;
        string name;
        name = $sformatf("port reset, %s", phase_name(phase));
        table_delay = phase == 1 ? 600 : 2;
        write_register(16'h0002, 32'h0000_0015);
        acks_before = acks;
        start_access(1'b1, 16'h0110 + 16'(phase), 32'hBEEF_0000 + 32'(phase));
        wait_phase(phase);
        accesses_before = table_accesses;
        pulse_reset(1'b0, 1'b1, 10);
        if (acks != acks_before + (phase == 3 ? 1 : 0)) begin
            miss($sformatf("%s: acknowledge not dropped", name));
        end

        // The next access in the first cycle after the reset gets its own answer
        expect_read({name, ", next access"}, 16'h0002, 32'h0000_0015);
        repeat (30) @(posedge clk_reg);
        if (phase == 1 && table_accesses != accesses_before + 1) begin
            miss($sformatf("%s: the taken access did not complete", name));
        end
        if (acks != acks_before + (phase == 3 ? 2 : 1)) begin
            miss($sformatf("%s: %0d acks", name, acks - acks_before));
        end
        table_delay = 2;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        for (int i = 0; i < 256; i++) begin
            table_memory[i] = 32'hDEAD_0000 + 32'(i);
        end
        repeat (12) @(posedge clk_reg);
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        repeat (8) @(posedge clk_reg);

        // Reset values and field rules
        expect_read("ID", 16'h0000, 32'h7F0E_0204);
        expect_read("CONTROL", 16'h0001, 32'h0000_0002);
        expect_read("LAGS", 16'h0002, 32'h0000_0024);
        expect_read("ITERATIONS", 16'h0003, 32'h0000_0223);
        expect_read("STATUS", 16'h0004, 32'h0000_0000);
        expect_read("USERS_DONE", 16'h0005, 32'h0000_0000);
        expect_read("FRAMING_ERRORS", 16'h0006, 32'h0000_0000);
        expect_read("BIST_FAIL", 16'h0011, 32'h0000_0000);
        access(1'b0, 16'h0000, 32'd0, data);
        $display("register read latency %0d clk_reg cycles", latency);
        if (latency > 6) begin
            miss($sformatf("read latency %0d", latency));
        end
        write_register(16'h0001, 32'hFFFF_FFFF);
        expect_read("CONTROL written", 16'h0001, 32'h0000_0003);
        if (!enable || !three_passes) begin
            miss("CONTROL outputs");
        end
        write_register(16'h0002, 32'h0000_00FF);
        expect_read("LAGS of 3 hold 2", 16'h0002, 32'h0000_002A);
        write_register(16'h0003, 32'h0000_0F05);
        expect_read("SWEEPS of 0 hold 1", 16'h0003, 32'h0000_0F15);
        if (lag0 != 2'd2 || sweeps0 != 4'd5 || sweeps1 != 4'd1 || sweeps2 != 4'd15) begin
            miss("configuration outputs");
        end
        write_register(16'h0000, 32'h0000_0000);
        expect_read("ID is read only", 16'h0000, 32'h7F0E_0204);
        write_register(16'h0040, 32'h1234_5678);
        expect_read("unmapped", 16'h0040, 32'h0000_0000);
        expect_read("unmapped high", 16'hFF01, 32'h0000_0000);

        // Phasor table through the port
        write_register(16'h0123, 32'h7FFF_0001);
        expect_read("PHASOR", 16'h0123, 32'h7FFF_0001);
        expect_read("PHASOR untouched", 16'h01FF, 32'hDEAD_00FF);

        // BIST start, status and events
        write_register(16'h0010, 32'h0000_0001);
        write_register(16'h0010, 32'h0000_0000);
        expect_read("BIST_CONTROL is write only", 16'h0010, 32'h0000_0000);
        if (bist_starts != 1) begin
            miss($sformatf("%0d BIST starts", bist_starts));
        end
        ingest_active = 1'b1;
        busy          = 1'b1;
        bist_pending  = 1'b1;
        bist_running  = 1'b1;
        bist_done     = 1'b1;
        bist_fail     = 19'h40001;
        expect_read("STATUS bits", 16'h0004, 32'h0000_003F);
        expect_read("BIST_FAIL", 16'h0011, 32'h0004_0001);
        {ingest_active, busy, bist_pending, bist_running, bist_done} = '0;
        bist_fail = '0;
        // Inputs change on the falling edge, away from the gated clock edges
        repeat (3) begin
            @(negedge clk);
            user_dropped = 1'b1;
            report_taken = 1'b1;
            @(negedge clk);
            user_dropped = 1'b0;
            report_taken = 1'b0;
        end
        expect_read("FRAMING_ERRORS counted", 16'h0006, 32'h0000_0003);
        expect_read("STATUS.FRAMING", 16'h0004, 32'h0000_0040);
        expect_read("USERS_DONE counted", 16'h0005, 32'h0000_0003);
        write_register(16'h0006, 32'h0000_0000);
        expect_read("FRAMING_ERRORS cleared", 16'h0006, 32'h0000_0000);
        expect_read("STATUS.FRAMING cleared", 16'h0004, 32'h0000_0000);
        @(negedge clk);
        user_dropped = 1'b1;
        repeat (65540) @(negedge clk);
        user_dropped = 1'b0;
        expect_read("FRAMING_ERRORS saturates", 16'h0006, 32'h0000_FFFF);

        // Each reset alone in each phase of an access
        for (int phase = 0; phase < 4; phase++) begin
            core_reset_case(phase);
        end
        write_register(16'h0001, 32'h0000_0001);
        for (int phase = 0; phase < 4; phase++) begin
            port_reset_case(phase);
        end
        expect_read("CONTROL kept through port resets", 16'h0001, 32'h0000_0001);

        // Access in the first cycle after a core reset
        pulse_reset(1'b1, 1'b0, 10);
        expect_read("first cycle after core reset", 16'h0002, 32'h0000_0024);

        // Both resets, released in either order
        write_register(16'h0003, 32'h0000_0777);
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        repeat (10) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (3) @(posedge clk_reg);
        rst_core_n = 1'b1;
        expect_read("both resets, port first", 16'h0003, 32'h0000_0223);
        write_register(16'h0003, 32'h0000_0777);
        rst_core_n = 1'b0;
        #1.7;
        rst_reg_n = 1'b0;
        repeat (10) @(posedge clk_reg);
        rst_core_n = 1'b1;
        repeat (3) @(posedge clk_reg);
        rst_reg_n = 1'b1;
        expect_read("both resets, core first", 16'h0003, 32'h0000_0223);

        settle();
        if (misses == 0) begin
            $display("PASS periphery_register");
        end else begin
            $fatal(1, "FAIL periphery_register: %0d misses", misses);
        end
        $finish;
    end

    initial begin
        #3000000;
        $fatal(1, "FAIL periphery_register: watchdog");
    end

endmodule
