// ----------------------------------------------------------------------------
// tfoe_memory_bist.sv
// March C- controller for all SRAM macros
// ----------------------------------------------------------------------------

module tfoe_memory_bist (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        bist_start,
    input  logic        bist_pending,
    input  logic        bist_run,
    output logic        bist_done,

    output logic        bist_active,
    output logic        bist_access,
    output logic        bist_write,
    output logic [7:0]  bist_address,
    output logic [1:0]  bist_background,
    output logic        bist_invert,
    output logic        bist_clear,
    input  logic [18:0] fail,

    output logic        bist_running,
    output logic        bist_ended,
    output logic [18:0] bist_fail
);

    // March C- elements; the first and last run upwards. Two cycles without
    // access follow the last element, because a wrapper compares a read in
    // the next cycle on its data lines, which the first write of the next
    // background would take.
    localparam logic [2:0] ELEMENT_WRITE       = 3'd0;
    localparam logic [2:0] ELEMENT_UP_FIRST    = 3'd1;
    localparam logic [2:0] ELEMENT_UP_SECOND   = 3'd2;
    localparam logic [2:0] ELEMENT_DOWN_FIRST  = 3'd3;
    localparam logic [2:0] ELEMENT_DOWN_SECOND = 3'd4;
    localparam logic [2:0] ELEMENT_READ        = 3'd5;
    localparam logic [2:0] ELEMENT_GAP         = 3'd6;

    // The last compare lands in the wrapper flags six cycles after its read
    // leaves here, and the flags are registered once on arrival.
    localparam int DRAIN_CYCLES = 10;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_CLEAR,
        STATE_MARCH,
        STATE_DRAIN
    } state_t;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    state_t state;
    logic   finished;
    logic   unit_enable;
    logic   unit_clk;

    logic   drain_ended;

    assign unit_enable = reset || bist_start || bist_run || state != STATE_IDLE || bist_active || drain_ended
                      || bist_done || finished;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // March sequence
    // ------------------------------------------------------------------------

    logic [1:0] background;
    logic [2:0] element;
    logic [7:0] step;
    logic       second_operation;
    logic [3:0] drain_count;
    logic       two_operations;
    logic       last_step;
    logic       last_element;

    assign two_operations = element != ELEMENT_WRITE && element != ELEMENT_READ && element != ELEMENT_GAP;
    assign last_element   = element == ELEMENT_GAP;
    assign last_step      = last_element ? step == 8'd1 : step == 8'd255 && (second_operation || !two_operations);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            state            <= STATE_IDLE;
            finished         <= 1'b0;
            background       <= '0;
            element          <= ELEMENT_WRITE;
            step             <= '0;
            second_operation <= 1'b0;
            drain_count      <= '0;
        end else begin
            if (!bist_run) begin
                finished <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (bist_run && !finished) begin
                        state <= STATE_CLEAR;
                    end
                end
                STATE_CLEAR: begin
                    state            <= STATE_MARCH;
                    background       <= '0;
                    element          <= ELEMENT_WRITE;
                    step             <= '0;
                    second_operation <= 1'b0;
                end
                STATE_MARCH: begin
                    second_operation <= two_operations && !second_operation;
                    if (!two_operations || second_operation) begin
                        step <= step + 8'd1;
                    end
                    if (last_step) begin
                        step    <= 8'd0;
                        element <= last_element ? ELEMENT_WRITE : element + 3'd1;
                        if (last_element) begin
                            background <= background + 2'd1;
                            if (background == 2'd3) begin
                                state       <= STATE_DRAIN;
                                drain_count <= 4'(DRAIN_CYCLES);
                            end
                        end
                    end
                end
                STATE_DRAIN: begin
                    drain_count <= drain_count - 4'd1;
                    if (drain_count == 4'd1) begin
                        state    <= STATE_IDLE;
                        finished <= 1'b1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Bus register
    // ------------------------------------------------------------------------

    logic       operation_write;
    logic       operation_invert;
    logic [7:0] operation_address;
    logic       descending;

    assign descending        = element == ELEMENT_DOWN_FIRST || element == ELEMENT_DOWN_SECOND;
    assign operation_address = descending ? ~step : step;
    assign operation_write   = element == ELEMENT_WRITE || second_operation;

    // Reads of the first and third two-operation elements expect the
    // background and write its inverse; the others the other way round.
    always_comb begin
        case (element)
            ELEMENT_UP_FIRST,
            ELEMENT_DOWN_FIRST:  operation_invert = second_operation;
            ELEMENT_UP_SECOND,
            ELEMENT_DOWN_SECOND: operation_invert = !second_operation;
            default:             operation_invert = 1'b0;
        endcase
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            bist_active <= 1'b0;
            bist_access <= 1'b0;
            bist_clear  <= 1'b0;
        end else begin
            bist_active <= state != STATE_IDLE;
            bist_access <= state == STATE_MARCH && element != ELEMENT_GAP;
            bist_clear  <= state == STATE_CLEAR;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (state == STATE_MARCH) begin
            bist_write      <= operation_write;
            bist_address    <= operation_address;
            bist_background <= background;
            bist_invert     <= operation_invert;
        end
    end

    // ------------------------------------------------------------------------
    // Result and status
    // ------------------------------------------------------------------------

    logic [18:0] fail_arrived;
    logic        accepted_start;

    // The sequencer grants the macros (bist_run) from the cycle after it
    // leaves pending until the cycle after bist_done. A start is taken
    // under the sequencer's own condition, so both take or ignore it in the
    // same cycles, and STATUS.BIST_RUNNING is the grant: 1 in every cycle in
    // which BIST owns the memories.
    assign accepted_start = bist_start && !bist_pending && !bist_run;
    assign bist_running   = bist_run;

    always_ff @(posedge unit_clk) begin
        fail_arrived <= fail;
    end

    // bist_done hands the macros back to the sequencer, which grants them to
    // functional use from the next cycle. Each wrapper, and each column stage
    // of the snapshot buffer, routes the BIST bus to its macro one register
    // after bist_active, so the macros leave the bus one cycle after
    // bist_active falls: bist_done is high in that cycle, one cycle after the
    // drain has ended.

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            drain_ended  <= 1'b0;
            bist_done    <= 1'b0;
            bist_ended   <= 1'b0;
            bist_fail    <= '0;
        end else begin
            drain_ended  <= state == STATE_DRAIN && drain_count == 4'd1;
            bist_done    <= drain_ended;
            if (accepted_start) begin
                bist_ended <= 1'b0;
                bist_fail  <= '0;
            end else if (state == STATE_DRAIN && drain_count == 4'd1) begin
                bist_ended <= 1'b1;
                bist_fail  <= fail_arrived;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Unit clock stopped at idle
    a_idle_clock_stopped: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !reset && state == STATE_IDLE && !bist_start && !bist_run && !$past(bist_start) && !$past(bist_run)
        |-> !unit_enable);

endmodule
