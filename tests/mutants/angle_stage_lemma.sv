// ----------------------------------------------------------------------------
// angle_stage_lemma.sv
// Inductive strengthening for the window proofs of mutant 93
// ----------------------------------------------------------------------------
//
// Mutant 93 sets the reset value of stage_valid[STAGE + 1] of the angle
// unit to 1 (the written unit clears it). The window proof compares the
// written unit ("gold") and the mutant ("gate") outside the windows from a
// reset to the first estimate_clear at least 9 cycles after it. Its engine
// found no invariant for the early stages alone, since the false valid
// leaves stage vectors behind that differ until real data overwrite them.
//
// This module states that invariant. prove_survivors.py joins it to the
// miter (add_lemma.py), and its output "bad" is proved never to rise
// together with the miter's own output: the proof then holds for the
// conjunction, so every line below is proved as well as used. With the
// window monitor's count of cycles since the last reset (count, saturating
// at 15) and its window flag:
//
//   L1 the input stage (scaled registers, stage_valid[0]) and the root gate's
//      hold count are equal in both;
//   L2 stage_valid differs at stage j only where the mutant holds the false
//      valid: j = STAGE + 1 + count, inside a window, and with the gate's
//      hold count high enough (hold + count >= 15) that the gate stays open
//      until the false valid has left the pipeline;
//   L3 wherever the written unit holds a valid, the two stage vectors there
//      are equal (the vectors without a valid may differ);
//   L4 tau and nu differ only inside a window, from the cycle after the false
//      valid reached the last stage (count >= 8 - STAGE);
//   L5 estimate_done differs only inside a window, in that cycle
//      (count = 8 - STAGE), with the gate still open.
//
// With these the proof's property is inductive in one step. A lemma set for
// the wrong stage fails at once (entry angle_lemma_wrong in survivors.toml).

module angle_stage_lemma #(
    parameter int STAGE = 0
) (
    input  logic [3:0]        count,
    input  logic              window,

    input  logic [3:0]        hold_gold,
    input  logic [3:0]        hold_gate,
    input  logic [75:0]       scaled_gold,
    input  logic [75:0]       scaled_gate,

    input  logic [8:0]        valid_gold,
    input  logic [8:0]        valid_gate,
    input  logic [8:0][67:0]  vector_gold,
    input  logic [8:0][67:0]  vector_gate,

    input  logic [23:0]       tau_gold,
    input  logic [23:0]       tau_gate,
    input  logic [23:0]       nu_gold,
    input  logic [23:0]       nu_gate,
    input  logic              done_gold,
    input  logic              done_gate,

    output logic              bad
);

    logic [4:0] reach;
    logic       open_enough;
    logic       l1, l2, l3, l4, l5;

    assign reach       = 5'(hold_gold) + 5'(count);
    assign open_enough = reach >= 5'd15;

    assign l1 = hold_gold == hold_gate && scaled_gold == scaled_gate && valid_gold[0] == valid_gate[0];

    always_comb begin
        l2 = 1'b1;
        l3 = 1'b1;
        for (int j = 1; j <= 8; j++) begin
            if (valid_gold[j] != valid_gate[j]) begin
                l2 = l2 && valid_gate[j] && window && open_enough && 32'(count) == j - STAGE - 1;
            end
        end
        for (int j = 0; j <= 8; j++) begin
            if (valid_gold[j]) begin
                l3 = l3 && vector_gold[j] == vector_gate[j];
            end
        end
    end

    assign l4 = (tau_gold == tau_gate && nu_gold == nu_gate) || (window && 32'(count) >= 8 - STAGE);
    assign l5 = done_gold == done_gate || (window && open_enough && 32'(count) == 8 - STAGE);

    assign bad = !(l1 && l2 && l3 && l4 && l5);

endmodule
