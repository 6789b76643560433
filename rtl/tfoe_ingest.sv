// ----------------------------------------------------------------------------
// tfoe_ingest.sv
// Snapshot stream sink with framing check
// ----------------------------------------------------------------------------

module tfoe_ingest (
    input  logic         clk,
    input  logic         reset,
    // clears snap_tready one cycle ahead of reset
    input  logic         port_reset,
    input  logic         scan_en,

    input  logic [255:0] snap_tdata,
    input  logic         snap_tvalid,
    output logic         snap_tready,
    input  logic         snap_tlast,
    input  logic [7:0]   snap_tuser,

    input  logic         ingest_allowed,
    input  logic         ingest_snapshot,
    output logic         ingest_active,
    output logic         user_complete,
    output logic         user_snapshot,
    output logic [7:0]   user_tag,
    output logic         user_dropped,

    output logic         write_valid,
    output logic         write_snapshot,
    output logic [2:0]   write_group,
    output logic [7:0]   write_address,
    output logic [255:0] write_data
);

    localparam logic [10:0] LAST_BEAT = 11'd2047;

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    logic unit_enable;
    logic unit_clk;

    assign unit_enable = reset || port_reset || snap_tready || ingest_allowed || ingest_active;

    tfoe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // ------------------------------------------------------------------------
    // Handshake and user boundary
    // ------------------------------------------------------------------------

    // Only the handshake bits decide the next ready, because a user boundary
    // must be known in the cycle of its last beat to keep ready registered.
    logic accept;
    logic in_user;
    logic in_user_next;
    logic target_snapshot;
    logic user_snapshot_held;

    assign accept       = snap_tvalid && snap_tready;
    assign in_user_next = accept ? !snap_tlast : in_user;

    // Ready falls at the edge before the unit's reset takes effect, so no beat
    // is accepted at an edge at which the unit is in reset.
    always_ff @(posedge unit_clk) begin
        if (reset) begin
            in_user <= 1'b0;
        end else begin
            in_user <= in_user_next;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (reset || port_reset) begin
            snap_tready <= 1'b0;
        end else begin
            snap_tready <= in_user_next || ingest_allowed;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (!in_user_next) begin
            target_snapshot <= ingest_snapshot;
        end
        if (accept && !in_user) begin
            user_snapshot_held <= target_snapshot;
        end
    end

    // ------------------------------------------------------------------------
    // Input register and beat index
    // ------------------------------------------------------------------------

    logic         beat_valid;
    logic         beat_first;
    logic         beat_last;
    logic         beat_snapshot;
    logic [10:0]  beat_index;
    logic [7:0]   beat_tag;
    logic [255:0] beat_data;
    logic [11:0]  next_index;
    logic [11:0]  index_base;

    // The index stops at 2048 for the rest of a long user, so those beats
    // are not written and none of them can pass for beat 2047.
    assign index_base = in_user ? next_index : 12'd0;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            beat_valid  <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            beat_valid  <= accept;
            write_valid <= accept && !index_base[11];
        end
    end

    always_ff @(posedge unit_clk) begin
        if (accept) begin
            beat_first    <= !in_user;
            beat_last     <= snap_tlast;
            beat_index    <= index_base[10:0];
            beat_snapshot <= in_user ? user_snapshot_held : target_snapshot;
            beat_tag      <= snap_tuser;
            next_index    <= index_base[11] ? index_base : index_base + 12'd1;
        end
    end

    // The data word is taken in every cycle in which the port is ready, and
    // read only under write_valid, which follows an accepted beat. Its clock
    // gates then need no input port in their enable: with snap_tvalid there,
    // the input budget and the spread of the 256 bits along the south edge
    // missed the gates' setup by 69 ps at 666.7 ps.
    always_ff @(posedge unit_clk) begin
        if (snap_tready) begin
            beat_data <= snap_tdata;
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot write, beat n at address n / 8 of group n mod 8
    // ------------------------------------------------------------------------

    assign write_snapshot = beat_snapshot;
    assign write_group    = beat_index[2:0];
    assign write_address  = beat_index[10:3];
    assign write_data     = beat_data;

    // ------------------------------------------------------------------------
    // Framing check
    // ------------------------------------------------------------------------

    logic [7:0] first_tag;
    logic       tag_changed;
    logic       beat_tag_changed;
    logic       user_end;
    logic       well_formed;

    assign beat_tag_changed = !beat_first && (tag_changed || beat_tag != first_tag);
    assign user_end         = beat_valid && beat_last;
    assign well_formed      = beat_index == LAST_BEAT && !beat_tag_changed;

    always_ff @(posedge unit_clk) begin
        if (beat_valid) begin
            tag_changed <= beat_tag_changed;
            if (beat_first) begin
                first_tag <= beat_tag;
            end
        end
    end

    // ------------------------------------------------------------------------
    // User events
    // ------------------------------------------------------------------------

    // Completion waits one more cycle than the drop, so that the last word
    // has passed the snapshot buffer's column register into the macro.
    logic       end_pending;
    logic       end_complete;
    logic       end_snapshot;
    logic [7:0] end_tag;

    always_ff @(posedge unit_clk) begin
        if (reset) begin
            end_pending   <= 1'b0;
            user_complete <= 1'b0;
            user_dropped  <= 1'b0;
            ingest_active <= 1'b0;
        end else begin
            end_pending   <= user_end;
            user_complete <= end_pending && end_complete;
            user_dropped  <= end_pending && !end_complete;
            ingest_active <= in_user_next || accept || user_end || end_pending;
        end
    end

    always_ff @(posedge unit_clk) begin
        if (user_end) begin
            end_complete <= well_formed;
            end_snapshot <= beat_snapshot;
            end_tag      <= beat_first ? beat_tag : first_tag;
        end
        if (end_pending) begin
            user_snapshot <= end_snapshot;
            user_tag      <= end_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A written word is the beat accepted in the cycle before
    a_write_data_accepted: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        write_valid |-> $past(accept) && write_data == $past(snap_tdata));

endmodule
