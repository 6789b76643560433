// ----------------------------------------------------------------------------
// tfoe_register_file.sv
// Register map and register port crossing
// ----------------------------------------------------------------------------

module tfoe_register_file #(
    parameter int NUM_LANES = 4
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        rst_core_n,

    input  logic        clk_reg,
    input  logic        rst_reg_n,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        enable,
    output logic        three_passes,
    output logic [1:0]  lag0,
    output logic [1:0]  lag1,
    output logic [1:0]  lag2,
    output logic [3:0]  sweeps0,
    output logic [3:0]  sweeps1,
    output logic [3:0]  sweeps2,
    output logic        bist_start,

    output logic        table_request,
    output logic        table_write,
    output logic [7:0]  table_index,
    output logic [31:0] table_wdata,
    input  logic        table_done,
    input  logic [31:0] table_rdata,

    input  logic        ingest_active,
    input  logic        busy,
    input  logic        bist_pending,
    input  logic        bist_running,
    input  logic        bist_done,
    input  logic [18:0] bist_fail,
    input  logic        report_taken,
    input  logic        user_dropped
);

    localparam logic [15:0] ADDRESS_ID             = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL        = 16'h0001;
    localparam logic [15:0] ADDRESS_LAGS           = 16'h0002;
    localparam logic [15:0] ADDRESS_ITERATIONS     = 16'h0003;
    localparam logic [15:0] ADDRESS_STATUS         = 16'h0004;
    localparam logic [15:0] ADDRESS_USERS_DONE     = 16'h0005;
    localparam logic [15:0] ADDRESS_FRAMING_ERRORS = 16'h0006;
    localparam logic [15:0] ADDRESS_BIST_CONTROL   = 16'h0010;
    localparam logic [15:0] ADDRESS_BIST_FAIL      = 16'h0011;
    localparam logic [7:0]  ADDRESS_PHASOR_PAGE    = 8'h01;

    // The revision comes from kept tie cells, so that metal alone can change it.
    localparam logic [7:0] REVISION = 8'h02;

    logic [7:0]  revision;
    logic [31:0] id_value;

    tfoe_revision #(
        .REVISION (REVISION)
    ) u_revision (
        .revision (revision)
    );

    assign id_value = {16'h7F0E, revision, 8'(NUM_LANES)};

    // ------------------------------------------------------------------------
    // Resets of both domains in both domains
    // ------------------------------------------------------------------------

    logic reg_reset;
    logic core_reset_in_reg;
    logic reg_reset_in_core;
    logic clear_reg;
    logic clear_core;

    tfoe_reset_synchronizer u_reg_reset_sync (
        .clk            (clk_reg),
        .reset_n_in     (rst_reg_n),
        .test_mode      (test_mode),
        .reset_out      (reg_reset),
        .port_reset_out ()
    );

    tfoe_reset_synchronizer u_core_in_reg_reset_sync (
        .clk            (clk_reg),
        .reset_n_in     (rst_core_n),
        .test_mode      (test_mode),
        .reset_out      (core_reset_in_reg),
        .port_reset_out ()
    );

    tfoe_reset_synchronizer u_reg_in_core_reset_sync (
        .clk            (clk),
        .reset_n_in     (rst_reg_n),
        .test_mode      (test_mode),
        .reset_out      (reg_reset_in_core),
        .port_reset_out ()
    );

    // The handshake is held clear while either domain is in reset, so that
    // neither side sees a toggle that the other side has since cleared.
    assign clear_reg  = reg_reset || core_reset_in_reg;
    assign clear_core = reset || reg_reset_in_core;

    // ------------------------------------------------------------------------
    // Register port side
    // ------------------------------------------------------------------------

    logic        request_toggle;
    logic        acknowledge_synced;
    logic        waiting;
    logic        acknowledged;
    logic        request_we;
    logic [15:0] request_address;
    logic [31:0] request_wdata;
    logic [31:0] response_data;
    logic        launch;
    logic        port_enable;
    logic        port_clk;

    assign launch      = reg_req && !waiting && !reg_ack && !acknowledged;
    assign port_enable = clear_reg || reg_req || waiting || reg_ack || acknowledged;

    tfoe_clock_gate u_port_gate (
        .clk         (clk_reg),
        .enable      (port_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    // An acknowledged access stays marked through a core reset, so that it is
    // not taken again while the master still holds its request.
    always_ff @(posedge port_clk) begin
        if (reg_reset) begin
            acknowledged <= 1'b0;
        end else if (!reg_req) begin
            acknowledged <= 1'b0;
        end else if (reg_ack) begin
            acknowledged <= 1'b1;
        end
    end

    logic answer;

    assign answer = waiting && acknowledge_synced == request_toggle;

    always_ff @(posedge port_clk) begin
        if (clear_reg) begin
            request_toggle <= 1'b0;
            waiting        <= 1'b0;
            reg_rdata      <= '0;
        end else begin
            if (launch) begin
                request_toggle <= !request_toggle;
                waiting        <= 1'b1;
            end
            if (answer) begin
                waiting <= 1'b0;
            end
            if (answer && reg_req) begin
                reg_rdata <= response_data;
            end
            if (reg_ack && !reg_req) begin
                reg_rdata <= '0;
            end
        end
    end

    // The acknowledge is cleared by the raw port reset, because the master
    // drops its request as soon as it is reset and must see no acknowledge
    // rise after that, before the synchronized reset arrives. The flop is
    // released while the synchronized reset still holds its input low. A
    // master that drops its request before the answer gets no acknowledge.
    always_ff @(posedge port_clk or negedge rst_reg_n) begin
        if (!rst_reg_n) begin
            reg_ack <= 1'b0;
        end else if (clear_reg) begin
            reg_ack <= 1'b0;
        end else if (answer && reg_req) begin
            reg_ack <= 1'b1;
        end else if (!reg_req) begin
            reg_ack <= 1'b0;
        end
    end

    always_ff @(posedge port_clk) begin
        if (launch) begin
            request_we      <= reg_we;
            request_address <= reg_addr;
            request_wdata   <= reg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Crossing
    // ------------------------------------------------------------------------

    logic request_synced;
    logic acknowledge_toggle;

    tfoe_synchronizer #(.STAGES(3)) u_request_sync (
        .clk      (clk),
        .reset    (clear_core),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    tfoe_synchronizer #(.STAGES(3)) u_acknowledge_sync (
        .clk      (clk_reg),
        .reset    (clear_reg),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    // ------------------------------------------------------------------------
    // Core side of the handshake
    // ------------------------------------------------------------------------

    logic        request_seen;
    logic        access_busy;
    logic        access_complete;
    logic        take;
    logic        core_enable;
    logic        core_clk;
    logic        access_we;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_phasor;

    assign take        = request_synced != request_seen && !access_busy && !clear_core;
    assign core_enable = clear_core || request_synced != request_seen || access_busy
                      || bist_start || user_dropped || report_taken;

    tfoe_clock_gate u_core_gate (
        .clk         (clk),
        .enable      (core_enable),
        .test_enable (scan_en),
        .gated_clk   (core_clk)
    );

    // The request fields have been stable for the three synchronizer stages
    // when the toggle is seen, so they are sampled without their own stages.
    always_ff @(posedge core_clk) begin
        if (take) begin
            access_we      <= request_we;
            access_address <= request_address;
            access_wdata   <= request_wdata;
        end
    end

    assign access_phasor   = access_address[15:8] == ADDRESS_PHASOR_PAGE;
    assign access_complete = access_busy && (!access_phasor || table_done);

    // A port reset clears the handshake but not the access. An access taken
    // before it completes and returns the cleared toggle, so its acknowledge
    // is dropped, and no new request is taken until it is done.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            access_busy <= 1'b0;
        end else if (take) begin
            access_busy <= 1'b1;
        end else if (access_complete) begin
            access_busy <= 1'b0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (clear_core) begin
            request_seen       <= 1'b0;
            acknowledge_toggle <= 1'b0;
        end else begin
            if (take) begin
                request_seen <= request_synced;
            end
            if (access_complete) begin
                acknowledge_toggle <= request_seen;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Phasor table port
    // ------------------------------------------------------------------------

    assign table_write = access_we;
    assign table_index = access_address[7:0];
    assign table_wdata = access_wdata;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            table_request <= 1'b0;
        end else begin
            table_request <= take ? request_address[15:8] == ADDRESS_PHASOR_PAGE
                                  : table_request && !table_done;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic        register_write;
    logic [15:0] framing_errors;
    logic        framing_seen;
    logic [31:0] users_done;

    assign register_write = access_busy && !access_phasor && access_we;

    function automatic logic [1:0] lag_field(input logic [1:0] value);
        return value == 2'd3 ? 2'd2 : value;
    endfunction

    function automatic logic [3:0] sweep_field(input logic [3:0] value);
        return value == 4'd0 ? 4'd1 : value;
    endfunction

    always_ff @(posedge core_clk) begin
        if (reset) begin
            enable       <= 1'b0;
            three_passes <= 1'b1;
            lag0         <= 2'd0;
            lag1         <= 2'd1;
            lag2         <= 2'd2;
            sweeps0      <= 4'd3;
            sweeps1      <= 4'd2;
            sweeps2      <= 4'd2;
            bist_start   <= 1'b0;
        end else begin
            bist_start <= register_write && access_address == ADDRESS_BIST_CONTROL && access_wdata[0];
            if (register_write && access_address == ADDRESS_CONTROL) begin
                enable       <= access_wdata[0];
                three_passes <= access_wdata[1];
            end
            if (register_write && access_address == ADDRESS_LAGS) begin
                lag0 <= lag_field(access_wdata[1:0]);
                lag1 <= lag_field(access_wdata[3:2]);
                lag2 <= lag_field(access_wdata[5:4]);
            end
            if (register_write && access_address == ADDRESS_ITERATIONS) begin
                sweeps0 <= sweep_field(access_wdata[3:0]);
                sweeps1 <= sweep_field(access_wdata[7:4]);
                sweeps2 <= sweep_field(access_wdata[11:8]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A drop in the cycle of a FRAMING_ERRORS write is counted after the clear.
    logic framing_clear;

    assign framing_clear = register_write && access_address == ADDRESS_FRAMING_ERRORS;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            framing_errors <= '0;
            framing_seen   <= 1'b0;
            users_done     <= '0;
        end else begin
            if (framing_clear) begin
                framing_errors <= {15'd0, user_dropped};
                framing_seen   <= user_dropped;
            end else if (user_dropped) begin
                framing_seen <= 1'b1;
                if (framing_errors != 16'hFFFF) begin
                    framing_errors <= framing_errors + 16'd1;
                end
            end
            if (report_taken) begin
                users_done <= users_done + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    logic [31:0] read_value;

    always_comb begin
        case (access_address)
            ADDRESS_ID:             read_value = id_value;
            ADDRESS_CONTROL:        read_value = {30'd0, three_passes, enable};
            ADDRESS_LAGS:           read_value = {26'd0, lag2, lag1, lag0};
            ADDRESS_ITERATIONS:     read_value = {20'd0, sweeps2, sweeps1, sweeps0};
            ADDRESS_STATUS:         read_value = {25'd0, framing_seen, |bist_fail, bist_done,
                                                  bist_running, bist_pending, busy, ingest_active};
            ADDRESS_USERS_DONE:     read_value = users_done;
            ADDRESS_FRAMING_ERRORS: read_value = {16'd0, framing_errors};
            ADDRESS_BIST_FAIL:      read_value = {13'd0, bist_fail};
            default:                read_value = '0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (access_complete) begin
            if (access_we) begin
                response_data <= '0;
            end else if (access_phasor) begin
                response_data <= table_rdata;
            end else begin
                response_data <= read_value;
            end
        end
    end

endmodule
