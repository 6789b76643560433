// ----------------------------------------------------------------------------
// tfoe.sv
// Timing and frequency offset estimator top
// ----------------------------------------------------------------------------

module tfoe #(
    parameter int NUM_LANES = 2
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_reg,
    input  logic         rst_reg_n,

    input  logic [255:0] snap_tdata,
    input  logic         snap_tvalid,
    output logic         snap_tready,
    input  logic         snap_tlast,
    input  logic [7:0]   snap_tuser,

    output logic [127:0] corr_tdata,
    output logic         corr_tvalid,
    input  logic         corr_tready,
    output logic         corr_tlast,
    output logic [7:0]   corr_tuser,

    output logic [63:0]  rpt_data,
    output logic         rpt_valid,
    input  logic         rpt_ready,

    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int READ_LATENCY  = 3;
    localparam int PHASE_LATENCY = 4;
    localparam int LANE_HOLD     = 64;

    // Any other lane count names a module that does not exist
    if (NUM_LANES != 2 && NUM_LANES != 4) begin : g_illegal_lanes
        tfoe_num_lanes_must_be_2_or_4 u_illegal ();
    end

    // The chains are stitched in the layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The stream ports are cleared one cycle ahead of the units
    // (interface specification, section 5.2)
    logic reset;
    logic port_reset;

    tfoe_reset_synchronizer #(
        .PORT_STAGE (1'b1)
    ) u_core_reset_sync (
        .clk            (clk_core),
        .reset_n_in     (rst_core_n),
        .test_mode      (test_mode),
        .reset_out      (reset),
        .port_reset_out (port_reset)
    );

    // ------------------------------------------------------------------------
    // Signals between the units
    // ------------------------------------------------------------------------

    // configuration and register port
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
    logic        table_done;
    logic [31:0] table_rdata;
    logic        table_allowed;
    logic        busy;
    logic        bist_pending;
    logic        bist_running;

    // ingest and snapshot buffer
    logic         ingest_allowed;
    logic         ingest_snapshot;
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
    logic                      read_valid;
    logic                      read_snapshot;
    logic [NUM_LANES-1:0][2:0] read_group;
    logic [7:0]                read_address;
    logic [NUM_LANES-1:0][255:0] lane_word;

    // words and phasors
    logic        phase_start;
    logic        phase_valid;
    logic        phase_symbol;
    logic        phase_advance;
    logic [16:0] phasor_cos;
    logic [16:0] phasor_sin;
    logic        word_valid;
    logic        word_symbol;
    logic        word_group;
    logic        word_tone_lag;
    logic        word_subband_first;
    logic        word_subband_last;
    logic        word_output;
    logic [1:0]  lag;

    // lane results
    logic [NUM_LANES-1:0]        sample_valid;
    logic [NUM_LANES-1:0][31:0]  sample_data;
    logic [NUM_LANES-1:0]        flush_valid;
    logic [NUM_LANES-1:0][35:0]  flush_tone_i;
    logic [NUM_LANES-1:0][35:0]  flush_tone_q;
    logic [NUM_LANES-1:0][35:0]  flush_symbol_i;
    logic [NUM_LANES-1:0][35:0]  flush_symbol_q;
    logic [NUM_LANES-1:0]        z_valid;
    logic [NUM_LANES-1:0][24:0]  z_i;
    logic [NUM_LANES-1:0][24:0]  z_q;
    logic [NUM_LANES-1:0]        weight_valid;
    logic [NUM_LANES-1:0][11:0]  weight_i;
    logic [NUM_LANES-1:0][11:0]  weight_q;
    logic [NUM_LANES-1:0][11:0]  symbol_value_i;
    logic [NUM_LANES-1:0][11:0]  symbol_value_q;
    logic [NUM_LANES-1:0]        product_valid;
    logic [NUM_LANES-1:0]        product_external;
    logic [NUM_LANES-1:0][33:0]  product_i;
    logic [NUM_LANES-1:0][33:0]  product_q;

    // correlation store, combiner and angle unit
    logic         pass_start;
    logic         store_read_valid;
    logic         store_read_symbol;
    logic [7:0]   store_read_address;
    logic [127:0] tone_word;
    logic [127:0] symbol_word;
    logic [4:0]   tone_exponent;
    logic [4:0]   symbol_exponent;
    logic         combine_start;
    logic         first_pass;
    logic [3:0]   sweeps;
    logic         combine_done;
    logic         comb_valid;
    logic         comb_start;
    logic         comb_first;
    logic         comb_last;
    logic         comb_slot;
    logic         comb_last_sweep;
    logic [23:0]  comb_sigma;
    logic         external_valid;
    logic [15:0]  external_x_i;
    logic [15:0]  external_x_q;
    logic [16:0]  external_p_i;
    logic [16:0]  external_p_q;
    logic         angle_valid;
    logic         angle_symbol;
    logic [33:0]  angle_i;
    logic [33:0]  angle_q;
    logic         estimate_clear;
    logic         estimate_done;
    logic [23:0]  tau;
    logic [23:0]  nu;
    logic         zero_correlation;

    // output
    logic [5:0]  fifo_space;
    logic        report_full;
    logic        report_taken;
    logic        stream_start;
    logic [7:0]  stream_tag;
    logic        report_load;
    logic [63:0] report_data;

    // memory BIST
    logic        bist_done;
    logic        bist_granted;
    logic        bist_ended;
    logic [18:0] bist_fail;
    logic [18:0] bist_fail_status;
    logic        bist_active;
    logic        bist_access;
    logic        bist_write;
    logic [7:0]  bist_address;
    logic [1:0]  bist_background;
    logic        bist_invert;
    logic        bist_clear;

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    tfoe_register_file #(
        .NUM_LANES (NUM_LANES)
    ) u_register_file (
        .clk           (clk_core),
        .reset         (reset),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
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
        .bist_done     (bist_ended),
        .bist_fail     (bist_fail_status),
        .report_taken  (report_taken),
        .user_dropped  (user_dropped)
    );

    // ------------------------------------------------------------------------
    // Ingest and snapshot buffer
    // ------------------------------------------------------------------------

    tfoe_ingest u_ingest (
        .clk             (clk_core),
        .reset           (reset),
        .port_reset      (port_reset),
        .scan_en         (scan_en),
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

    tfoe_snapshot_buffer #(
        .NUM_LANES (NUM_LANES)
    ) u_snapshot_buffer (
        .clk             (clk_core),
        .reset           (reset),
        .scan_en         (scan_en),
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
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (bist_fail[15:0])
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    tfoe_sequencer #(
        .NUM_LANES     (NUM_LANES),
        .READ_LATENCY  (READ_LATENCY),
        .PHASE_LATENCY (PHASE_LATENCY)
    ) u_sequencer (
        .clk                     (clk_core),
        .reset                   (reset),
        .scan_en                 (scan_en),
        .enable                  (enable),
        .three_passes            (three_passes),
        .lag0                    (lag0),
        .lag1                    (lag1),
        .lag2                    (lag2),
        .sweeps0                 (sweeps0),
        .sweeps1                 (sweeps1),
        .sweeps2                 (sweeps2),
        .ingest_allowed          (ingest_allowed),
        .ingest_snapshot         (ingest_snapshot),
        .ingest_active           (ingest_active),
        .user_complete           (user_complete),
        .user_snapshot           (user_snapshot),
        .user_tag                (user_tag),
        .user_dropped            (user_dropped),
        .snapshot_write_valid    (write_valid),
        .snapshot_write_snapshot (write_snapshot),
        .snapshot_write_group    (write_group),
        .snapshot_write_address  (write_address),
        .read_valid              (read_valid),
        .read_snapshot           (read_snapshot),
        .read_group              (read_group),
        .read_address            (read_address),
        .phase_start             (phase_start),
        .phase_valid             (phase_valid),
        .phase_symbol            (phase_symbol),
        .phase_advance           (phase_advance),
        .word_valid              (word_valid),
        .word_symbol             (word_symbol),
        .word_group              (word_group),
        .word_tone_lag           (word_tone_lag),
        .word_subband_first      (word_subband_first),
        .word_subband_last       (word_subband_last),
        .word_output             (word_output),
        .lag                     (lag),
        .sample_valid            (sample_valid[0]),
        .pass_start              (pass_start),
        .combine_start           (combine_start),
        .first_pass              (first_pass),
        .sweeps                  (sweeps),
        .combine_done            (combine_done),
        .estimate_clear          (estimate_clear),
        .estimate_done           (estimate_done),
        .tau                     (tau),
        .nu                      (nu),
        .zero_correlation        (zero_correlation),
        .fifo_space              (fifo_space),
        .report_full             (report_full),
        .stream_start            (stream_start),
        .stream_tag              (stream_tag),
        .report_load             (report_load),
        .report_data             (report_data),
        .bist_start              (bist_start),
        .bist_done               (bist_done),
        .table_request           (table_request),
        .busy                    (busy),
        .bist_pending            (bist_pending),
        .bist_running            (bist_granted),
        .table_allowed           (table_allowed)
    );

    // ------------------------------------------------------------------------
    // Phase generator
    // ------------------------------------------------------------------------

    tfoe_phase_generator u_phase_generator (
        .clk             (clk_core),
        .reset           (reset),
        .scan_en         (scan_en),
        .phase_start     (phase_start),
        .phase_valid     (phase_valid),
        .phase_symbol    (phase_symbol),
        .phase_advance   (phase_advance),
        .tau             (tau),
        .nu              (nu),
        .phasor_cos      (phasor_cos),
        .phasor_sin      (phasor_sin),
        .table_allowed   (table_allowed),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_index     (table_index),
        .table_wdata     (table_wdata),
        .table_done      (table_done),
        .table_rdata     (table_rdata),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (bist_fail[18])
    );

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    // The lane root gate stays open long enough after the last word or slot
    // for the sweeps' Z terms and products to leave the lanes.
    logic       lane_activity;
    logic [6:0] lane_hold;
    logic       lane_enable;
    logic       lane_clk;

    assign lane_activity = word_valid || comb_valid || external_valid;

    always_ff @(posedge clk_core) begin
        if (reset || lane_activity) begin
            lane_hold <= 7'(LANE_HOLD);
        end else if (lane_hold != 7'd0) begin
            lane_hold <= lane_hold - 7'd1;
        end
    end

    assign lane_enable = reset || lane_activity || lane_hold != 7'd0;

    tfoe_clock_gate u_lane_gate (
        .clk         (clk_core),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        tfoe_lane #(
            .NUM_LANES  (NUM_LANES),
            .LANE_INDEX (l)
        ) u_lane (
            .clk                (lane_clk),
            .reset              (reset),
            .scan_en            (scan_en),
            .word_valid         (word_valid),
            .word_data          (lane_word[l]),
            .word_symbol        (word_symbol),
            .word_group         (word_group),
            .word_tone_lag      (word_tone_lag),
            .word_subband_first (word_subband_first),
            .word_subband_last  (word_subband_last),
            .word_output        (word_output),
            .phasor_cos         (phasor_cos),
            .phasor_sin         (phasor_sin),
            .lag                (lag),
            .sample_valid       (sample_valid[l]),
            .sample_data        (sample_data[l]),
            .flush_valid        (flush_valid[l]),
            .flush_tone_i       (flush_tone_i[l]),
            .flush_tone_q       (flush_tone_q[l]),
            .flush_symbol_i     (flush_symbol_i[l]),
            .flush_symbol_q     (flush_symbol_q[l]),
            .comb_valid         (comb_valid),
            .comb_start         (comb_start),
            .comb_first         (comb_first),
            .comb_last          (comb_last),
            .comb_slot          (comb_slot),
            .comb_last_sweep    (comb_last_sweep),
            .comb_tone_word     (tone_word),
            .comb_symbol_word   (symbol_word),
            .comb_sigma         (comb_sigma),
            .tone_exponent      (tone_exponent),
            .symbol_exponent    (symbol_exponent),
            .z_valid            (z_valid[l]),
            .z_i                (z_i[l]),
            .z_q                (z_q[l]),
            .weight_valid       (weight_valid[l]),
            .weight_i           (weight_i[l]),
            .weight_q           (weight_q[l]),
            .symbol_value_i     (symbol_value_i[l]),
            .symbol_value_q     (symbol_value_q[l]),
            .product_valid      (product_valid[l]),
            .product_external   (product_external[l]),
            .product_i          (product_i[l]),
            .product_q          (product_q[l]),
            .external_valid     (external_valid),
            .external_x_i       (external_x_i),
            .external_x_q       (external_x_q),
            .external_p_i       (external_p_i),
            .external_p_q       (external_p_q)
        );
    end

    // ------------------------------------------------------------------------
    // Correlation store
    // ------------------------------------------------------------------------

    tfoe_correlation_store #(
        .NUM_LANES (NUM_LANES)
    ) u_correlation_store (
        .clk             (clk_core),
        .reset           (reset),
        .scan_en         (scan_en),
        .pass_start      (pass_start),
        .flush_valid     (flush_valid[0]),
        .flush_tone_i    (flush_tone_i),
        .flush_tone_q    (flush_tone_q),
        .flush_symbol_i  (flush_symbol_i),
        .flush_symbol_q  (flush_symbol_q),
        .read_valid      (store_read_valid),
        .read_symbol     (store_read_symbol),
        .read_address    (store_read_address),
        .tone_word       (tone_word),
        .symbol_word     (symbol_word),
        .tone_exponent   (tone_exponent),
        .symbol_exponent (symbol_exponent),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (bist_fail[17:16])
    );

    // ------------------------------------------------------------------------
    // Combiner and angle unit
    // ------------------------------------------------------------------------

    tfoe_combiner #(
        .NUM_LANES (NUM_LANES)
    ) u_combiner (
        .clk              (clk_core),
        .reset            (reset),
        .scan_en          (scan_en),
        .start            (combine_start),
        .first_pass       (first_pass),
        .sweeps           (sweeps),
        .done             (combine_done),
        .read_valid       (store_read_valid),
        .read_symbol      (store_read_symbol),
        .read_address     (store_read_address),
        .comb_valid       (comb_valid),
        .comb_start       (comb_start),
        .comb_first       (comb_first),
        .comb_last        (comb_last),
        .comb_slot        (comb_slot),
        .comb_last_sweep  (comb_last_sweep),
        .comb_sigma       (comb_sigma),
        .z_valid          (z_valid[0]),
        .z_i              (z_i),
        .z_q              (z_q),
        .weight_valid     (weight_valid[0]),
        .weight_i         (weight_i),
        .weight_q         (weight_q),
        .symbol_value_i   (symbol_value_i),
        .symbol_value_q   (symbol_value_q),
        .product_valid    (product_valid[0]),
        .product_external (product_external[0]),
        .product_i        (product_i),
        .product_q        (product_q),
        .external_valid   (external_valid),
        .external_x_i     (external_x_i),
        .external_x_q     (external_x_q),
        .external_p_i     (external_p_i),
        .external_p_q     (external_p_q),
        .angle_valid      (angle_valid),
        .angle_symbol     (angle_symbol),
        .angle_i          (angle_i),
        .angle_q          (angle_q)
    );

    tfoe_angle_unit u_angle_unit (
        .clk              (clk_core),
        .reset            (reset),
        .scan_en          (scan_en),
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

    // ------------------------------------------------------------------------
    // Output
    // ------------------------------------------------------------------------

    tfoe_output #(
        .NUM_LANES (NUM_LANES)
    ) u_output (
        .clk          (clk_core),
        .reset        (reset),
        .port_reset   (port_reset),
        .scan_en      (scan_en),
        .sample_valid (sample_valid[0]),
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

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    tfoe_memory_bist u_memory_bist (
        .clk             (clk_core),
        .reset           (reset),
        .scan_en         (scan_en),
        .bist_start      (bist_start),
        .bist_pending    (bist_pending),
        .bist_run        (bist_granted),
        .bist_done       (bist_done),
        .bist_active     (bist_active),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_background (bist_background),
        .bist_invert     (bist_invert),
        .bist_clear      (bist_clear),
        .fail            (bist_fail),
        .bist_running    (bist_running),
        .bist_ended      (bist_ended),
        .bist_fail       (bist_fail_status)
    );

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Turnaround: 25 cycles after Gt enters the arctangent in a pass that is
    // not the last, lane 0 derotates samples of the next pass, which then
    // follow without a gap. A pass start that waits for a held report or for
    // room in the output FIFO is not judged, nor one that a core reset (of
    // one cycle or more) meets before the check.
    a_turnaround: assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
        $past(angle_valid, 25) && !$past(angle_valid, 26) && !$past(word_output, 25)
        && !$past(report_full, 25) && $past(fifo_space, 25) >= 6'd8
        && {
            $past(reset, 1), $past(reset, 2), $past(reset, 3), $past(reset, 4), $past(reset, 5),
            $past(reset, 6), $past(reset, 7), $past(reset, 8), $past(reset, 9), $past(reset, 10),
            $past(reset, 11), $past(reset, 12), $past(reset, 13), $past(reset, 14), $past(reset, 15),
            $past(reset, 16), $past(reset, 17), $past(reset, 18), $past(reset, 19), $past(reset, 20),
            $past(reset, 21), $past(reset, 22), $past(reset, 23), $past(reset, 24), $past(reset, 25)
        } == 25'd0
        |-> g_lane[0].u_lane.y_valid);

endmodule
