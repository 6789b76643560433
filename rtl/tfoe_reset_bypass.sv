// ----------------------------------------------------------------------------
// tfoe_reset_bypass.sv
// Test-mode bypass of a reset synchronizer, as kept library cells
// ----------------------------------------------------------------------------
// reset_out = test_mode ? !reset_n_in : !sync_reset_n
//
// The multiplexer is one AND-OR-invert cell, instantiated and kept through
// synthesis like the clock gate, so that the raw reset reaches only this cell
// and its synchronizer. Written as logic, synthesis merged the bypass into the
// registers' reset gates, where the raw reset survived as a redundant term
// (design review R15). With test_mode at 0 the cell's first product is 0 and
// the raw reset has no path through it.

module tfoe_reset_bypass (
    input  logic test_mode,
    input  logic reset_n_in,
    input  logic sync_reset_n,
    output logic reset_out
);

    logic test_mode_n;

    (* dont_touch *)
    INVx1_ASAP7_75t_R u_test_mode_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    // Y = !(A1 & A2 | B1 & B2)
    (* dont_touch *)
    AOI22x1_ASAP7_75t_R u_mux (
        .A1 (test_mode),
        .A2 (reset_n_in),
        .B1 (test_mode_n),
        .B2 (sync_reset_n),
        .Y  (reset_out)
    );

endmodule
