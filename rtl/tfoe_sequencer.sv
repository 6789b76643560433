// ----------------------------------------------------------------------------
// tfoe_sequencer.sv
// User queue, snapshot ownership and pass control
// ----------------------------------------------------------------------------

module tfoe_sequencer #(
    parameter int NUM_LANES     = 4,
    parameter int READ_LATENCY  = 3,
    parameter int PHASE_LATENCY = 4
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,

    // configuration
    input  logic                      enable,
    input  logic                      three_passes,
    input  logic [1:0]                lag0,
    input  logic [1:0]                lag1,
    input  logic [1:0]                lag2,
    input  logic [3:0]                sweeps0,
    input  logic [3:0]                sweeps1,
    input  logic [3:0]                sweeps2,

    // ingest, and its snapshot writes
    output logic                      ingest_allowed,
    output logic                      ingest_snapshot,
    input  logic                      ingest_active,
    input  logic                      user_complete,
    input  logic                      user_snapshot,
    input  logic [7:0]                user_tag,
    input  logic                      user_dropped,
    input  logic                      snapshot_write_valid,
    input  logic                      snapshot_write_snapshot,
    input  logic [2:0]                snapshot_write_group,
    input  logic [7:0]                snapshot_write_address,

    // snapshot reads
    output logic                      read_valid,
    output logic                      read_snapshot,
    output logic [NUM_LANES-1:0][2:0] read_group,
    output logic [7:0]                read_address,

    // phase generator tokens
    output logic                      phase_start,
    output logic                      phase_valid,
    output logic                      phase_symbol,
    output logic                      phase_advance,

    // lane word control, with the word
    output logic                      word_valid,
    output logic                      word_symbol,
    output logic                      word_group,
    output logic                      word_tone_lag,
    output logic                      word_subband_first,
    output logic                      word_subband_last,
    output logic                      word_output,
    output logic [1:0]                lag,
    input  logic                      sample_valid,

    // correlation store, combiner and angle unit
    output logic                      pass_start,
    output logic                      combine_start,
    output logic                      first_pass,
    output logic [3:0]                sweeps,
    input  logic                      combine_done,
    output logic                      estimate_clear,
    input  logic                      estimate_done,
    input  logic [23:0]               tau,
    input  logic [23:0]               nu,
    input  logic                      zero_correlation,

    // output
    input  logic [5:0]                fifo_space,
    input  logic                      report_full,
    output logic                      stream_start,
    output logic [7:0]                stream_tag,
    output logic                      report_load,
    output logic [63:0]               report_data,

    // register file and memory BIST
    input  logic                      bist_start,
    input  logic                      bist_done,
    input  logic                      table_request,
    output logic                      busy,
    output logic                      bist_pending,
    output logic                      bist_running,
    output logic                      table_allowed
);

    localparam int GROUPS       = 4 / NUM_LANES;
    localparam int READ_DELAY   = PHASE_LATENCY - READ_LATENCY;
    localparam int TONE_SAMPLES = 8 * GROUPS;
    localparam int DRAIN        = 40;
    localparam int HOLD         = 8;

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        ISSUE,
        DRAIN_WAIT,
        COMBINE,
        ANGLE,
        REPORT
    } state_t;

    typedef struct packed {
        logic       valid;
        logic       symbol;
        logic       group;
        logic       half;
        logic [6:0] tone;
        logic       tone_lag;
        logic       output_enable;
    } token_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic       activity;
    logic [3:0] hold_count;
    logic       unit_enable;
    logic       unit_clk;
    logic [1:0] queue_count;

    assign activity = state != IDLE || queue_count != 2'd0 || user_complete || user_dropped
                   || snapshot_write_valid || ingest_active || bist_start || bist_done || bist_pending;

    always_ff @(posedge clk) begin
        if (reset || activity) begin
            hold_count <= 4'(HOLD);
        end else if (hold_count != 4'd0) begin
            hold_count <= hold_count - 4'd1;
        end
    end

    assign unit_enable = reset || activity || hold_count != 4'd0;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Snapshot ownership
    // ------------------------------------------------------------------------

    // A user occupies its snapshot from the write of its beat 0. After a
    // one-beat user the ingest can take the next user into the same snapshot
    // before the drop is seen, so users in fill are counted per snapshot.
    logic       user_begins;
    logic [2:0] filling [2];
    logic [1:0] queued;
    logic [1:0] active;
    logic [1:0] free;
    logic [7:0] queued_tag [2];
    logic       queue_head;
    logic       take_user;
    logic       current_snapshot;
    logic       release_snapshot;

    assign user_begins = snapshot_write_valid && snapshot_write_group == 3'd0 && snapshot_write_address == 8'd0;

    for (genvar s = 0; s < 2; s++) begin : g_snapshot
        logic begins;
        logic ends;

        assign begins = user_begins && snapshot_write_snapshot == 1'(s);
        assign ends   = (user_complete || user_dropped) && user_snapshot == 1'(s);

        always_ff @(posedge unit_clk) begin
            if (reset) begin
                filling[s] <= 3'd0;
                queued[s]  <= 1'b0;
                active[s]  <= 1'b0;
            end else begin
                if (begins && !ends) begin
                    filling[s] <= filling[s] + 3'd1;
                end else if (ends && !begins) begin
                    filling[s] <= filling[s] - 3'd1;
                end
                if (user_complete && user_snapshot == 1'(s)) begin
                    queued[s] <= 1'b1;
                end else if (take_user && queue_head == 1'(s)) begin
                    queued[s] <= 1'b0;
                end
                if (take_user && queue_head == 1'(s)) begin
                    active[s] <= 1'b1;
                end else if (release_snapshot && current_snapshot == 1'(s)) begin
                    active[s] <= 1'b0;
                end
            end
        end

        always_ff @(posedge unit_clk) begin
            if (user_complete && user_snapshot == 1'(s)) begin
                queued_tag[s] <= user_tag;
            end
        end

        assign free[s] = filling[s] == 3'd0 && !queued[s] && !active[s];
    end

    // Users leave in the order in which they completed
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
        end else begin
            if (user_complete && queue_count == 2'd0) begin
                queue_head <= user_snapshot;
            end else if (take_user) begin
                queue_head <= !queue_head;
            end
            if (user_complete && !take_user) begin
                queue_count <= queue_count + 2'd1;
            end else if (take_user && !user_complete) begin
                queue_count <= queue_count - 2'd1;
            end
        end
    end

    assign ingest_allowed  = !reset && enable && !bist_pending && !bist_running && free != 2'b00;
    assign ingest_snapshot = !free[0];

    // ------------------------------------------------------------------------
    // Memory BIST and table access
    // ------------------------------------------------------------------------

    // The pending BIST waits a few cycles, so that a beat taken just before
    // ready fell is seen as a user in fill.
    logic [2:0] pending_age;
    logic       drained;

    assign drained = state == IDLE && queue_count == 2'd0 && free == 2'b11 && !ingest_active
                  && !table_request && pending_age == 3'd7;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            bist_pending <= 1'b0;
            bist_running <= 1'b0;
            pending_age  <= 3'd0;
        end else begin
            if (bist_start && !bist_pending && !bist_running) begin
                bist_pending <= 1'b1;
                pending_age  <= 3'd0;
            end else if (bist_pending && drained) begin
                bist_pending <= 1'b0;
                bist_running <= 1'b1;
            end else if (bist_pending && pending_age != 3'd7) begin
                pending_age <= pending_age + 3'd1;
            end
            if (bist_running && bist_done) begin
                bist_running <= 1'b0;
            end
        end
    end

    assign table_allowed = state == IDLE && !bist_running;
    assign busy          = queue_count != 2'd0 || state != IDLE;

    // ------------------------------------------------------------------------
    // User settings, sampled at its first pass
    // ------------------------------------------------------------------------

    logic       user_three_passes;
    logic [1:0] user_lag    [3];
    logic [3:0] user_sweeps [3];
    logic [1:0] pass_index;
    logic       last_pass;

    assign take_user = state == IDLE && queue_count != 2'd0 && !table_request && !bist_running;
    assign last_pass = pass_index == (user_three_passes ? 2'd2 : 2'd1);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            user_three_passes <= 1'b0;
            current_snapshot  <= 1'b0;
        end else if (take_user) begin
            user_three_passes <= three_passes;
            current_snapshot  <= queue_head;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (take_user) begin
            user_lag[0]       <= lag0;
            user_lag[1]       <= lag1;
            user_lag[2]       <= lag2;
            user_sweeps[0]    <= sweeps0;
            user_sweeps[1]    <= sweeps1;
            user_sweeps[2]    <= sweeps2;
            stream_tag        <= queued_tag[queue_head];
        end
    end

    // ------------------------------------------------------------------------
    // Word issue
    // ------------------------------------------------------------------------

    // A tone is issued whole. In the last pass it waits until the output
    // FIFO has room for it beside every beat in flight.
    logic [2:0] word_timer;
    logic       issue_symbol;
    logic       issue_group;
    logic       issue_half;
    logic [6:0] issue_tone;
    logic       tone_begin;
    logic       tone_allowed;
    logic       issue;
    logic       word_last_of_tone;
    logic       word_last_of_half;
    logic       word_last_of_pass;
    logic [5:0] in_flight;
    logic [2:0] distance;

    assign tone_begin        = !issue_symbol && (GROUPS == 1 || !issue_group);
    assign tone_allowed      = !last_pass || fifo_space >= in_flight + 6'd8;
    assign issue             = state == ISSUE && word_timer == 3'd0 && (!tone_begin || tone_allowed);
    assign word_last_of_tone = issue_symbol && (GROUPS == 1 || issue_group);
    assign word_last_of_half = word_last_of_tone && issue_tone == 7'd127;
    assign word_last_of_pass = word_last_of_half && issue_half;

    logic [1:0] pass_lag;
    logic [3:0] pass_sweeps;

    always_comb begin
        case (pass_index)
            2'd0: begin
                pass_lag    = user_lag[0];
                pass_sweeps = user_sweeps[0];
            end
            2'd1: begin
                pass_lag    = user_lag[1];
                pass_sweeps = user_sweeps[1];
            end
            default: begin
                pass_lag    = user_lag[2];
                pass_sweeps = user_sweeps[2];
            end
        endcase
    end

    always_comb begin
        case (pass_lag)
            2'd0:    distance = 3'd1;
            2'd1:    distance = 3'd2;
            default: distance = 3'd4;
        endcase
    end

    always_ff @(posedge unit_clk) begin
        if (reset || state == SETUP) begin
            word_timer   <= 3'd0;
            issue_symbol <= 1'b0;
            issue_group  <= 1'b0;
            issue_half   <= 1'b0;
            issue_tone   <= 7'd0;
        end else if (state == ISSUE) begin
            if (word_timer != 3'd0 || issue) begin
                word_timer <= word_timer + 3'd1;
            end
            if (issue) begin
                issue_symbol <= !issue_symbol;
                if (issue_symbol) begin
                    issue_group <= GROUPS > 1 ? !issue_group : 1'b0;
                end
                if (word_last_of_tone) begin
                    issue_tone <= issue_tone + 7'd1;
                end
                if (word_last_of_half) begin
                    issue_half <= 1'b1;
                end
            end
        end
    end

    // Tokens pass a delay line: the phase generator takes them first, the
    // snapshot read follows so that its word meets the phasor at the lanes.
    token_t token [PHASE_LATENCY + 1];

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            token[0].valid <= 1'b0;
        end else begin
            token[0].valid <= issue;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (issue) begin
            token[0].symbol        <= issue_symbol;
            token[0].group         <= issue_group;
            token[0].half          <= issue_half;
            token[0].tone          <= issue_tone;
            token[0].tone_lag      <= issue_tone >= 7'(distance);
            token[0].output_enable <= last_pass;
        end
    end

    for (genvar d = 1; d <= PHASE_LATENCY; d++) begin : g_token
        always_ff @(posedge unit_clk) begin
            if (reset) begin
                token[d].valid <= 1'b0;
            end else begin
                token[d].valid <= token[d - 1].valid;
            end
        end

        always_ff @(posedge unit_clk) begin
            if (token[d - 1].valid) begin
                token[d].symbol        <= token[d - 1].symbol;
                token[d].group         <= token[d - 1].group;
                token[d].half          <= token[d - 1].half;
                token[d].tone          <= token[d - 1].tone;
                token[d].tone_lag      <= token[d - 1].tone_lag;
                token[d].output_enable <= token[d - 1].output_enable;
            end
        end
    end

    logic phase_advance_next;

    always_ff @(posedge unit_clk) begin
        if (issue) begin
            phase_advance_next <= word_last_of_tone;
        end
    end

    assign phase_valid   = token[0].valid;
    assign phase_symbol  = token[0].symbol;
    assign phase_advance = phase_advance_next;

    assign read_valid    = token[READ_DELAY].valid;
    assign read_snapshot = current_snapshot;
    assign read_address  = {token[READ_DELAY].symbol, token[READ_DELAY].tone};

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_read_group
        if (NUM_LANES == 4) begin : g_four
            assign read_group[l] = {token[READ_DELAY].half, 2'(l)};
        end else begin : g_two
            assign read_group[l] = {token[READ_DELAY].half, token[READ_DELAY].group, 1'(l)};
        end
    end

    assign word_valid         = token[PHASE_LATENCY].valid;
    assign word_symbol        = token[PHASE_LATENCY].symbol;
    assign word_group         = token[PHASE_LATENCY].group;
    assign word_tone_lag      = token[PHASE_LATENCY].tone_lag;
    assign word_subband_first = token[PHASE_LATENCY].tone[2:0] == 3'd0;
    assign word_subband_last  = token[PHASE_LATENCY].tone[2:0] == 3'd7;
    assign word_output        = token[PHASE_LATENCY].output_enable;
    assign lag                = pass_lag;

    // ------------------------------------------------------------------------
    // Beats in flight
    // ------------------------------------------------------------------------

    // A tone counts from its issue until the FIFO space shows its beats,
    // which is a few cycles after its last sample.
    logic [4:0] sample_count;
    logic [2:0] tone_out;

    always_ff @(posedge unit_clk) begin
        if (reset || state == SETUP) begin
            sample_count <= 5'd0;
        end else if (sample_valid) begin
            sample_count <= sample_count == 5'(TONE_SAMPLES - 1) ? 5'd0 : sample_count + 5'd1;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            tone_out <= 3'd0;
        end else begin
            tone_out <= {tone_out[1:0], sample_valid && sample_count == 5'(TONE_SAMPLES - 1)};
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset || state == SETUP) begin
            in_flight <= 6'd0;
        end else begin
            in_flight <= in_flight + (issue && tone_begin && last_pass ? 6'd8 : 6'd0)
                                   - (tone_out[2] ? 6'd8 : 6'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------------

    logic [5:0] drain_count;
    logic       half_restart;

    assign release_snapshot = state == DRAIN_WAIT && drain_count == 6'd4 && last_pass;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            state          <= IDLE;
            pass_index     <= 2'd0;
            first_pass     <= 1'b0;
            drain_count    <= 6'd0;
            phase_start    <= 1'b0;
            pass_start     <= 1'b0;
            stream_start   <= 1'b0;
            combine_start  <= 1'b0;
            estimate_clear <= 1'b0;
            report_load    <= 1'b0;
            half_restart   <= 1'b0;
        end else begin
            phase_start    <= 1'b0;
            pass_start     <= 1'b0;
            stream_start   <= 1'b0;
            combine_start  <= 1'b0;
            estimate_clear <= 1'b0;
            report_load    <= 1'b0;
            half_restart   <= issue && word_last_of_half && !issue_half;
            if (half_restart) begin
                phase_start <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (take_user) begin
                        state          <= SETUP;
                        pass_index     <= 2'd0;
                        first_pass     <= 1'b1;
                        estimate_clear <= 1'b1;
                    end
                end
                SETUP: begin
                    if (!last_pass || !report_full) begin
                        state        <= ISSUE;
                        phase_start  <= 1'b1;
                        pass_start   <= 1'b1;
                        stream_start <= last_pass;
                    end
                end
                ISSUE: begin
                    if (issue && word_last_of_pass) begin
                        state       <= DRAIN_WAIT;
                        drain_count <= 6'd0;
                    end
                end
                DRAIN_WAIT: begin
                    drain_count <= drain_count + 6'd1;
                    if (drain_count == 6'(DRAIN - 1)) begin
                        state         <= COMBINE;
                        combine_start <= 1'b1;
                    end
                end
                COMBINE: begin
                    if (combine_done) begin
                        state <= ANGLE;
                    end
                end
                ANGLE: begin
                    if (estimate_done) begin
                        if (last_pass) begin
                            state <= REPORT;
                        end else begin
                            state      <= SETUP;
                            pass_index <= pass_index + 2'd1;
                            first_pass <= 1'b0;
                        end
                    end
                end
                default: begin
                    state       <= IDLE;
                    report_load <= 1'b1;
                end
            endcase
        end
    end

    assign sweeps      = pass_sweeps;
    assign report_data = {5'd0, zero_correlation, user_three_passes ? 2'd3 : 2'd2, stream_tag, nu, tau};

endmodule
