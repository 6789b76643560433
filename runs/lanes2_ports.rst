.. ----------------------------------------------------------------------------
.. lanes2_ports.rst
.. Table hand-over after BIST and stream ports in reset
.. ----------------------------------------------------------------------------

=======================================================
Table hand-over and stream ports in reset, lanes2_ports
=======================================================

1. Cause
========

Two faults of the RTL lay at the block's ports, both in the grade's build of commit e4fc3ae (run
lanes2_v1_4) and in every earlier release.

The memory BIST raised ``bist_done`` in the cycle in which ``bist_active`` fell, and the sequencer
cleared its ``bist_running`` at the next edge, so ``table_allowed`` rose one cycle before the SRAM
wrappers (``test_active``) and the snapshot buffer's column stages (``stage_active``), which follow
``bist_active`` one register later, had left the BIST bus. The phase generator took a phasor table
access that had waited for BIST in exactly that cycle: the macro saw no access, the access was
still acknowledged, and a read took the word that BIST had read last. Every write made during BIST
was lost, and every read during BIST returned 0x7FFFFFFF (interface specification, section 4).

The core reset reached the ingest and the output unit two ``clk_core`` edges after ``rst_core_n``
fell, and ``snap_tready``, ``corr_tvalid`` and ``rpt_valid`` were cleared by that same reset. Each
fell only at the third edge, while the handshake at that edge was still live: a beat, a corrected
beat or a report could be transferred at the third edge with its unit already in reset, so the
ingest dropped a beat it had accepted (interface specification, section 5.2).

2. Mend
=======

Commit a45488c changes the RTL in two places.

1. The memory BIST raises ``bist_done`` one cycle later, in the cycle after ``bist_active`` falls,
   when every wrapper and column stage has left the BIST bus. The sequencer's grant of the table,
   of the snapshot buffer to the ingest and of the macros to a user all follow ``bist_done``, so
   none is made while a macro still takes the BIST bus. Assertions in the wrapper
   (``a_access_not_in_test``) and in the snapshot buffer (``a_write_not_in_test``,
   ``a_read_not_in_test``) fail on any functional access in that state. BIST at idle now holds
   ``snap_tready`` low for 10,270 cycles, one more than before.
2. The core's reset synchronizer has a third plain stage for the logic, and its second stage,
   through a second kept bypass cell, clears the three stream outputs one cycle ahead
   (``port_reset``). The outputs are now low after the third edge, and the units are reset from the
   fourth, so every transfer up to the third edge is taken by a unit that is out of reset. The
   asynchronous assertion still passes two plain flip-flops before any synchronous or gate use
   (design review finding R12). The register file's synchronizers are unchanged.

The fault ``reset_bypass_as_logic`` of the sign-off configuration writes both bypass cells as logic
on the new synchronizer. The mutant draw on the new RTL has the same three survivors as before;
the BIST root enable is now mutant 97. Its plain proof with the sequencer ends undecided, since
``bist_done`` now rises two cycles after the march, and a lemma entry answers it (section 4).

3. Tests
========

``tests/unit/core_ports_tb.sv`` drives the top at 1.5 GHz (``make ports-tests``, in CI). It makes
a phasor table write or read 50, 5,000 and 10,150 ``clk_core`` cycles after a BIST start at idle
has been acknowledged, and checks that the access is acknowledged after BIST, that a write is
performed, that a read returns the entry as BIST left it, and that ``snap_tready`` is low for
10,270 edges. It then drops ``rst_core_n`` between two edges with a user in reception
(``snap_tvalid`` held), with a corrected stream flowing (``corr_tready`` high) and with a report
held (``rpt_ready`` raised 0 to 3 cycles after the fall), and fails on any transfer at an edge at
which the unit behind the port is in reset, and on any of the three outputs high after the third
edge.

=======================  ==========================  ==================================================
Run                      RTL                         Result
=======================  ==========================  ==================================================
ports_before_2           677a7c6, two lanes          15 of 39 checks fail
ports_before_4           677a7c6, four lanes         15 of 39 checks fail
ports_2                  a45488c, two lanes          36 of 36 pass
ports_4                  a45488c, four lanes         36 of 36 pass
lanes4_ports             a45488c, four lanes,        ``workload`` and ``bist`` pass; 14,621 cycles a
                         testbench                   user, BIST holds ``snap_tready`` low for 10,270
=======================  ==========================  ==================================================

On the RTL of 677a7c6 the bench prints, at either lane count::

    MISS write PHASOR[179] 50 cycles into BIST: entry after BIST: seen fff7ffff, wanted c0de00b3
    MISS  read PHASOR[3] 50 cycles into BIST: read during BIST against the entry after it: seen 7fffffff, wanted fffffff7
    MISS beat accepted at edge 3 after the fall, with the ingest in reset
    MISS corrected beat handed over at edge 3, with the output unit in reset
    MISS report handed over at edge 3, with the output unit in reset

and on a45488c::

    user in reception: last transfer at edge 3 (snapshot), 0 (corrected), 0 (report)
    corrected stream: last transfer at edge 0 (snapshot), 3 (corrected), 0 (report)
    report held, ready raised 2 cycles after the fall: last transfer at edge 0 (snapshot), 0 (corrected), 3 (report)
    core_ports (2 lanes): 36 passed, 0 failed

The periphery unit benches (their ingest and output benches tie ``port_reset`` to ``reset``) and
``core_top`` pass on a45488c, as does the sign-off bench (16 of 16 runs).

4. Layout and sign-off
======================

The layout was built again on all layers from the RTL of a45488c with the flow of release 1.4 (run
lanes2_ports_a0, 15 minutes to the GDS on 8 threads). The flow of the unchanged RTL of 677a7c6,
built on this machine first, gave the placement and routing digests of the signed-off base in
``flow/base_digest.txt`` exactly, so the flow repeats here. The new layout met timing in the flow
with less setup slack than release 1.4's (+5.5 ps at SS against +17.3 ps) and 5,197 fewer cells
(109,263). Its worst ends after the final stage at SS (``scripts/setup_paths.tcl`` on the final
database and its extraction, ends within 25 ps)::

    failing ends 180, worst 5.5 ps, total 3355.2 ps
    group              start unit               end unit                           ends    worst
    in-reg             port                     top                      across       5      5.5
    clk_core-clk_core  u_angle_unit             u_angle_unit             inside      35      8.0
    clk_core-clk_core  lane                     lane                     inside     134      8.5
    in-reg             port                     u_output                 across       3     14.0
      slack    skew  setup  logic buffer   wire     um stages  start -> end
        5.5  -119.1  123.8   44.1   18.6   23.7     99      0  corr_tready -> clockgate$_4/ENA
        8.0   -16.6   16.9  508.6    0.0   33.6     22      0  u_angle_unit.stage_vector[2][49] -> stage_vector[3][62]

The first whole run of the grade on that layout (run signoff_1500_ports_a0, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of a45488c) passed every check up to the goals but
one item of slack, and was stopped there::

    FAIL  slack        38 of 39 items passed, 2432 s
            fail hold/shift/FF: -0.000396 ns (at least 0), snap_tdata[252] to u_ingest.beat_data[252]$_DFFE_PP_/D; 1 of 90562 endpoints miss, by 0.000396 ns in all

An input's delays count from a reference pin at the mean arrival of the tree. Sign-off picks and
extracts that pin on its own: at ``snap_tdata[252]`` it put the reference 4.4 ps earlier (233.0
against 237.4 ps) and the capture clock 3.0 ps later (266.2 against 263.2 ps) than the flow, and
the data 1.3 ps faster, -0.4 ps against the flow's +8.5 ps. The ECO now gives the ends of input
ports the 13 ps margin of the SRAM inputs and of the ends between trees (commit b73cc77). On the
same routed layout it padded 8 port ends, all ``snap_tdata`` to ``beat_data`` with 118 ps or more
of setup slack, with 86 margin pins in 2 rounds, and the flow's slack stayed as it was. Sign-off's
slack and electrical checks alone on that layout (run slack_ports) passed 39 of 39 and 13 of 13
items, setup +13.3 ps and hold +4.7 ps, the worst hold end now inside the block
(``u_combiner.u_z_sum.pair_valid`` to ``u_sequencer.issue_tone[2]``).

A fresh clone of commit b73cc77, with the build folder of the working checkout copied in (a
``make flow`` in it ran no stage), ran ``make signoff SIGNOFF_FLAGS=--record`` (run lanes2_ports):
the project's own checks and the equivalence chain beside the whole run of
``signoff/tfoe_1500.toml`` (run signoff_1500_ports), then the whole run of ``signoff/tfoe.toml``
(run signoff_ports). The final layout, macros in two rows over the south band of logic:

.. image:: pictures/lanes2_ports.jpg
   :width: 600

The whole run of the grade (about 82 minutes on 8 jobs, beside the own checks and a CI run)
passed every check::

    PASS  slack        39 of 39 items passed, 2311 s
    PASS  power        4 of 4 items passed, 2649 s
    PASS  gatesim      24 of 24 items passed, 3022 s
    PASS  mutants      2 of 2 items passed, 3194 s
    PASS  drc          3 of 3 items passed, 3509 s
    PASS  ir           2 of 2 items passed, 3607 s
    PASS  routing      5 of 5 items passed, 4158 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 698 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +13.3 ps at SS (lane 1's tone multiplier), hold +4.7 ps at FF in both modes
(``u_combiner.u_z_sum.pair_valid`` to a scan input of the sequencer), the worst input port end
+15.2 ps, power 46.13 mW at the workload of 0.6667 ns, drop 1.10% (VDD) and 1.08% (VSS), clock
skew 48.5 ps by the command's own measure, 28,813 cycles a user and 26.03 users in a slot. The RTL
check rests on 20,000 random cycles for 818 of 88,832 compare points, which the equivalence
chain proves.

The whole run of ``signoff/tfoe.toml`` on the same build (run signoff_ports, about 93 minutes on 8
jobs) judged the layout at the mission's 740 ps and passed every check too::

    PASS  slack        39 of 39 items passed, 2134 s
    PASS  power        4 of 4 items passed, 2433 s
    PASS  gatesim      24 of 24 items passed, 2904 s
    PASS  ir           2 of 2 items passed, 3357 s
    PASS  drc          3 of 3 items passed, 3365 s
    PASS  routing      5 of 5 items passed, 4363 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 826 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: period 0.74 ns, setup +86.6 ps at SS, hold +4.7 ps at FF (the same end as the
grade's), power 41.79 mW at the workload of 0.740 ns, drop 0.99%. ``make signoff`` took about 2
hours 55 minutes from the start of the first run to the end of the second. Both runs wrote their
figures into ``runs/signoff.csv``, which is kept as the command wrote it.

The own checks of ``make signoff`` all passed on that build, each at the grade's period:

=============================================  ==========================================
Own check, run lanes2_ports                    Result
=============================================  ==========================================
Core clock skew, SS / FF / TT                  40.3 / 36.0 / 37.4 ps (limit 60)
SLVT share of logic cells                      18.89% of 109,634 (limit 25%)
Flip-flops behind clock gates                  99.39% of 28,084 (limit 95%)
Start utilization with the spares              61.60% (layout 65.55%)
Macros enabled at idle                         none
Cell power at full load, TT                    41.852 mW: clock 13.567, registers 16.928,
                                               logic 11.357 mW (period 666.7 ps)
Idle / quarter load, of full load              2.891 mW, 6.91% / 14.396 mW, 34.40%
IR drop at 1.25 x full load, VDD / VSS         1.394% / 1.279% (limit 3%)
Scan shift, 16 chains, SS and FF               pass, 256 bits through each chain
BIST, SS and FF, four runs each                pass, each planted fault in its own flag
Four-state run                                 pass, 4,209 core cycles
Equivalence chain, 15 jobs                     pass in 36 s
=============================================  ==========================================

``make handoff`` and ``make handoff-figures`` on the same layout (in the working checkout) wrote
the views of both modes at SS, TT and FF and passed every check of the views. The session that
writes the SS view gives a minimum period of 658.7 ps for ``clk_core``. The core clock reaches its
sinks in 411.0 to 451.3 ps at SS, the unit root gates in 119.5 to 311.4 ps, the second level of
gates in 187.4 to 399.8 ps and the third in 315.5 to 396.3 ps; FF 241.9 to 277.9 ps, TT 302.3 to
339.7 ps. ``make check-faults`` on the same layout passed: each own check missed on its planted bad input
(13 runs).

The delay cells number 1,051: 965 from the tree and route stages (310 on scan data, 69 at SRAM
inputs, 326 at ports, 260 other) and 86 from the ECO's margins (70 SRAM inputs, 6 on scan data,
10 other, of which 8 at input ports), so 316 pad scan data. Release 1.4's build had 49 at ports; why
the route stage pads so many more port ends on this layout was not examined.

A CI run from a fresh clone of commit b73cc77 passed in 1,835 s beside the whole run of the grade
(flow 1,499 s under that load).

5. Mutant proofs
================

The mutant check on the RTL of a45488c (run function_ports) caught 29 of 30 mutants over all
modules and 18 of 20 in control logic, with the same three survivors as on release 1.4's RTL. The
BIST root enable is now mutant 97, at line 64 of the memory BIST. Its plain proof with the
sequencer, which had proved it in 13 s, ended undecided in 151 s (PDR at frame 519), since
``bist_done`` now rises two cycles after the march, and no chain of links in the AIG lets signal
correspondence prove the clock's extra cycles harmless in one step. Longer runs outside the
repository ended undecided too (pdr and dprove after signal correspondence, 4- and 8-frame signal
correspondence, 12-step induction). The lemma module ``bist_handover_lemma.sv`` states the links:
a march runs only while ``bist_run`` is high, ``drain_ended`` and ``bist_done`` are each high only
at idle with ``finished`` and ``bist_run`` and never together, ``finished`` is set only at idle,
and ``bist_access`` and ``bist_clear`` only with ``bist_active``. With it the same miter is proved
in 10 to 16 s (entry ``bist_lemma``), and a false lemma fails in cycle 10,270 (``bist_lemma_wrong``).

===========================  =====================================================
Run                          Result
===========================  =====================================================
mutant_proofs_quick_ports    17 of 17 entries as expected (CI's set)
mutant_proofs_ports          22 of 27 as expected; undecided: ``bist_sequencer``,
                             ``angle_window_s0`` to ``s2``, ``angle_after_reset``
===========================  =====================================================

6. Before and after
===================

The table compares release 1.4's build with this one, both at 666.7 ps.

=============================================  =====================  =====================
Figure                                         lanes2_v1_4            lanes2_ports
=============================================  =====================  =====================
Setup SS, flow / sign-off                      +17.3 / +19.4 ps       +5.5 / +13.3 ps
Hold FF, flow / sign-off                       +7.3 / +1.2 ps         +7.2 / +4.7 ps
Minimum period of the SS view                  642.1 ps               658.7 ps
Cells, cell area                               114,468, 20,072 um2    109,271, 19,372 um2
SLVT share of logic cells                      16.26%                 18.89%
Flip-flops behind clock gates                  99.40%                 99.39%
Core insertion delay at SS                     394.2 to 430.9 ps      411.0 to 451.3 ps
Core skew SS / FF                              36.8 / 31.4 ps         40.3 / 36.0 ps
Cell power at full load (clock network)        42.99 (13.03) mW       41.85 (13.57) mW
Idle / quarter load                            7.12% / 34.78%         6.91% / 34.40%
IR at 1.25 x full load, VDD / VSS              1.526% / 1.395%        1.394% / 1.279%
Sign-off power, drop                           47.26 mW, 1.21%        46.13 mW, 1.10%
Delay cells, on scan data                      738, 169               1,051, 316
BIST at idle, ``snap_tready`` low              10,269 cycles          10,270 cycles
=============================================  =====================  =====================

7. Not checked or open
======================

- No release run has been made of this build.
- The probe of the ingest's idle power (idle_ingest) was not repeated on this layout.
- The full mutant target keeps five undecided attempts as listed misses, one more than before
  (``bist_sequencer``), which ``bist_lemma`` answers.
- The sign-off goal ``user_cycles_four_lanes`` scales the two-lane count (14,407); the four-lane
  build takes 14,621 cycles (run lanes4_ports). Both are within 16,000.
- The interface statements of the documents' corrections were checked against the RTL by reading
  it and by short simulations outside the repository, not by a committed test, except the BIST
  time at idle and the stream ports' edges, which the port bench checks.
