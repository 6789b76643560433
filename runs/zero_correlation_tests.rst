.. ----------------------------------------------------------------------------
.. zero_correlation_tests.rst
.. Zero-correlation flag and revision 2: test runs
.. ----------------------------------------------------------------------------

================================================
Zero-correlation flag and revision 2: test runs
================================================

1. Change
=========

Revision 2 reports in bit 58 of the report (``ZERO_CORRELATION``) whether Gt or Gs of any pass of
the user had both parts zero, so that the angle unit took its angle as 0. A user with no energy
on any antenna reported a zero estimate in release 1.2 that could not be told from a true zero
offset (design review finding R22). ``ID`` reads revision 2. The change is made in metal on the
release 1.2 layout, so the RTL change is kept to the signals below.

=========================================  =======================  =========================================
Signal                                     Module                   Change
=========================================  =======================  =========================================
``zero_correlation`` (register, 1 bit)     ``tfoe_angle_unit``      new, behind the unit's root gate, cleared
                                                                    on ``reset`` or ``estimate_clear``, set on
                                                                    ``final_valid`` with the zero mark of
                                                                    ``stage_vector[8]``
``zero_correlation`` (output, input)       angle unit, sequencer    new port of each, wired in ``tfoe``
``report_data[58]``                        ``tfoe_sequencer``       the flag, was 0
``rpt_data[58]``                           ``tfoe_output``          unchanged flop, loaded on ``report_load``
``REVISION``                               ``tfoe_register_file``   ``8'h02``, into the kept tie cells
=========================================  =======================  =========================================

No clock gate, block port or other register was added. Two assertions in the angle unit hold
the rule: ``a_zero_from_input`` (the flag rises only 11 cycles after a zero Gt or Gs enters) and
``a_zero_until_clear`` (it falls only at a clear or reset). The commits are 6299e8d (model and
cases), 428f9a0 (RTL), 4af9990 (testbench), 3e7b2ac (unit tests) and 5fb8236 (mutant proofs).

2. Order of the report load and the clear
=========================================

The report must keep the flag of its own user while the next user's passes run. The sequencer
and the output unit already give that order, so no register was added for it:

* ``report_load`` is set when the sequencer leaves its report state, two cycles after
  ``estimate_done``, and the report register takes ``report_data`` (tau, nu and the flag) at the
  end of that cycle. The last final result of the user (its Gs) has set the flag three cycles
  before.
* ``estimate_clear`` is set only when the sequencer takes a user in its idle state, so it comes in
  the cycle after ``report_load`` at the earliest, and clears tau, nu and the flag one edge after
  the report register has taken them.
* The report register is loaded only on ``report_load``, and the sequencer starts no last pass,
  and so loads no report, while ``rpt_valid`` is high (the pass start that waits for a held report
  in ``tfoe``). The next user's earlier passes change the flag in the angle unit, not in
  ``rpt_data``.

A probe of the RTL in the simulator, in the backpressure run, shows the order (cycles of the
probe's own count)::

    PROBE 153866 final Gs (zero mark 1)
    PROBE 153867 estimate_done, flag 1
    PROBE 153869 report_load, report_data 0788000000000000
    PROBE 153870 estimate_clear, flag 1
    PROBE 153871 flag now 0, rpt_valid 1 rpt_data 0788000000000000
    ...
    PROBE 197273 flag now 1, rpt_valid 1 rpt_data 0333785a752f35a5

3. Runs
=======

Each new test was run on the RTL of commit 7fbd1fd (release 1.2, revision 1, no flag) and on the
RTL of revision 2, both with the testbench of revision 2. The runs below were made. The
Verilator builds outside sign-off used the same RTL, SRAM models and kit cell models as the
testbench README gives.

====================  ===================================================  ==============================
Run                   RTL and testbench                                    Result
====================  ===================================================  ==============================
bench_rev2            ``make bench-signoff`` at 5fb8236                    12 of 12 runs pass
rev2_verilator        revision 2, own Verilator build                      12 of 12 pass
rev2_sim              revision 2, the simulator                            12 of 12 pass
lanes4_verilator      revision 2 with ``NUM_LANES`` 4                      12 of 12 pass, 14,621 cycles
v1_2_verilator        RTL of 7fbd1fd                                       0 of 12 pass
v1_2_sim              RTL of 7fbd1fd, backpressure and registers runs      both fail
v1_2_rev2_verilator   RTL of 7fbd1fd with only ``REVISION`` 2              6 of 12 pass
live_flag_verilator   revision 2, ``rpt_data[58]`` loaded every cycle      10 of 12 pass
old_bench_rev2_sim    testbench and cases of 7fbd1fd on revision 2         passes and registers runs fail
reserved59_sim        revision 2, bit 59 driven with the flag              passes run fails
bad_set_sim           revision 2, flag set by every final result           backpressure run fails
bad_clear_sim         revision 2, flag also cleared at ``estimate_done``   backpressure run fails
mutants_rev2          ``make function-signoff`` at 3e7b2ac                 29 of 30, 18 of 20
====================  ===================================================  ==============================

The fallback of the testbench matters for reading v1_2_verilator. A wrong ``ID`` makes it take
four lanes, so on release 1.2's RTL the schedule checks and the timing of the held reports fail
as well. The run v1_2_rev2_verilator sets only the revision, so that the remaining failures are
those of the flag.

4. Results
==========

The table gives each new test, where it runs, and its result on both RTLs.

===============================  ===============================  ========================  ==============
Test                             Runs                             Release 1.2 RTL           Revision 2 RTL
===============================  ===============================  ========================  ==============
User 7, no energy                backpressure (set 0 and set 1),  fails, 4 reports          passes
                                 malformed (2), reset_reg (3)
User 8, Gs alone zero            the same runs                    fails, 4 reports          passes
User 6, Gt zero in pass 0        passes (0), reset_both (1),      fails, 3 reports          passes
                                 malformed (2)
Report held over the next        backpressure, both seeds         fails, flag of the held   passes
user's passes                                                     reports 7 and 8
``ID`` read with revision 2      every run, registers explicitly  fails, 12 of 12 runs      passes
Reserved bits [63:59]            every report                     passes (nothing set)      passes
===============================  ===============================  ========================  ==============

Only one correlation zero can be built, and the model shows it for both. User 8 has its second
symbol blanked, so As and Gs are zero in every pass while Gt is not (``--dump 8``, set 0)::

    gt 0 606607438 -501797432
    gs 0 0 0
    zero 0 0 1
    report 0799000000e3d75d

User 6, on even RB-pairs only, has Gt zero in the first pass at lag 1 and Gs nonzero, and
nonzero Gt later (``--dump 6``, set 0: ``gt 0 0 0``, ``gs 0 761741312 -1048428544``, report
``0777d9992d170a0e``). The flag there is kept from the first pass to the report.

Lines of v1_2_verilator, backpressure run::

    FAIL registers at 286.618 ns (core cycle 387): ID reads 0x7f0e0102, expected 0x7F0E0202 or 0x7F0E0204
    FAIL zero_correlation at 119333.140 ns (core cycle 161261): user 7 (tag 0x88, set 0): ZERO_CORRELATION 0, expected 1 (timing 000000, frequency 000000)
    FAIL zero_correlation at 153097.120 ns (core cycle 206888): user 8 (tag 0x99, set 0): ZERO_CORRELATION 0, expected 1 (timing e3d75d, frequency 000000)
    BENCH FAIL 7 check failures in run backpressure

Lines of v1_2_verilator, registers run::

    FAIL registers at 362.946 ns (core cycle 490): ID with revision 2 (0x0000) reads 0x7f0e0102, expected 0x7f0e0204 under mask 0xffffffff

Lines of v1_2_rev2_verilator (failures of the flag alone)::

    malformed:  FAIL zero_correlation ... user 6 (tag 0x77, set 2): ZERO_CORRELATION 0, expected 1 (timing 170a02, frequency d9992d)
    reset_reg:  FAIL zero_correlation ... user 8 (tag 0x99, set 3): ZERO_CORRELATION 0, expected 1 (timing e3d72f, frequency 000000)
    passes:     FAIL zero_correlation ... user 6 (tag 0x77, set 0): ZERO_CORRELATION 0, expected 1 (timing 170a0e, frequency d9992d)
    reset_both: FAIL zero_correlation ... user 6 (tag 0x77, set 1): ZERO_CORRELATION 0, expected 1 (timing 170a1a, frequency d9b318)

Lines of bench_rev2, backpressure runs::

    NOTE report of user 7 (tag 0x88, set 0) held, and the next valid 9412 core cycles after it was taken (last pass 9412)
    NOTE report of user 2 (tag 0x33, set 0) held, and the next valid 9412 core cycles after it was taken (last pass 9412)
    NOTE report of user 8 (tag 0x99, set 1) held, and the next valid 9412 core cycles after it was taken (last pass 9412)
    NOTE report of user 4 (tag 0x55, set 1) held, and the next valid 9380 core cycles after it was taken (last pass 9412)
    BENCH PASS

The held-report test is meant to catch a flag that is not taken with its report. On
live_flag_verilator, whose report bit 58 follows the unit's flag in every cycle, both
backpressure runs fail and the other ten pass::

    FAIL report at 113865.280 ns (core cycle 153872): rpt_data changed from 0788000000000000 to 0388000000000000 while rpt_ready was low
    FAIL report at 145982.760 ns (core cycle 197274): rpt_data changed from 0333785a752f35a5 to 0733785a752f35a5 while rpt_ready was low

The assertions fail in the simulator on copies of the RTL whose flag is set by every final result
(bad_set_sim, line 248, ``a_zero_from_input``) or is also cleared at ``estimate_done``
(bad_clear_sim, line 252, ``a_zero_until_clear``)::

    ERROR: build/rtl_bad_set/tfoe_angle_unit.sv:248: [ProcAssertFail] concurrent assertion failed
    ERROR: build/rtl_bad_clear/tfoe_angle_unit.sv:252: [ProcAssertFail] concurrent assertion failed

With the assertions dropped, the first copy fails the backpressure and reset_both runs at the
report compare. A copy whose flag is not cleared at ``estimate_clear`` fails the backpressure run
(user 2 after user 7). A copy whose flag has no reset passes both, because a clear comes before
any report after a reset.

5. Testbench difference from release 1.2
========================================

``git diff 7fbd1fd -- tb/`` changes ``tb/tfoe_tb.sv`` by 94 lines added and 8 removed, and
``tb/README.rst``. The removed lines of the testbench are these, each replaced:

* ``USERS`` is 9, for the two users added to the cases.
* The reserved check reads ``rpt_data[63:59]`` against 0, where it read ``[63:58]``.
* The revision expected in ``ID`` is 2 in all four places that check it: the lane read at the
  start of every run, the read after a write in the registers run, the withdrawn reads of the
  reset_core run and the reads before each reset in test mode.

Everything else is added. A ``zero_correlation`` check compares bit 58 of each report with the
model's and names the user, beside the existing compare of the whole report. The registers run
reads ``ID`` first among the reset values. The task ``hold_report_over_passes`` holds a report
while the next user's passes run and checks that they did (testbench README, section 4.4). Both
backpressure runs end with three more users and two held reports. The malformed run ends with
users 7 and 8 under set 2, and the reset_reg run with users 8 and 7 under set 3, each followed by
a ``USERS_DONE`` read. Every other check of release 1.2 is kept as it was.

The two edited checks were seen to fail. The testbench of 7fbd1fd with its own cases on the RTL
of revision 2 (old_bench_rev2_sim) fails both::

    FAIL registers at 284.748 ns (core cycle 384): ID reads 0x7f0e0202, expected 0x7F0E0102 or 0x7F0E0104
    FAIL report at 139658.720 ns (core cycle 188728): user 6 (tag 0x77, set 0): reserved bits 0x01

The new reserved check fails on a copy of the RTL that drives bit 59 with the flag
(reserved59_sim, passes run)::

    FAIL report at 139658.720 ns (core cycle 188728): user 6 (tag 0x77, set 0): reserved bits 0x01

6. Mutants and coverage
=======================

``make function-signoff`` (run mutants_rev2, 495 s for the mutants and 76 s for coverage on four
jobs) gives the figures below against release 1.2.

===========================  ==============================  ==============================
Figure                       Release 1.2                     Revision 2
===========================  ==============================  ==============================
All modules                  29 of 30 caught                 29 of 30 caught, one more
                                                             replaced as proved equivalent
Control logic                18 of 20 caught                 18 of 20 caught
Survivors                    2 (lane hold), 93 (stage        the same three, 93 on line 180
                             valid reset), 95 (BIST enable)
Line coverage                --                              100%, 1,592 of 1,592
Branch coverage              --                              99.7%, 704 of 706
===========================  ==============================  ==============================

No mutant of the draw lies in the flag's register, its port or the report bit, so the draw
gives no new survivor and needed no new test. ``make mutant-proofs-quick`` then gave 16 of 16 as
expected on this RTL, once the proof script knew the revision's tie cells (record
``runs/mutant_proofs.rst``, section 6). The coverage figures of release 1.2 are not in the
records, so that column is left empty.

7. Model and unit tests
=======================

``make model-test`` passes 31 tests, four of them new for the flag, and ``make cases-check``
finds the committed cases equal to the generator's. Removing the flag from the report word
fails three of the new tests, and flagging Gt alone fails one. ``tests/unit/core.mk`` passes
whole, with ``core_angle`` at 410 pairs that now check the flag after clears placed at random and
after a pair with Gs alone zero. ``tests/unit/periphery.mk`` passes whole with revision 2.

The four bench faults of the sign-off configuration (``handshake_one_domain_reset``,
``eigenvector_phase``, ``backpressure_ignored`` and ``bist_during_traffic``) still apply to the RTL
of revision 2, and each fails the new testbench in the simulator, in 2, 11, 2 and 1 of the twelve
runs.

8. Not run
==========

* The gate-level runs of sign-off, equivalence and every layout check were not run on revision
  2. The change reaches the layout by metal, which is checked in runs of its own.
* No whole sign-off run was made, and the sign-off faults check was not run. Its four bench
  faults were checked as section 7 gives.
* The design rule of twelve bench runs at most is met by placing the new tests in existing runs.
  ``design.json`` keeps its twelve entries, and no plusargs were added.
* The flag's register is not in the mutant draw. It was checked only by the copies of section 4.
* The plain window entries of mutant 93 and ``angle_after_reset`` were not run again.
