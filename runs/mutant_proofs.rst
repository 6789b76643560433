.. ----------------------------------------------------------------------------
.. mutant_proofs.rst
.. Proofs of the three surviving mutants
.. ----------------------------------------------------------------------------

=====================================
Proofs of the three surviving mutants
=====================================

1. Runs
=======

The sign-off mutant check leaves three survivors on the RTL of commit 45db5df (runs
bypass_mutants, signoff_release and both release runs). Its own proof that a mutant changes no
output ends undecided on the whole block within its time, so each survivor was proved here over
the units through which it acts, with ``make mutant-proofs`` (``tests/mutants``). Every attempt
is listed, with its context (the instances kept; every other unit is cut out), its engine, its
result and its wall time. The runs shared the machine with the second release run (11 threads)
and with each other, on one thread each.

A result of ``differs`` gives the first cycle, from a start of zeros, in which an output of the
context differs. ``undecided`` means that the engine ended, or was ended, with neither a proof
nor a difference.

2. Mutant 95: BIST root enable
==============================

``'state != STATE_IDLE' inverted in the root clock enable of u_memory_bist`` (rtl/tfoe_memory_bist.sv,
line 62). The gate then opens at idle and closes in a running BIST whenever none of the other
terms holds.

==================  ==========================  ========  ======================  ========
Proof               Context                     Engine    Result                  Wall
==================  ==========================  ========  ======================  ========
bist_alone          u_memory_bist               dprove    differs, cycle 2        5.6 s
bist_sequencer      u_memory_bist, u_sequencer  dprove    equivalent              7.2 s
==================  ==========================  ========  ======================  ========

Alone, ``bist_run`` high for one cycle starts a BIST whose clock then stops in its clear state.
The sequencer holds ``bist_run`` (its ``bist_running``) from the grant until ``bist_done``, and
with it in the context the two designs are proved equal: dprove's register correspondence left
462 of 486 registers, and one step of induction proved the rest. **Mutant 95 is equivalent.**

3. Mutant 2: correlation hold of lane 1
=======================================

``'correlation_hold != 7'd0' stuck at 1 as the condition of the decrement`` (rtl/tfoe_lane.sv,
line 163, in ``g_lane[1].u_lane``). The hold counter wraps from 0 to 127 instead of stopping.

==================  ==========================  ===========  ============  ======================  ========
Proof               Context                     Kind         Engine        Result                  Wall
==================  ==========================  ===========  ============  ======================  ========
lane_hold           g_lane[1].u_lane            equivalence  dprove        undecided               4,833 s
lane_gate_alone     g_lane[1].u_lane            gate         dprove        undecided               3,029 s
lane_gate_alone     g_lane[1].u_lane            gate         pdr           differs, cycle 87       343 s
lane_gate_context   g_lane[1].u_lane,           gate         dprove        stopped after 60 min    --
                    u_combiner, u_sequencer
lane_gate_context   g_lane[1].u_lane,           gate         pdr           proved                  152 s
                    u_combiner, u_sequencer
==================  ==========================  ===========  ============  ======================  ========

The gate entries prove a property of the RTL as written: no register behind lane 1's correlation
gate would change in a cycle where that gate is closed and the lane gate above it is open. On
the lane alone it fails at cycle 87, since ``comb_start``, which does not open the gate, loads
``z_pointer`` whenever it comes. With the combiner and the sequencer, which issue ``comb_start``
within the gate's hold of the lane's last activity, the property holds (an invariant of 46
clauses).

The mutant's gate opens in every cycle in which the written gate opens. Written ``h`` for the
written counter and ``m`` for the mutant's: both load 56 on a reset or a request; while ``h`` is
not zero both count down together, so ``h != 0`` implies ``m = h != 0``; and at zero ``h`` stays
while ``m`` wraps. So in every cycle either both gates open, or only the mutant's opens, in which
case, by the proved property, no register behind it changes. The registers outside the gate are
the same in both, so by induction over the cycles every register but the counter, and so every
output, is equal. **Mutant 2 is equivalent**, by the proved property and this step.

4. Mutant 93: reset value of the angle unit's stage valid
=========================================================

``bit 0 of a constant inverted in 'stage_valid[s + 1] <= 1'b0;'`` (rtl/tfoe_angle_unit.sv, line
179). The statement stands in a loop over the eight CORDIC stages; the proofs mutate stage 7
(``stage_valid[8]``) unless named ``_s0`` (``stage_valid[1]``).

==========================  =====================================  ============  ======================  ========
Proof                       Context                                Engine        Result                  Wall
==========================  =====================================  ============  ======================  ========
angle_alone                 u_angle_unit                           dprove        differs, cycle 11       13.0 s
angle_context_s0, _s7       u_angle_unit, u_sequencer, u_ingest    dprove        differs, cycles 9, 11   14 s
angle_wide_s0, _s7          the above, u_phase_generator,          dprove        undecided               2,448 s,
                            u_output                                                                     2,138 s
(reduced miter of _s7)      as angle_wide_s7                       pdr, scorr    undecided               1,800 s
                                                                   16 + pdr,
                                                                   int
angle_reset_s0, _s7         u_angle_unit, u_sequencer,             dprove        undecided               1,678 s,
                            u_phase_generator, u_output,                                                 1,206 s
                            after reset (9 cycles)
angle_after_reset_pdr       as angle_reset_s7                      pdr           undecided               1,832 s
==========================  =====================================  ============  ======================  ========

Alone, the mutated stage carries a false valid out of a reset, and the unit adds a false angle
to ``tau`` or ``nu`` and may raise ``estimate_done`` (cycle 11). With the sequencer and ingest, the
false ``tau`` reaches the phase generator and the report word at the context's edge (cycles 9 and
11), where the sequencer does not yet use it. With the phase generator and the output unit in the
context no difference was found, and no proof ended either.

The after-reset entries count only runs in which the sequencer takes no user within 9 cycles of
a reset. That bound was proved on the sequencer and ingest from any state, and from a start of
zeros (Yosys ``sat``, 10 cycles): a user needs 2,048 beats after a reset, and the false values
leave the unit within 8 cycles of it, so the clear at the next user's start removes them before
anything reads ``tau`` or ``nu``.

No entry for this mutant ended with a proof. PDR stopped growing its frames (frame 21 after
1,800 s, with over 17,000 clauses), so the search for an invariant over the sequencer, the
phase generator and the output unit did not converge in the time given. **Mutant 93 is not
proved**; the argument of the testbench README, section 8, stands unproved, and the entry
``angle_after_reset`` of ``tests/mutants/survivors.toml`` is a listed miss of ``make
mutant-proofs``.

5. Summary
==========

================  ======================================  =============================
Mutant            Answer                                  Proof
================  ======================================  =============================
95 (control)      equivalent                              bist_sequencer
2 (all)           equivalent                              lane_gate_context and the step
                                                          of section 3
93 (control)      not proved                              --
================  ======================================  =============================

``make mutant-proofs`` runs the entries of ``survivors.toml``: bist_alone, bist_sequencer,
angle_alone, angle_after_reset (dprove, 900 s), lane_gate_alone and lane_gate_context (pdr). The
entries of the attempts above that are not among them were run from copies of that file with
other contexts or engines.
