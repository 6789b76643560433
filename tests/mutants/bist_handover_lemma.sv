// ----------------------------------------------------------------------------
// bist_handover_lemma.sv
// Inductive strengthening for the sequencer proof of mutant 97
// ----------------------------------------------------------------------------
//
// Mutant 97 inverts the state term of the memory BIST's root enable, so the
// mutant's clock runs at idle and can stop while a march runs. With the
// sequencer the two designs are equal, because the sequencer holds bist_run
// from its grant until two cycles after the march has ended, and the march
// never restarts while finished is set. Signal correspondence proves that
// in one step only where the AIG holds a node for each link of that chain,
// so this module states the links. prove_survivors.py joins it to the miter
// (add_lemma.py), and "bad" is proved never to rise together with the
// miter's output, so every line below is proved as well as used. For the
// written unit ("gold") and the mutant ("gate") alike:
//
//   L1 a march runs only while bist_run is high;
//   L2 drain_ended and bist_done are each high only at idle, with finished
//      and bist_run high, and never together;
//   L3 finished is set only at idle;
//   L4 bist_access and bist_clear are set only with bist_active.
//
// A false L3 (finished only away from idle) fails at once (entry
// bist_lemma_wrong in survivors.toml).

module bist_handover_lemma #(
    parameter bit WRONG = 1'b0
) (
    input  logic [1:0] state_gold,
    input  logic [1:0] state_gate,
    input  logic       run_gold,
    input  logic       run_gate,
    input  logic       finished_gold,
    input  logic       finished_gate,
    input  logic       drain_ended_gold,
    input  logic       drain_ended_gate,
    input  logic       done_gold,
    input  logic       done_gate,
    input  logic       active_gold,
    input  logic       active_gate,
    input  logic       access_gold,
    input  logic       access_gate,
    input  logic       clear_gold,
    input  logic       clear_gate,

    output logic       bad
);

    localparam logic [1:0] IDLE = 2'd0;

    function automatic logic holds(
        input logic [1:0] state,
        input logic       run,
        input logic       finished,
        input logic       drain_ended,
        input logic       done,
        input logic       active,
        input logic       access,
        input logic       clear
    );
        logic l1, l2, l3, l4;
        l1 = state == IDLE || run;
        l2 = (!drain_ended || (state == IDLE && finished && run))
          && (!done || (state == IDLE && finished && run))
          && !(drain_ended && done);
        l3 = WRONG ? !finished || state != IDLE : !finished || state == IDLE;
        l4 = (!access && !clear) || active;
        return l1 && l2 && l3 && l4;
    endfunction

    assign bad = !holds(state_gold, run_gold, finished_gold, drain_ended_gold, done_gold, active_gold,
                        access_gold, clear_gold)
              || !holds(state_gate, run_gate, finished_gate, drain_ended_gate, done_gate, active_gate,
                        access_gate, clear_gate);

endmodule
