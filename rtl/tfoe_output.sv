// ----------------------------------------------------------------------------
// tfoe_output.sv
// Corrected stream packing, output FIFO and report register
// ----------------------------------------------------------------------------

module tfoe_output #(
    parameter int NUM_LANES = 4
) (
    input  logic                        clk,
    input  logic                        reset,
    // clears corr_tvalid and rpt_valid one cycle ahead of reset
    input  logic                        port_reset,
    input  logic                        scan_en,

    input  logic                        sample_valid,
    input  logic [NUM_LANES-1:0][31:0]  sample_data,
    input  logic [7:0]                  stream_tag,
    input  logic                        stream_start,
    output logic [5:0]                  fifo_space,

    input  logic                        report_load,
    input  logic [63:0]                 report_data,
    output logic                        report_full,
    output logic                        report_taken,

    output logic [127:0]                corr_tdata,
    output logic                        corr_tvalid,
    input  logic                        corr_tready,
    output logic                        corr_tlast,
    output logic [7:0]                  corr_tuser,

    output logic [63:0]                 rpt_data,
    output logic                        rpt_valid,
    input  logic                        rpt_ready
);

    // The FIFO holds three tones of eight beats; a tone is filled in place
    // and becomes visible to the output when its last sample is written.
    localparam int FIFO_DEPTH   = 24;
    localparam int TONE_SLOTS   = FIFO_DEPTH / 8;
    localparam int TONE_SAMPLES = 32 / NUM_LANES;
    localparam int COUNT_BITS   = NUM_LANES == 4 ? 3 : 4;
    localparam int LAST_TONE    = 255;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;
    logic samples_valid;
    logic fifo_empty;

    assign unit_enable = reset || port_reset || sample_valid || samples_valid || stream_start || !fifo_empty
                      || corr_tvalid || report_load || rpt_valid || report_taken;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Sample register
    // ------------------------------------------------------------------------

    logic [NUM_LANES-1:0][31:0] samples;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            samples_valid <= 1'b0;
        end else begin
            samples_valid <= sample_valid;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (sample_valid) begin
            samples <= sample_data;
        end
    end

    // ------------------------------------------------------------------------
    // Tone position and commit
    // ------------------------------------------------------------------------

    logic [COUNT_BITS-1:0]           sample_count;
    logic [1:0]                      write_slot;
    logic [7:0]                      tone_count;
    logic [7:0]                      held_tag;
    logic                            commit;

    assign commit = samples_valid && sample_count == COUNT_BITS'(TONE_SAMPLES - 1);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            sample_count <= '0;
            write_slot   <= '0;
            tone_count   <= '0;
        end else begin
            if (stream_start) begin
                sample_count <= '0;
                tone_count   <= '0;
            end else if (samples_valid) begin
                sample_count <= sample_count + 1'b1;
                if (commit) begin
                    tone_count <= tone_count + 8'd1;
                end
            end
            if (commit) begin
                write_slot <= write_slot == 2'(TONE_SLOTS - 1) ? 2'd0 : write_slot + 2'd1;
            end
        end
    end

    always_ff @(posedge unit_clk) begin
        if (stream_start) begin
            held_tag <= stream_tag;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO storage
    // ------------------------------------------------------------------------

    // Word i of beat q in a tone is antenna 4 q + i of the half, which lane
    // (A / 8) mod NUM_LANES delivers in tone cycle 8 ((A / 8) / NUM_LANES) + A mod 8.
    logic [TONE_SLOTS-1:0][7:0][3:0][31:0] storage;
    logic [TONE_SLOTS-1:0][7:0]            tone_tag;
    logic [TONE_SLOTS-1:0]                 tone_last;

    for (genvar t = 0; t < TONE_SLOTS; t++) begin : g_tone
        for (genvar q = 0; q < 8; q++) begin : g_beat
            for (genvar i = 0; i < 4; i++) begin : g_word
                localparam int ANTENNA = 4 * q + i;
                localparam int LANE    = (ANTENNA / 8) % NUM_LANES;
                localparam int CYCLE   = 8 * ((ANTENNA / 8) / NUM_LANES) + ANTENNA % 8;

                always_ff @(posedge unit_clk) begin
                    if (samples_valid && write_slot == 2'(t) && sample_count == COUNT_BITS'(CYCLE)) begin
                        storage[t][q][i] <= samples[LANE];
                    end
                end
            end
        end

        always_ff @(posedge unit_clk) begin
            if (commit && write_slot == 2'(t)) begin
                tone_tag[t]  <= held_tag;
                tone_last[t] <= tone_count == 8'(LAST_TONE);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic [1:0]            read_slot;
    logic [2:0]            read_beat;
    logic                  pop;
    logic [7:0][3:0][31:0] slot_storage;
    logic [7:0]            slot_tag;
    logic                  slot_last;

    // The read slot stops short of 3, where a read past the arrays would be
    // left open to synthesis, so the selection falls back to slot 0.
    always_comb begin
        slot_storage = storage[0];
        slot_tag     = tone_tag[0];
        slot_last    = tone_last[0];
        for (int t = 1; t < TONE_SLOTS; t++) begin
            if (read_slot == 2'(t)) begin
                slot_storage = storage[t];
                slot_tag     = tone_tag[t];
                slot_last    = tone_last[t];
            end
        end
    end

    assign fifo_empty = fifo_space == 6'(FIFO_DEPTH);
    assign pop        = !fifo_empty && (corr_tready || !corr_tvalid);

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            corr_tvalid <= 1'b0;
            corr_tlast  <= 1'b0;
            read_slot   <= '0;
            read_beat   <= '0;
            fifo_space  <= 6'(FIFO_DEPTH);
        end else begin
            if (pop) begin
                corr_tvalid <= 1'b1;
                corr_tlast  <= slot_last && read_beat == 3'd7;
                read_beat   <= read_beat + 3'd1;
                if (read_beat == 3'd7) begin
                    read_slot <= read_slot == 2'(TONE_SLOTS - 1) ? 2'd0 : read_slot + 2'd1;
                end
            end else if (corr_tready) begin
                corr_tvalid <= 1'b0;
            end
            fifo_space <= fifo_space - (commit ? 6'd8 : 6'd0) + (pop ? 6'd1 : 6'd0);
        end
        // Valid falls at the edge before the unit's reset takes effect, so no
        // beat is handed over at an edge at which the unit is in reset.
        if (port_reset) begin
            corr_tvalid <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (pop) begin
            corr_tdata <= slot_storage[read_beat];
            corr_tuser <= slot_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Report register
    // ------------------------------------------------------------------------

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            rpt_valid    <= 1'b0;
            report_taken <= 1'b0;
        end else begin
            report_taken <= rpt_valid && rpt_ready;
            if (report_load) begin
                rpt_valid <= 1'b1;
            end else if (rpt_ready) begin
                rpt_valid <= 1'b0;
            end
        end
        if (port_reset) begin
            rpt_valid <= 1'b0;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (report_load) begin
            rpt_data <= report_data;
        end
    end

    assign report_full = rpt_valid;

endmodule
