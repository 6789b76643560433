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
the lane alone it fails at cycle 87. The counterexample was not traced; the RTL gives a cause:
``comb_start``, which does not open the gate, loads ``z_pointer`` whenever it comes. With the combiner and the sequencer, which issue ``comb_start``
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

None of these ended with a proof: PDR stopped growing its frames (frame 21 after 1,800 s, with
over 17,000 clauses) over the sequencer, the phase generator and the output unit. The entry
``angle_after_reset`` stays in ``tests/mutants/survivors.toml`` as a listed miss.

The proof was then split so that no engine has to carry ``tau`` across the idle time between a
reset and the next user:

==========================  ==================  =====================  ==============  ========
Proof                       Context             Kind                   Result          Wall
==========================  ==================  =====================  ==============  ========
angle_window_s0 to _s3      u_angle_unit        window, 300 s          undecided       350 to 378 s
angle_window_s3             u_angle_unit        window, 1,200 s        equivalent      460 s
angle_window_s0 to _s2      u_angle_unit        window, 1,200 s        undecided       1,262 to 1,286 s
angle_window_s0             u_angle_unit        window, dprove -F 12   undecided       1,425 s
angle_window_s0 to _s2      u_angle_unit        window, 3,000 s        undecided       3,000 s
angle_window_s4 to _s7      u_angle_unit        window, 300 s          equivalent      41 to 50 s
angle_window_early          u_angle_unit        window ending after 4  differs, 9      21 s
sequencer_window            u_sequencer         quiet                  proved          3.7 s
(bound, in _s7)             u_sequencer,        bounded, any state     proved          in _s7
                            u_ingest
==========================  ==================  =====================  ==============  ========

* **Window (A).** Each stage's mutant alone against the written unit, with the outputs compared
  only outside the windows that open with a reset and close with the first ``estimate_clear``
  at least 9 cycles after it (engine: signal correspondence, then dprove). A window that may
  close 4 cycles after the reset lets the false estimate through (``angle_window_early``).
* **Bound (B).** On the sequencer and ingest, from any state: with a reset in one cycle,
  ``take_user`` stays low in the 9 cycles after it; and from a start of zeros in the first 9
  (Yosys ``sat``). A user needs 2,048 beats after a reset. ``estimate_clear`` follows only
  ``take_user``, one cycle later, so the window of A ends at the first clear after its reset.
* **Quiet (C).** On the sequencer: from a reset to the next ``estimate_clear`` the sequencer's
  state is IDLE or SETUP, and ``phase_start``, ``phase_valid`` and ``report_load`` stay low.

The step that joins them: ``tau``, ``nu`` and ``estimate_done`` are read only by the sequencer
(``estimate_done`` in its angle state; ``tau`` and ``nu`` only as the report word, which the
output unit takes on ``report_load``) and by the phase generator (only on ``phase_start`` and
``phase_valid``), as the RTL of the top and of these units shows. By B and C, inside a window no
register outside the angle unit takes a value that depends on them, and by A the angle unit's
outputs are equal outside the windows, given equal inputs. By induction over the cycles every
register outside the angle unit, and so every output of the block, is equal in both designs.
**Mutant 93 is proved equivalent if it lies in stages 3 to 7** (A for each of them, B, C and the
step). For stages 0 to 2, A ended undecided: the false valid then runs through more stages, whose
vectors differ from the written unit's until real data overwrite them, and the engine found no
invariant for that in the time given (also with induction 12 cycles deep). The check prints the
statement but not which stage its mutant changes, so mutant 93 as drawn is not proved, and the
entries ``angle_window_s0`` to ``_s2`` are listed misses of ``make mutant-proofs``.

The window proof of stages 0 to 2 was then given the invariant that its engine had not found.
``angle_stage_lemma.sv`` states it as lemmas on the state of both units, in terms of the window
monitor's count of cycles since the last reset and its window flag, and ``add_lemma.py`` ORs
their failure into the miter's output. The lemmas are therefore proved from a start of zeros
together with the miter, and they assume nothing. For the mutant of stage ``k``:

=====  ==========================================================================================
Lemma  Statement
=====  ==========================================================================================
L1     The scaled registers, ``stage_valid[0]`` and the root gate's hold count are equal.
L2     ``stage_valid[j]`` differs only where the mutant holds the false valid: ``j = k + 1 +
       count``, inside a window, with hold count plus count at least 15, so that the gate stays
       open until the false valid has left the pipeline.
L3     Where the written unit holds a valid, the two stage vectors are equal.
L4     ``tau`` and ``nu`` differ only inside a window, with count at least ``8 - k``.
L5     ``estimate_done`` differs only inside a window, at count ``8 - k``, with the gate open.
=====  ==========================================================================================

With them the property is inductive: the written unit's valids are a subset of the mutant's,
each loaded vector comes from an equal vector, and the clear that closes a window (at a count of
9 or more) finds the false valid gone and clears ``tau`` and ``nu`` in both. PDR, after signal
correspondence, proved each stage in 66 to 132 s with an invariant of 1,127 to 1,394 clauses. The
lemmas of stage 0 joined to the mutant of stage 1 fail in cycle 1, the first cycle after a reset,
as they must (``angle_lemma_wrong``). ``angle_lemma_s7`` also proves the bound B.

==========================  ==================  ==============================  ==============  ========
Proof                       Context             Kind                            Result          Wall
==========================  ==================  ==============================  ==============  ========
angle_lemma_s0 to _s7       u_angle_unit        window with lemmas, PDR         equivalent      66 to 132 s
angle_lemma_wrong           u_angle_unit        lemmas of stage 0, mutant of 1  differs, 1      15 to 20 s
==========================  ==================  ==============================  ==============  ========

The wall times span three runs: the run of every entry at commit 8285f20 (section 5) and two
earlier runs of the lemma entries on the same scripts, which differed from that commit only in
comments and in the order in which entries start. **Mutant 93 is equivalent in every stage** (A
by the lemma entries, B, C and the step above), and so as drawn. The plain window entries of
stages 0 to 2 stay in the configuration as listed misses.

5. Summary
==========

================  ============================================  ==================================
Mutant            Answer                                        Proof
================  ============================================  ==================================
95 (control)      equivalent                                    bist_sequencer
2 (all)           equivalent                                    lane_gate_context and the step
                                                                of section 3
93 (control)      equivalent                                    angle_lemma_s0 to _s7,
                                                                sequencer_window, the bound and
                                                                the step of section 4
================  ============================================  ==================================

``make mutant-proofs`` runs the entries of ``tests/mutants/survivors.toml``. Its run on the
entries of commit e500d01 took 20 minutes on four jobs and ended with 5 of 6 as expected, the
miss being ``angle_after_reset`` (undecided after 1,180 s)::

    bist_alone         95 differs     differs     ... 5.9   an output differs in cycle 2
    bist_sequencer     95 equivalent  equivalent  ... 7.8
    angle_alone        93 differs     differs     ... 13.1  an output differs in cycle 11
    angle_after_reset  93 equivalent  undecided   ... 1179.5   MISS
    lane_gate_alone     2 differs     differs     ... 285.3 an output differs in cycle 87
    lane_gate_context   2 equivalent  equivalent  ... 126.5
    CHECK mutant_proofs FAIL 5 of 6 proofs as expected

The run of every entry at commit 6b4a67c took 33 minutes on four jobs, beside five other proof
runs, and ended with 12 of 16 as expected; its four misses are the undecided entries::

    bist_alone          95 differs     differs     ...    7.7   an output differs in cycle 2
    bist_sequencer      95 equivalent  equivalent  ...    9.0
    angle_alone         93 differs     differs     ...   15.1   an output differs in cycle 11
    angle_window_s0     93 equivalent  undecided   ... 1293.4   MISS
    angle_window_s1     93 equivalent  undecided   ... 1286.1   MISS
    angle_window_s2     93 equivalent  undecided   ... 1263.3   MISS
    angle_window_s3     93 equivalent  equivalent  ...  537.1
    angle_window_s4     93 equivalent  equivalent  ...   58.9
    angle_window_s5     93 equivalent  equivalent  ...   52.2
    angle_window_s6     93 equivalent  equivalent  ...   45.6
    angle_window_s7     93 equivalent  equivalent  ...   49.3
    angle_window_early  93 differs     differs     ...   16.9   an output differs in cycle 9
    sequencer_window    93 equivalent  equivalent  ...    3.7
    angle_after_reset   93 equivalent  undecided   ... 1227.1   MISS
    lane_gate_alone      2 differs     differs     ...  334.5   an output differs in cycle 87
    lane_gate_context    2 equivalent  equivalent  ...  153.9
    CHECK mutant_proofs FAIL 12 of 16 proofs as expected

The entries of the other attempts above were run from copies of that file with other contexts
or engines. The five quick entries of that commit ran in CI (711 s for the whole CI run from a fresh clone at
6b4a67c).

The run of every entry at commit 8285f20 took 21 minutes on six jobs and ended with 21 of 25 as
expected. Its four misses are the undecided entries that stay listed, and every entry that
answers a survivor gave its result::

    bist_alone           95 differs     differs     ...    4.5   an output differs in cycle 2
    bist_sequencer       95 equivalent  equivalent  ...   13.6
    angle_alone          93 differs     differs     ...   19.4   an output differs in cycle 11
    angle_window_s0      93 equivalent  undecided   ... 1279.9   MISS
    angle_window_s1      93 equivalent  undecided   ... 1273.4   MISS
    angle_window_s2      93 equivalent  undecided   ... 1258.1   MISS
    angle_window_s3      93 equivalent  equivalent  ...  473.6
    ...
    angle_lemma_s0       93 equivalent  equivalent  ...   66.6
    angle_lemma_s1       93 equivalent  equivalent  ...   78.7
    angle_lemma_s2       93 equivalent  equivalent  ...   82.1
    angle_lemma_s3       93 equivalent  equivalent  ...  103.8
    angle_lemma_s4       93 equivalent  equivalent  ...  118.6
    angle_lemma_s5       93 equivalent  equivalent  ...  102.0
    angle_lemma_s6       93 equivalent  equivalent  ...  128.3
    angle_lemma_s7       93 equivalent  equivalent  ...  102.3
    angle_lemma_wrong    93 differs     differs     ...   18.1   an output differs in cycle 1
    angle_window_early   93 differs     differs     ...   17.6   an output differs in cycle 9
    sequencer_window     93 equivalent  equivalent  ...    3.1
    angle_after_reset    93 equivalent  undecided   ... 1209.7   MISS
    lane_gate_alone       2 differs     differs     ...  323.2   an output differs in cycle 87
    lane_gate_context     2 equivalent  equivalent  ...  139.8
    CHECK mutant_proofs FAIL 21 of 25 proofs as expected

CI runs the 16 entries that answer the survivors, with their failing contexts
(``make mutant-proofs-quick``): 16 of 16 as expected in 8.1 minutes on four jobs, before the
longest entries were made to start first.

6. Revision 2
=============

Revision 2 adds one register to the angle unit, ``zero_correlation``, and one output that the
sequencer places in the report word. The mutant check on that RTL (run mutants_rev2, record
``runs/zero_correlation_tests.rst``) leaves the same three survivors, mutant 93 on line 180 of the
angle unit, which grew by one port line.

The first run of ``make mutant-proofs-quick`` on it failed every entry at elaboration::

    bist_alone    95 differs  error  ...  0.2  MISS  Yosys could not read the gold RTL (see gold.read.log)
    rtl/tfoe_revision.sv:21:13: error: unknown module 'TIEHIx1_ASAP7_75t_R'

The cell stubs of ``prove_survivors.py`` lacked the tie cells that carry the ``ID`` revision,
which the RTL has held since commit 7fbd1fd. With the two stubs added, the 16 quick entries give
16 of 16 as expected in 7.2 minutes on four jobs, with the lemmas of section 4 unchanged::

    bist_alone           95 differs     differs     ...    7.4   an output differs in cycle 2
    bist_sequencer       95 equivalent  equivalent  ...   10.7
    angle_alone          93 differs     differs     ...   15.3   an output differs in cycle 11
    angle_lemma_s0       93 equivalent  equivalent  ...   82.9
    angle_lemma_s1       93 equivalent  equivalent  ...   87.8
    angle_lemma_s2       93 equivalent  equivalent  ...   97.4
    angle_lemma_s3       93 equivalent  equivalent  ...  142.6
    angle_lemma_s4       93 equivalent  equivalent  ...  131.0
    angle_lemma_s5       93 equivalent  equivalent  ...  107.9
    angle_lemma_s6       93 equivalent  equivalent  ...  101.9
    angle_lemma_s7       93 equivalent  equivalent  ...  137.6
    angle_lemma_wrong    93 differs     differs     ...   22.8   an output differs in cycle 1
    angle_window_early   93 differs     differs     ...   21.4   an output differs in cycle 9
    sequencer_window     93 equivalent  equivalent  ...    4.7
    lane_gate_alone       2 differs     differs     ...  328.4   an output differs in cycle 67
    lane_gate_context     2 equivalent  equivalent  ...  184.0
    CHECK mutant_proofs PASS 16 of 16 proofs as expected

The lemma entries compare the new output with the others outside the windows. The false valid of
the mutant can carry a stale zero mark to the last stage, so inside a window the flag may differ
as ``tau`` and ``nu`` do, and the clear that closes the window clears it in both. A first run
with a sixth lemma stating this (as L4 does for ``tau`` and ``nu``) also gave 16 of 16. PDR found
that invariant without it, so the lemma module was left as it was.

The step of section 4 extends to the flag: ``zero_correlation`` is read only by the sequencer, as
bit 58 of the report word that the output unit takes on ``report_load``, which the quiet entry C
holds low from a reset to the next clear. Mutant 93 is therefore equivalent in every stage on
revision 2 as well. The plain window entries and ``angle_after_reset`` were not run again.
