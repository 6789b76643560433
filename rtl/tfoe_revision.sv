// ----------------------------------------------------------------------------
// tfoe_revision.sv
// Revision field of the ID register, as one kept tie cell per bit
// ----------------------------------------------------------------------------
// Each bit of the revision comes from a tie cell of its own, instantiated and
// kept through synthesis like the clock gate, so that the read multiplexer of
// the ID register keeps one input per bit instead of a constant folded into
// its logic. The layout places a spare tie cell of the other value beside
// each one (specification, spare cells), so that a later revision is set by
// metal alone: the bit's net moves from one tie cell to the other.

module tfoe_revision #(
    parameter logic [7:0] REVISION = 8'h01
) (
    output logic [7:0] revision
);

    for (genvar b = 0; b < 8; b++) begin : g_bit
        if (REVISION[b]) begin : g_value
            (* dont_touch *)
            TIEHIx1_ASAP7_75t_R u_tie (
                .H (revision[b])
            );
        end else begin : g_value
            (* dont_touch *)
            TIELOx1_ASAP7_75t_R u_tie (
                .L (revision[b])
            );
        end
    end

endmodule
