.. ----------------------------------------------------------------------------
.. lanes2_bistfix.rst
.. BIST start at the hand-over, assertions across a one-cycle reset
.. ----------------------------------------------------------------------------

=====================================================================
BIST start at the hand-over and one-cycle core resets, lanes2_bistfix
=====================================================================

1. Cause
========

Two faults of the RTL of commit 8b97302, the layout of run lanes2_ports.

A BIST start that met the hand-over was half taken. Since commit a45488c the memory BIST raises
``bist_done`` one cycle after its drain has ended, and the sequencer keeps its grant (its
``bist_running``, ``bist_granted`` in the top) until ``bist_done``. The controller's own
``bist_running`` (``state != STATE_IDLE``, one register later), which gave ``STATUS.BIST_RUNNING``
and the controller's condition for taking a start, fell one cycle before ``bist_done`` rose. A
start that reached the core in the cycle of ``bist_done`` was therefore taken by the controller,
which cleared ``BIST_DONE`` and ``BIST_FAIL``, and ignored by the sequencer, whose grant was still
set, so no BIST followed and ``STATUS`` read 0x00 for ever. ``STATUS.BIST_RUNNING`` also read 0 in
three cycles of every grant in which BIST owned the macros: the two after the grant, before the
controller left idle, and the cycle of the hand-back.

Two assertions of the angle unit, ``a_tau_from_input`` and ``a_nu_from_input``, compare ``tau`` and
``nu`` with their ``$past`` values and allow a change only after ``estimate_clear`` or an input.
In test mode a core reset can be one ``clk_core`` cycle long (interface specification, section
5.5); it clears a non-zero estimate at its one edge, and at the next edge the check is enabled
again and ``$past`` reaches the value from before the reset, so the simulation stopped. The same
cause lay in ``a_turnaround`` of the top, which judges the cycle 25 cycles after Gt enters the
arctangent from ``$past`` values: a core reset of one cycle in that window stopped the simulation
there too.

2. Mend
=======

Commit 0c3ab47. The controller takes a start under the sequencer's condition, not pending and not
granted (``bist_start && !bist_pending && !bist_run``), and its ``bist_running`` output, which
``STATUS.BIST_RUNNING`` shows, is the grant itself; its own register is gone. Both units therefore
take or ignore a start in the same cycles: a start in the cycle of the hand-back is ignored, one a
cycle later runs BIST. ``STATUS.BIST_RUNNING`` is 1 from the cycle after BIST stops pending to the
cycle of the hand-back, and ``BIST_DONE`` rises two cycles before it falls (specification, section
5.4). No other unit keeps a copy of the BIST state that decides on a start: the wrappers and the
snapshot buffer's column stages follow ``bist_active`` for the bus, and their release is what the
hand-over waits for.

``a_tau_from_input`` and ``a_nu_from_input`` allow a change after a cycle of reset
(``$past(estimate_clear || reset)``), as ``a_zero_until_clear`` already did. ``a_turnaround``
judges a pass start only when no cycle of the 25 before the check was in reset. The other
assertions with ``$past`` were read for the same cause and need no change: a reset only clears
what they look for (``a_done_from_input``, ``a_zero_from_input``, ``a_write_data_accepted``,
``a_idle_clock_stopped``), or holds the compared enable high in the reset cycle
(``a_correlation_gate_opens``).

3. Tests
========

Two sections were added to ``tests/unit/core_ports_tb.sv`` (``make ports-tests``, in CI), since
the testbench of the top is locked.

Section 3 places the ``clk_reg`` edge that samples each ``BIST_CONTROL`` write, by lengthening one
low phase of ``clk_reg``, half a ``clk_core`` cycle from the core edges, and samples a second start
10,258 to 10,276 cycles after the first, with a stuck bit planted in the phasor table. During the
first BIST ``STATUS`` must read 0x08 and ``BIST_FAIL`` 0; after the last BIST ``STATUS`` must read
0x30 and ``BIST_FAIL`` bit 18, and again 1 us later; the second start must either be ignored or run
one more BIST, all ignored starts before all run ones. In every cycle of the grant or of the BIST
bus the STATUS bit must be 1.

Section 4 writes the quarter-wave phasor table, processes a user whose samples turn with tone and
symbol (so that its estimate is not 0), sets ``test_mode`` (``scan_en`` 0), writes ``CONTROL``,
``LAGS`` and ``ITERATIONS``, and pulls ``rst_core_n`` low 0.1 ns before a ``clk_core`` edge and
high after the next ``clk_reg`` edge, before the next core edge. Every core register must then read
its reset value, the estimate must be 0, and the next user must be processed. The same follows
with both resets, then with a pulse 8 cycles after Gt of the first pass enters the arctangent,
after which no report may come. The block then returns to functional mode with both resets low
and processes a user.

=======================  ==========================  ==================================================
Run                      RTL                         Result
=======================  ==========================  ==================================================
ports_bistfix_before_2   8b97302, two lanes          the start 10,270 cycles after the first leaves
                                                     ``STATUS`` 0x00 and ``BIST_FAIL`` 0 (3 misses);
                                                     ``STATUS.BIST_RUNNING`` 0 in three cycles of each
                                                     grant; ``a_tau_from_input`` stops the run at the
                                                     first edge after the one-cycle reset
ports_bistfix_before_4   8b97302, four lanes         the same
ports_turnaround_before  8b97302 with the angle      ``a_turnaround`` stops the run 25 cycles after Gt,
                         unit's assertions mended    17 after the third pulse
ports_bistfix_2          0c3ab47, two lanes          228 of 228 pass
ports_bistfix_4          0c3ab47, four lanes         228 of 228 pass
mutant22_ports           0c3ab47 with mutant 22      36 misses: ``STATUS`` 0x38, ``BIST_FAIL`` 0x40000
                                                     during the first BIST
lanes4_bistfix           0c3ab47, four lanes,        ``workload`` and ``bist`` pass; 14,621 cycles a
                         testbench                   user, BIST holds ``snap_tready`` low for 10,270
=======================  ==========================  ==================================================

On the RTL of 8b97302 the bench prints::

    MISS at 18234414: BIST owns the macros (grant 1, bus active 0), STATUS.BIST_RUNNING 0
    MISS second start 10270 cycles after the first: STATUS (BIST_DONE, BIST_FAIL): seen 00000000, wanted 00000030
    MISS second start 10270 cycles after the first: BIST_FAIL: seen 00000000, wanted 00040000
    second start 10270 cycles after the first:         ignored, STATUS 00000000, BIST_FAIL 00000000
    second start 10271 cycles after the first: second BIST ran, STATUS 00000030, BIST_FAIL 00040000
    [395549000] %Error: tfoe_angle_unit.sv:241: Assertion failed in core_ports_tb.dut.u_angle_unit.a_tau_from_input: 'assert' failed.

and on 0c3ab47::

    second start 10270 cycles after the first:         ignored, STATUS 00000030, BIST_FAIL 00040000
    second start 10271 cycles after the first: second BIST ran, STATUS 00000030, BIST_FAIL 00040000
    reset in the turnaround: reset edge 8 cycles after Gt entered the arctangent
    core_ports (2 lanes): 228 passed, 0 failed

The periphery unit benches pass on 0c3ab47, and so does the sign-off bench (16 of 16 runs, run
signoff_1500_bistfix).

4. Layout
=========

The layout was built again on all layers from the RTL of 0c3ab47 with the flow of the port mends
(run lanes2_bistfix_a0, 15 minutes to the GDS on 8 threads). It met timing in the flow (+14.6 ps
setup at SS, +7.2 ps hold at FF, 111,848 cells), but its clock tree came out later than before:
the core clock reached its sinks in 484.8 to 538.9 ps at SS (handoff figures), against 411.0 to
451.3 ps on the layout of lanes2_ports and over the target of 511.7 ps, and the core skew rose to
54.1 / 46.7 / 46.0 ps at SS, FF and TT. Every sink passes the root buffer and two more buffers
before the first branch, and the tree builder, which sizes for slew, had put a BUFx4 on the
120 um trunk after the root buffer and a BUFx8 at the branch, where the layout of lanes2_ports had
two BUFx12f::

    lanes2_ports                                        lanes2_bistfix_a0
    clkbuf_0_clk_core       BUFx16f  fo 1  span 117 um  clkbuf_0_clk_core       BUFx16f  fo 1  span 125 um
    clkbuf_1_0__f_clk_core  BUFx12f  fo 1  span 105 um  clkbuf_1_0__f_clk_core  BUFx4    fo 1  span 120 um
    clkbuf_leaf_0_clk_core  BUFx12f  fo 3  span 126 um  clkbuf_leaf_0_clk_core  BUFx8    fo 3  span 124 um

On the tree stage's database of lanes2_bistfix_a0, with placement parasitics at SS, sizing the two
to BUFx12f moved every register arrival 45 ps earlier (509.7 to 541.8 ps became 464.3 to
496.7 ps) with the same spread; BUFx16f gave 2.5 to 2.9 ps less. The tree stage now sizes the
buffers from the clk_core port to the first branch, the root buffer aside, to ``cts(trunk_buffer)``
(commit 16f6204). Since every sink passes them, the arrivals move alike and the tree's balance
stays as it was.

The layout of commit 16f6204 (run lanes2_bistfix, 15 minutes to the GDS) gave at the tree stage
latency 464.6 to 497.9 ps and skew 33.3 ps (509.6 to 549.0 ps and 39.4 ps before), and after the
final stage:

=============================================  =====================  =====================
Figure                                         lanes2_bistfix_a0      lanes2_bistfix
=============================================  =====================  =====================
Setup SS / hold FF, flow                       +14.6 / +7.2 ps        +7.1 / +7.6 ps
Cells, cell area                               111,848, 20,027.6 um2  111,839, 19,831.2 um2
Core insertion delay at SS                     484.8 to 538.9 ps      441.6 to 481.4 ps
Core skew SS / FF / TT                         54.1 / 46.7 / 46.0 ps  39.7 / 40.5 / 39.6 ps
Delay cells, route stage + ECO margin pins     1,360 + 250            1,275 + 104
=============================================  =====================  =====================

The unit root gates are reached at 136.2 to 346.7 ps at SS, the second level of gates at 226.9 to
432.3 ps and the third at 349.2 to 422.7 ps; at TT the sinks at 324.4 to 364.0 ps. The delay cells
number 1,379 (route stage: 73 at SRAM inputs, 366 on scan data, 14 between trees in shift mode,
406 at ports, 416 other; ECO: 104 margin pins padded in 2 rounds, 6 between trees and 12 at input
ports first). By the load that each chain of delay cells drives in the final database, 373 pad
scan data, 159 SRAM inputs and 847 other ends (the same count gives 316, 139 and 596 on the layout
of lanes2_ports).

5. Sign-off
===========

Sign-off's slack and electrical checks alone on that layout (run slack_bistfix) passed 39 of 39
and 13 of 13 items: setup +9.6 ps at SS, at an input port in functional mode (``scan_in[13]`` to
``u_snapshot_buffer.lane_word[131]``'s scan input), hold +3.1 ps at FF in both modes
(``g_lane[0].u_lane.flush_tone_q[10]`` to ``u_correlation_store.g_convert[0].u_tone_float.held_q[10]``).

A fresh clone of commit 16f6204, with the build folder of the working checkout copied in (a
``make flow`` in it ran no stage, in 3 s), ran ``make signoff SIGNOFF_FLAGS=--record`` (run
lanes2_bistfix): the project's own checks and the equivalence chain beside the whole run of
``signoff/tfoe_1500.toml`` (run signoff_1500_bistfix), then the whole run of ``signoff/tfoe.toml``
(run signoff_bistfix). The final layout, macros in two rows over the south band of logic:

.. image:: pictures/lanes2_bistfix.jpg
   :width: 600

The whole run of the grade (about 101 minutes on 8 jobs, beside the own checks, a CI run and
the hand-off views) passed every check::

    PASS  bench        16 of 16 items passed, 147 s
    PASS  rtl          7 of 7 items passed, 2012 s
    PASS  lvs          7 of 7 items passed, 2543 s
    PASS  power        4 of 4 items passed, 2951 s
    PASS  slack        39 of 39 items passed, 3119 s
    PASS  gatesim      24 of 24 items passed, 3381 s
    PASS  mutants      2 of 2 items passed, 3748 s
    PASS  drc          3 of 3 items passed, 4087 s
    PASS  ir           2 of 2 items passed, 4680 s
    PASS  routing      5 of 5 items passed, 5372 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 697 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +9.6 ps and hold +3.1 ps at the ends above, power 48.05 mW at the workload of
0.6667 ns (4.75 mW of it in the macros), drop 1.122% (VDD) and 1.069% (VSS), clock skew 49.1 ps
by the command's own measure, 28,813 cycles a user and 26.03 users in a slot. The RTL check rests
on 20,000 random cycles for 830 of 88,834 compare points, which the equivalence chain proves.

The whole run of ``signoff/tfoe.toml`` on the same build (run signoff_bistfix, about 98 minutes on 8
jobs, beside the full mutant-proof target) judged the layout at the mission's 740 ps and passed
every check too::

    PASS  slack        39 of 39 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2813 s
    PASS  gatesim      24 of 24 items passed, 3133 s
    PASS  drc          3 of 3 items passed, 3611 s
    PASS  power        4 of 4 items passed, 3703 s
    PASS  ir           2 of 2 items passed, 4244 s
    PASS  routing      5 of 5 items passed, 4743 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 1128 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: period 0.74 ns, setup +82.9 ps at SS (the same input port end), hold +3.1 ps at FF
(the same end as the grade's), power 43.52 mW at the workload of 0.740 ns, drop 1.011% (VDD) and
0.963% (VSS). ``make signoff`` took about 3 hours 25 minutes from the start of the first run to the
end of the own checks' log. Both runs wrote their figures into ``runs/signoff.csv``, which is kept
as the command wrote it.

The own checks of ``make signoff`` all passed on that build, each at the grade's period:

=============================================  ==========================================
Own check, run lanes2_bistfix                  Result
=============================================  ==========================================
Core clock skew, SS / FF / TT                  39.7 / 40.5 / 39.6 ps (limit 60)
SLVT share of logic cells                      18.98% of 112,205 (limit 25%)
Flip-flops behind clock gates                  99.39% of 28,083 (limit 95%)
Start utilization with the spares              61.56% (layout 65.99%)
Macros enabled at idle                         none
Cell power at full load, TT                    43.741 mW: clock 13.832, registers 16.945,
                                               logic 12.963 mW (period 666.7 ps)
Idle / quarter load, of full load              2.991 mW, 6.84% / 15.088 mW, 34.49%
IR drop at 1.25 x full load, VDD / VSS         1.414% / 1.391% (limit 3%)
Scan shift, 16 chains, SS and FF               pass, 256 bits through each chain
BIST, SS and FF, four runs each                pass, each planted fault in its own flag
Four-state run                                 pass, 4,209 core cycles
Equivalence chain, 15 jobs                     pass in 46 s
=============================================  ==========================================

``make handoff`` and ``make handoff-figures`` on the same layout (in the working checkout) wrote
the views of both modes at SS, TT and FF and passed every check of the views. The session that
writes the SS view gives a minimum period of 655.4 ps for ``clk_core``. ``make check-faults`` was
not run on this layout.

6. Mutants
==========

The mutant check on the RTL of 0c3ab47 (run function_bistfix) caught 28 of 30 mutants over all
modules and 18 of 20 in control logic. The three survivors of before remain (2, 93 and 97, the BIST
root enable still on line 64 of the memory BIST), and mutant 22 survives: the controller's start
condition stuck at 0 (``rtl/tfoe_memory_bist.sv:206``), so that no start clears ``BIST_DONE`` and
``BIST_FAIL``. The locked testbench reads both only after a BIST, with the same result each time.
The top's unit bench now reads them during the first BIST of each step of its sweep and fails on
that mutant with 36 misses at two lanes (run mutant22_ports, on a copy of the RTL with the
mutant); the bench passes on 0c3ab47. On 0c3ab47 ``make mutant-proofs-quick`` gives 17 of 17
entries as expected (run mutant_proofs_quick_bistfix), and the full target 22 of 27, with the
same five undecided attempts as before: ``bist_sequencer``, ``angle_window_s0`` to ``s2`` and
``angle_after_reset`` (run mutant_proofs_bistfix, on 4 jobs beside the whole run at 740 ps).

7. Interface specification 2.1 (dropped users)
==============================================

Commit 408e1d6 states when a dropped user's snapshot is free again. A short simulation outside the
repository (a copy of the top's unit bench at two lanes) sent a well-formed user, held in its passes
by ``corr_tready`` low, and then a short (100 beats), a long (2,101 beats) and a tag-changing user:
after each dropped user's last beat ``snap_tready`` was low in the four ``clk_core`` cycles after
that beat and high from the fifth, as the text now says.

8. Not checked or open
======================

- No release run has been made of this build.
- Hold at sign-off is +3.1 ps, 1.6 ps less than on the layout of lanes2_ports; setup +9.6 ps at an
  input port.
- The tree stage sizes only the trunk before the first branch; the insertion delay is 30 ps more
  than on the layout of lanes2_ports, and the buffers below the first branch, built for slew,
  were not looked at.
- The layout has 2,568 more cells than that of lanes2_ports: its tree stage added 6,114 cells
  against 3,188, logic power rose by 1.60 mW, and the delay cells by 328 (406 at ports after the
  route stage). Neither rise was examined.
- ``make check-faults`` and the idle_ingest probe were not run on this layout.
- The full mutant-proof target keeps its five undecided attempts as listed misses.
- The interface statement of commit 408e1d6 was checked by a simulation outside the repository,
  not by a committed test, as issue 31 asked for none.
