.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their fixes
.. ----------------------------------------------------------------------------

=======================
Design review findings
=======================

1. Findings
===========

The plan was reviewed by working concrete cases through it. Each finding below gives the failing
case, its severity, the fix taken (or the reason for none) and the test or run that covers it.
Findings R1 to R9 came from the first review of the plan. R10 to R13 came from a second reading of
the plan against the requirements, in which nothing was run, and were settled while the
specification was written. R14 was found by the reference model. R15 to R21 came from the sign-off
runs after the freeze. R22 and R23 came with the functional change of revision 2, which adds the
report's zero-correlation flag after release 1.2. R24 to R29 came with the spare cells of the base
layers and the metal-only patch that makes revision 2 of release 1.3, and R30 from the whole
sign-off run of its release build. G1 to G4 came from the review of the plan for the 1.5 GHz
grade of release 1.4, and R31 to R36 from its trial, its changes and its runs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The platform's SRAM models OR each write into the old word, so a second user in a snapshot,
       the second pass's correlations and March C- read wrong data. They also drive X in the cycle
       after a cycle without access, so a word used for eight cycles is X from the second.
     - serious
     - The project simulates with its own macro models (overwrite, X when not read), named in the
       sign-off configuration. Every read word is registered in the cycle after the read.
     - Workload run with more users than snapshots; BIST run on RTL and on the final netlist; the
       SRAM model's unit test that a second write overwrites.
   * - R2
     - With two lanes the corrected stream's order differed from four lanes, so the beam-weight
       computer's view depended on trial synthesis.
     - moderate
     - One output order for every ``NUM_LANES``. Two lanes interleave two groups of a half per tone.
     - Testbench compares the stream order with the model; the output unit's unit test packs for
       four and for two lanes.
   * - R3
     - Three lanes leave lane 2 idle a third of each pass and correlation slot 3 without a
       multiplier, for 22,300 cycles against a pro-rata 21,333.
     - moderate
     - ``NUM_LANES`` is 2 or 4, and any other value stops elaboration.
     - Elaboration with ``NUM_LANES = 3`` fails (run record of the trial synthesis).
   * - R4
     - After a core reset alone with both toggles at 1, the core sees request and acknowledge
       toggles unequal, as for a new request, and repeats the last write (a BIST start) or drops
       one. With even parity a request made during the core reset is taken while the core is in
       reset.
     - serious
     - Each domain's reset is synchronized into the other. While either is in reset both ends of
       the handshake are cleared, ``reg_ack`` stays low and no request is taken. The minimum
       reset length is specified.
     - Testbench runs ``reset_core``, ``reset_reg`` and ``reset_both``.
   * - R5
     - Every register resets synchronously, but clock gates reset closed, so from a random start a
       valid flag behind a closed gate keeps its value through reset and ``corr_tvalid`` rises
       with garbage.
     - serious
     - While a domain's reset is asserted every clock gate enable of that domain is forced open.
       Every gate's test enable is ``scan_en``.
     - ``reset_both`` from a random start; sign-off gate-level runs from random starts; the
       four-state simulation with no unknown control output after reset.
   * - R6
     - The SRAM Liberty charges 1.345 pJ on every clock edge whatever the chip enable does, so
       sign-off's power and IR would see about 69 mW of SRAM load at all times, against about
       2.4 mW from the requirement's figures.
     - serious
     - Each SRAM clock is gated in its wrapper by the access enable. Sign-off's IR and the
       project's map at 1.25 times full load are both binding.
     - Sign-off power and IR; the project's IR map; the idle-macro check.
   * - R7
     - With one pass the corrected stream carries no correction, and with two it carries only the
       lag-1 estimate while the report carries more.
     - moderate
     - Two or three passes. The stream carries the estimate of the passes before the last, and the
       report the final estimate, as the interface specification states.
     - Testbench run ``passes`` compares stream and report with the model at two and three passes.
   * - R8
     - SRAM inputs need about 63 ps of hold against 25 to 35 ps of clock-to-output at FF. A lead on
       the SRAM clocks large enough to meet it breaks the 60 ps skew, and hold buffers at five an
       input would add 23,000 instances.
     - serious
     - Skew is counted over every sink, SRAM clock pins included. Hold is met with delay cells,
       about one per SRAM input, and launch registers placed in the channels.
     - Skew script over register and SRAM clock pins at every corner; hold at FF in sign-off; the
       delay-cell count in the run record.
   * - R9
     - The plan put the macro pins on a short side, but they lie on the 84 um west edge. Four lane
       columns and the central column take 299 um of 390, so five channels get about 14 um each,
       where stock tap insertion leaves rows untapped.
     - moderate
     - Channels of about 14 um with taps placed by script. The correlation macros are not rotated,
       because their M4 pins and M4 supply straps would then run against the direction of M4.
     - Floorplan check script (orientation, channel width, taps); the early sign-off tap rule; the
       placement congestion map in the run record.
   * - R10
     - The eigenvector has no phase of its own. With every tone-lag correlation at e^(j theta) and a
       start vector of ones, weighting the antennas by the eigenvector in the usual way gives a real
       combined correlation, so the timing angle is lost, and the symbol-lag angle comes out as
       phi - theta.
     - serious
     - The antennas are weighted by conj(w), and the combined tone-lag correlation is multiplied
       by the antenna sum W of the weights before the arctangent (specification section 2.5).
     - Model case with all antennas equal (user 3 of the test cases) reaches the true angle; the
       testbench compares the report of that user with the model.
   * - R11
     - Nothing stops the lanes while the corrected stream is held. With ``corr_tready`` low for
       1,000 cycles about 500 beats reach an output FIFO of flip-flops, which overflows.
     - serious
     - The sequencer issues snapshot reads only while the output FIFO has room for every sample in
       flight, and stops at a tone boundary. Delay lines, accumulators and the phase generator
       advance only on valid samples.
     - Testbench run ``backpressure`` with ``corr_tready`` held low for 1,000 cycles.
   * - R12
     - A reset asserted just before a clock edge reaches D inputs and gate enables inside their
       setup windows. The phasor table's address can clear while its write enable stays set, so
       the next edge writes entry 128's data into entry 0, and a gate enable that changes in the
       window can make a short clock pulse.
     - serious
     - Each synchronized reset passes two more plain flip-flops before any synchronous or gate
       use. The handshake toggles get one more synchronizer stage than the resets, and the minimum
       reset length covers it.
     - Not shown by RTL simulation; covered by structure (the crossing check's reset scheme in
       sign-off) and by ``reset_core`` during a phasor table write.
   * - R13
     - Memory BIST started during traffic takes the macros while ingest still accepts beats. The
       rest of the user is accepted and not stored, and the sequencer then processes BIST's last
       background and reports it under the user's tag.
     - serious
     - A BIST start is held pending. Ingest takes no new user, the accepted users are processed
       and reported, and BIST then owns the memories, with ``snap_tready`` low until it ends.
     - Testbench run ``bist`` with a start during ingest.
   * - R14
     - Found by the reference model. With the symbol-lag correlation weighted by conj(w) and then
       multiplied by W, as for the tone lag, the spread of the per-antenna tone-lag angles enters
       the frequency estimate. A noise-free six-path channel reports frequency errors of +1.25,
       +2.57 and +4.99 (1/1024 turn) after the passes at lags 1, 2 and 4. Weighting by the power
       of w instead removes the bias without noise but doubles the error in noise (rms 0.57
       against 0.28 at 12 dB over 12 channels).
     - serious
     - The frequency angle is taken from the plain antenna sum of the symbol-lag correlations,
       shifted left by 14 to the width of Gt. The eigenvector weighting is kept for the timing
       correlation, which needs it.
     - Model self-test and the multipath users of the test cases; testbench compares the reports.
   * - R15
     - Found in the crossing report of the whole sign-off run on the frozen layout. Synthesis
       merged the test-mode bypass of the reset synchronizer into the registers' reset gates, so
       the raw core reset stayed a structural input at 703 registers. The configuration excused
       it with an entry of scheme "other" and no ``to``, which would also have hidden a real path
       from the raw reset added later.
     - moderate
     - The bypass is one AND-OR-invert cell behind a wrapper, instantiated and kept through
       synthesis as the clock gates are. The shift-mode constraints hold both resets inactive.
       Every crossing entry left names its ``to``.
     - Sign-off crossing check; its fault ``reset_bypass_as_logic`` plants the old mapping.
   * - R16
     - The equivalence proof of the flat synthesized netlist against the RTL, in one job with
       registers paired by name, ended without an answer after its 1,200 s budget, so CI listed
       it as a miss. The block's registers pair at once only where each unit is held against its
       own RTL module.
     - moderate
     - A second synthesis, for the proof alone, keeps the eleven units of the top. The chain
       proves the routed netlist against the flat one, the flat one against the hierarchical one,
       the top with the units as boxes, and each unit against its RTL module. The correlation
       store and the output unit read past the end of an array, where the RTL leaves the value
       open, so they were proved with registers matched by behaviour, in one direction, until R19.
     - ``make equiv`` in CI (record equivalence, with four planted faults).
   * - R17
     - Six mutants survived the sign-off mutant check on the frozen RTL, and a seventh came with
       the kept reset bypass. No test measured the 25-cycle turnaround or each user's schedule,
       no case user had a sweep of zero Z with nonzero sigma, the bench allowed ``reg_rdata`` to
       change without an acknowledge, and no run drove a reset in test mode.
     - moderate
     - The bench holds each user's report interval to the built schedule, adds case user 6 (zero
       Z in every slot of its first pass), checks ``reg_rdata`` against the rule of the interface
       specification and pulses each reset in test mode. RTL assertions bound the turnaround,
       the angle unit's outputs after reset, the correlation gate's hold and the BIST clock at
       idle. Three mutants change power only and stay survivors, since the mutant check drops
       assertions. Each survivor then gets a sequential equivalence proof over the units through
       which it acts, with a context too small for it shown to fail.
     - Sign-off mutant check (runs mutants and bypass_mutants; testbench README, section 8);
       ``make mutant-proofs`` (record mutant_proofs).
   * - R18
     - The frozen layout held 7,251 hold delay cells against the budget of about 4,600. Hold
       repair padded endpoints that already met its margin, by an allowance of its own for wires
       to come (3,376 cells at global route), and in shift mode the ``clk_reg`` tree ended about
       215 ps before ``clk_core``, so every path between the trees and chain 15 was padded.
     - moderate
     - Every hold repair pads only endpoints under its margin. The margins (8, 8 and 7 ps, and
       13 ps at the SRAM inputs in the ECO) follow from the losses of hold slack measured at FF
       up to sign-off. The ``clk_reg`` tree is delayed at its root to the mean arrival of
       ``clk_core``.
     - Delay cells counted by class at the route stage; sign-off hold slack at FF (record hold).
   * - R19
     - Synthesis warned of six reads that can pass the end of an array (SV-276): the correlation
       store's write queue indexed two lanes with a 2-bit count, and the output FIFO's three
       slots were read by a 2-bit slot number. Simulation gives x there and the netlist any
       value, so the two could disagree, and the equivalence chain proved both units in one
       direction only.
     - minor
     - The queue index has the width of the lane count, and the read slot selects through a
       multiplexer that falls back to slot 0. The reads that the design makes are unchanged.
     - Synthesis log without SV-276; ``make equiv`` with every unit's registers paired (record
       equivalence, run A6, and a planted fault in the output unit).
   * - R20
     - The clock tree of release 1.1 was the tree builder's stock result: 8,621 buffers for
       27,980 sinks, 9 to 15 buffer levels and an insertion delay of 434 to 469 ps at SS. Synthesis
       put at most six flip-flops behind each of 4,633 ICGx1 gates, whose clock pin (2.06 fF)
       loads the tree as much as four or five flop clock pins, and the tree builder put a buffer
       ahead of and behind nearly every gate. The clock network took 22.37 of 45.85 mW of
       standard-cell power at full load (run lanes2_v1_1).
     - moderate
     - Synthesis gates groups of 8 to 32 bits behind an ICGx4 (986 gates). The tree stage
       classifies every gate by query: one that drives at most 32 register or SRAM clock pins
       within 50 um stands at their centroid, is a leaf of the tree and is sized for a 70 ps edge
       at its sinks at SS. The RTL's root and lane gates take the ICGx4 and drive a tree. The
       tree is bounded at 40 ps of skew.
     - ``make power`` and the clock figures of ``make handoff-figures`` on the release 1.2 build
       (record lanes2_v1_2).
   * - R21
     - 2,089 of the 2,897 hold delay cells of release 1.1 padded scan data, mostly at chain hops
       between flip-flops behind different clock gates, whose leaf buffers lay apart in the
       stock tree. They sit on the flip-flops' functional outputs, so they switch in functional
       mode too (records hold and lanes2_v1_1).
     - moderate
     - Each chain takes whole clock gate groups and enters each group once. With the group
       gate driving its flops straight, a hop inside a group sees no skew in shift mode.
     - Delay cells counted by class at the route stage (record lanes2_v1_2).
   * - R22
     - A user whose estimates carry no energy on any antenna gives Gt and Gs of zero in every
       pass, whose angle the angle unit takes as 0, so its report carries a zero estimate that
       the weight computer cannot tell from a true zero offset. One correlation alone does the
       same: with the second symbol blanked (case user 8) the frequency stays 0 against an
       offset of 0.17 turn, and case user 6 has a zero Gt in its first pass under sets 0, 1 and
       2. Release 1.2 reports none of this.
     - moderate
     - Report bit 58, ``ZERO_CORRELATION``, is set when Gt or Gs of any pass of the user had both
       parts zero (revision 2, with ``ID`` reading revision 2 from its kept tie cells). The angle
       unit keeps it in one register, cleared with tau and nu and set by a final CORDIC result
       with the zero mark. The report register takes it with tau and nu at the report load, at
       least one cycle before the next user's clear, so a held report keeps it.
     - Case users 7 (no energy) and 8 (second symbol blanked) under every set, and user 6, in
       the ``backpressure``, ``malformed``, ``passes``, ``reset_reg`` and ``reset_both`` runs;
       the held reports of both backpressure runs (testbench README, section 4.4); the ``ID``
       read of every run; the assertions ``a_zero_from_input`` and ``a_zero_until_clear``; the
       angle unit's unit test (record zero_correlation_tests).
   * - R23
     - The testbench of release 1.2 holds report bits [63:58] at 0 and the revision of ``ID`` at
       1, so it fails revision 2 of the RTL at every ``ID`` read and at each report with the
       flag (``reserved bits 0x01`` for user 6 under set 0 in the ``passes`` run).
     - minor
     - The reserved check covers bits [63:59], and bit 58 is compared with the model in every
       report. Every ``ID`` read expects revision 2. These are the only checks of release 1.2
       that the testbench changes (record zero_correlation_tests).
     - The reserved check fails the ``passes`` run on a copy of the RTL that drives bit 59 with
       the flag. The revision check fails every run on release 1.2's RTL.
   * - R24
     - A change with no spare to use. The patch stage run on the layout of release 1.2, which
       has no spare cells, stops at the first cell of the flag's cone (``patch: no free spare
       SDFHx1``), and its derivation stops at the revision bits, which release 1.2 folded into
       the read logic (``the kept tie cell ... has no counterpart in the base``).
     - major
     - The base layers carry 2,320 spare cells in 120 logic modules, 19 SRAM channel modules and
       8 revision ties (specification, sections 6.2 and 6.3), and the revision comes from one
       kept tie cell per bit.
     - Run nospares (record lanes2_v1_3, section 6); the patch of revision 2 on the base.
   * - R25
     - A rebuilt base that differs from the signed-off one. The metal-only check compares the
       patched layout with the base that the build makes, so a base that came out otherwise,
       from another tool version or thread count, would be judged against a layout that was
       never signed off.
     - major
     - The build takes the base's files from its commit and stops unless the digests of its
       placement and routing equal those recorded for the signed-off base
       (``flow/base_digest.txt``). The base's key is its commit and the tools' versions.
     - ``make base`` with a changed placement digest stops (run base_digest_fault). Three
       rebuilds of the base from its commit matched the recorded digests.
   * - R26
     - A hold miss after the patch. Rerouted nets and new loads change delays on the base's
       paths, and a miss at an SRAM input has only the delay cells of the base to use.
     - moderate
     - The patch stage repairs hold at FF in both modes with the ECO's margins (7 ps, 13 ps at
       SRAM inputs): each missing endpoint takes the nearest free spare delay cell, those of the
       SRAM channel modules included, and its nets are routed again among the held wires. A
       cell is taken only within 20 um of the pin, and only if the setup slack through the padded
       net at SS stays at the ECO's margin; a miss that none can take is listed, and one under
       0 ps stops the stage.
     - Run hold_plant: margins raised by 0.5 ps planted 11 misses, which took 11 spare delay
       cells and were cleared (hold at FF +7.7 ps), at a setup cost of 2.6 ps on one path,
       before the guard. Run hold_guard: margins raised by 1.0 ps, 11 cells, setup +16.3 ps and
       hold +8.2 ps; 16 SRAM-input misses had no delay cell within 20 um and were listed. Runs
       hold_guard_setup and hold_guard_stop show the guard refusing cells and stopping the
       stage (record lanes2_v1_3, section 6).
   * - R27
     - A gated register placed on a free-running spare flop. The new flag sits behind the angle
       unit's root gate in the RTL. On a spare flop clocked in every cycle it would take its
       next state also where the gate is closed.
     - moderate
     - The derivation takes the enable of every gate that the new netlist puts before the
       register and the base register lacks into its next state (a multiplexer that holds the
       flop's own value), reading the root gate's enable pin of the base.
     - The patched netlist is proved equal to the RTL with the angle unit's registers paired
       (``make equiv``), and the sign-off equiv and rtl checks pass on it.
   * - R28
     - Used and unused spares in the register-paired equivalence jobs. Unused spares have no
       counterpart in the RTL; a used spare flop has another name than the register that it
       stands for; unused spare flops sit in the scan chains.
     - minor
     - The patch stage writes a map from what each used spare stands for to the spare. The
       netlist copy for the jobs keeps the mapped spares, gives a used spare flop the register's
       name and leaves every other spare out, an unused spare flop as a wire in its chain.
     - ``make equiv`` passes 15 of 15 jobs on the patched netlist. With no map (all spares left
       out) the layout job fails at the patched register's undriven input (run equiv_nomap).
   * - R29
     - The spare flops stand apart over the whole core and run free. As sinks of the root tree
       they made it about 70 ps later, and the core skew of the final layout was 70.5 ps at SS
       (limit 60). With a tree of their own the tree stage gave 37.4 ps, but the final layout
       came out at 70.3 ps, set by about 120 channel registers of the snapshot buffer whose long
       branch over the macro rows reached a 67 ps edge on its routed wires against the 55 ps
       that the tree was built to, and arrived 45 ps later than estimated.
     - major
     - The spare flops get a tree of their own after the others, delayed at its root to the
       mean arrival of the other sinks, and the trees are built to 45 ps of slew.
     - The own skew check of ``make signoff`` on the bases of 7d819a3, 3dcfdb2 and 065c29a:
       70.5, 70.3 and 41.8 ps at SS (record lanes2_v1_3, section 3).
   * - R30
     - The sign-off fault ``macro_rotated`` damaged and checked the placement in the patch's
       folder, which the flow of release 1.3 does not write, since the placement is the base's.
       Its clean run failed, and with it the faults check of the whole run on the release build.
       It had passed where an older placement still stood in that folder.
     - moderate
     - The fault damages the base's placement (``build/base``) and runs the floorplan check on
       it.
     - Run signoff_v1_3 failed the faults check on that entry alone; the faults check on the
       same build after the fix passed 14 of 14 (run faults_v1_3), and the release run passed
       15 of 15 (run release_v1_3).
   * - G1
     - The 1.35 GHz configuration kept its ``[frozen]`` table against the base of release 1.3.
       The grade resizes thousands of cells and builds its trees again, so the frozen check fails
       on the grade's layout; without the table alone, ``tfoe.toml`` would sign off a new layout
       whose insertion delay differs from release 1.3's, and a chip tree balanced to 1.3 would
       clock the port registers over 100 ps early.
     - serious
     - The grade is a new layout on all layers for both speeds. ``signoff/tfoe.toml`` has no
       ``[frozen]`` table and judges that layout at 740 ps against the mission's limits; the
       1.35 GHz part stays release 1.3, built from its commit, until the chip takes the new
       layout, and the integration notes give the new insertion delay for the chip's tree.
     - Both whole sign-off runs on one build of the grade's commit (record lanes2_v1_4,
       section 5).
   * - G2
     - Sign-off runs every bench at the first clock of ``design.json`` (0.74 ns), so under the
       grade's limits the power check's period item fails, and the project's own BIST bench (then
       fixed at 0.740 ns), power and IR runs would measure 1.35 GHz and pass while judging the
       wrong speed.
     - serious
     - The grade's configuration gives the period in its power workload (``+period_ns=0.6667``,
       which the testbench takes ahead of the one that sign-off adds), and the own benches, power
       and IR runs take the grade's period and constraints. The SRAM figures are scaled by
       1.5 / 1.35 (specification, section 9).
     - The power check's period item in both configurations; the BIST logs print the core period
       and the power and IR logs the constraints' period (record lanes2_v1_4, section 5).
   * - G3
     - The trunk above the unit root gates is common to every path inside a unit, and the timer
       removes the pessimism of a common clock path, so shortening the trunk gains nothing on the
       accumulator loops; even a trunk of no delay leaves about 360 ps of insertion.
     - moderate
     - The trunk is not part of the budget. Time is sought in the logic, the flops and the
       branches below the unit gates, and the insertion delay is held at most at release 1.3's
       511.7 ps at SS and reported with its parts.
     - The trial at 666.7 ps lists the pessimism removed on its worst paths (45 to 58 ps on every
       register path) and the ends that cross between units (25 of 454) (record lanes2_v1_4,
       section 2).
   * - G4
     - On the layout of release 1.3 the flow read +16.3 ps where sign-off read +21.9 ps, and the SS
       timing view, written from the flow's extraction, gives a minimum period of 723.7 ps. A
       budget of 52 ps would leave that view at 671.7 ps, and a chip timed from it at 666.7 ps
       would miss by 5 ps.
     - moderate
     - The budget is 57 ps on the flow's extraction; the SS timing view's minimum period must be
       at most 666.7 ps (specification, section 9.1).
     - The grade's SS timing view and the flow's and sign-off's setup slack at SS, both at least 0
       (record lanes2_v1_4, section 5).
   * - R31
     - The ingest's 256-bit data word was loaded on an accepted beat, so the enable of its four
       clock gates came from ``snap_tvalid`` after the port's 300 ps budget and over 327 um, the
       pin lying at the west end of the south edge. At 666.7 ps the gates missed their setup by
       up to 69.4 ps (trial, run trial_1500).
     - major
     - The word is loaded whenever ``snap_tready`` is high. It is read only under
       ``write_valid``, which follows an accepted beat, so the written snapshot is the same, and
       the gates' enable is a register. An RTL assertion holds every written word to the beat
       accepted in the cycle before.
     - The locked testbench and its assertion on the RTL and netlists; the unit proof against
       release 1.3, which fails at ``beat_data`` alone; mutants on the new RTL (record
       lanes2_v1_4, section 4).
   * - R32
     - Repair was barred from the scan flip-flops, so every flop kept the size and flavour that
       synthesis gave it. On the trial's worst CORDIC path the launching SDFHx1 (L flavour) took
       98.0 ps of the period, and the tree stage's repair stopped at -72.3 ps, a miss of over 8%
       of the period, which it does not close at higher prices.
     - major
     - Repair sizes the SDFH flops and picks their flavour; plain and SDFL flops stay barred.
       Every stage runs at high effort, which adds setup repair and places new logic again.
     - A probe on the trial's database: the same path at -39.3 ps as built and +11.3 ps with an
       SDFHx4 of the SLVT flavour. The tree stage of attempt 1 at +0.5 ps (run a1_1500); SLVT
       share checked on every build.
   * - R33
     - Chains were stitched after the first global placement. In the timing-driven placement
       that follows, the last group of chain 0 moved 170 um east of the output buffer of
       ``scan_out[0]``, and the functional path to that port missed its 330 ps budget by 36.2 ps
       at 666.7 ps.
     - moderate
     - The spares and the chains follow the timing-driven placement.
     - Trial against attempt 1: no output path among the failing or near-failing ends of the
       tree stage (runs trial_1500, a1_1500); scan shift on the final netlist at SS and FF.
   * - R34
     - Ends between two clock trees that share no path below the ports: the ``clk_reg`` and
       ``clk_core`` trees in shift mode, where the test clock drives both ports, and the spare
       flops' tree. Sign-off's extraction of both trees counts in full against their hold, and on
       the layout of attempt 1 it read ``request_wdata[0]`` to ``access_wdata[0]`` 8.8 ps worse
       than the flow's, -1.5 ps at FF in shift mode, within the ECO's margin of 7 ps on the flow's
       reading.
     - major
     - The ECO gives every end whose hold path has no reconvergence credit the 13 ps margin of the
       SRAM inputs (specification, section 8.1), padding it with a delay cell at the pin.
     - Run a2_1500: 13 such ends padded, sign-off hold +1.2 ps at FF in both modes (the worst
       end now an input port), the slack check 39 of 39 (record lanes2_v1_4, section 4).
   * - R35
     - The final stage's key file was named ``final.key``, and the stage removes ``final.*``
       before it runs, its key among them. The next call of make found no key and ran the
       stage again, which removed the GDS that an earlier call was still writing.
     - moderate
     - The key is ``finish.key``, apart from the stage's outputs.
     - A second ``make flow`` after a complete one runs no stage.
   * - R36
     - The own checks' RTL runs (idle macros and four-state without a final netlist, and the
       planted idle-macro fault) listed no model of the tie cells that the revision field
       instantiates since release 1.3, so they could not compile.
     - minor
     - The RTL file list takes the simple cells' models too.
     - The RTL runs of ``make check-faults`` compile and the planted fault is caught.

2. Results
==========

The table gives the result of each covering test or run. R1 to R14 were run on the frozen RTL
and its layout (runs lanes2_freeze and lanes2_route, and the testbench runs of the sign-off
command), R15 to R21 on the runs after the freeze that each row names. The whole sign-off run on
the release 1.2 build (run signoff_v1_2) passes every check that covers them. R22 and R23 were
run on the RTL of revision 2 with the sign-off bench, coverage and mutant checks only. The metal
change of the layout is checked in runs of its own. G1 to G4 and R31 to R36 were run on the trial and attempts of
release 1.4 and on its release build (run lanes2_v1_4) with its whole sign-off runs.

=======  =========================================================================================
ID       Result
=======  =========================================================================================
R1       Workload run (six users, three per snapshot) passes. BIST passes on the RTL and on the
         netlist of lanes2_route. The SRAM model's unit test passes and fails three checks on
         the platform's model.
R2       Testbench passes at two lanes and at four. The output unit's unit test packs both.
R3       Elaboration with ``NUM_LANES`` of 3 fails in Verilator and in Yosys.
R4       ``reset_core``, ``reset_reg`` and ``reset_both`` pass.
R5       ``reset_both`` passes from random starts. The four-state run on the final netlist of
         lanes2_freeze finds no control output unknown after reset.
R6       No macro clock or enable is active in the idle window (lanes2_route). The SRAM power at
         full load is 1.66 mW from the requirement's figures, an estimate.
R7       ``passes`` passes at two and three passes.
R8       Skew over every clk_core sink, the 19 SRAM clock pins included, is 46.5 ps at SS and
         49.7 ps at FF (lanes2_freeze). Hold is met at FF. The layout holds about 7,700 hold delay
         cells, over the budget of about 4,600, which stays open.
R9       The floorplan check passes with channels of 18.8 um, and the early sign-off tap rule
         passes.
R10      User 3 of the cases (all antennas equal) reaches the true angle in the model, and the
         testbench matches the model's report for it.
R11      ``backpressure`` passes with ``corr_tready`` low for 1,000 cycles.
R12      The RTL has two plain flops after each synchronizer and three stages on the toggles.
         The crossing check accepts the reset chains (run lanes2_bypass).
R13      ``bist`` passes with a start during ingest.
R14      The model's self-test and the reports of the multipath users match.
R15      The crossing check passes 10 of 10 items with no raw-reset crossing excused, and fails
         with 703 unlisted crossings when the old mapping is planted (run lanes2_bypass).
R16      The chain of 15 jobs proves the routed netlist of run lanes2_bypass equal to the RTL in
         76 s on 4 threads. Each planted fault fails it (record equivalence).
R17      The mutant check catches 29 of 30 mutants over all modules and 18 of 20 in control
         logic (run bypass_mutants, and the same in both release runs). The three survivors are
         caught by RTL assertions in the RTL bench only. Two are proved equivalent (record
         mutant_proofs): the BIST root enable with the sequencer in 7 s, and lane 1's
         correlation hold by a gate property proved with the combiner and sequencer in 152 s.
         The angle unit's stage valid reset is proved equivalent in each of the eight CORDIC
         stages (unit alone outside the reset windows with its lemmas, 66 to 132 s a stage;
         sequencer quiet in them; no user within 9 cycles of a reset).
R18      2,716 delay cells on the layout of run hold_final, of which 1,747 on scan data and 41
         between the trees, with hold met at FF (record hold). The release 1.1 layout holds
         2,897, of which 2,089 on scan data and 16 between the trees, with hold at FF +4.8 ps
         (run signoff_v1_1).
R19      Synthesis of commit 5203577 gives no SV-276 warning. The chain of 15 jobs proves the
         routed netlist of that RTL equal to it with every unit's registers paired, in 60 s on 4
         threads, and an AND2 planted for a NAND2 in the output unit fails its job (record
         equivalence, A6).
R20      On the release 1.2 build (run lanes2_v1_2) the clock network draws 8.32 mW of 32.00
         mW at full load, against 22.37 of 45.85 mW, with 1,070 clock buffers against 8,621 and
         986 gates against 4,633. Skew is 36.8 and 32.6 ps at SS and FF, and the largest sink
         edge at TT 49.5 ps (record lanes2_v1_2).
R21      The release 1.2 build holds 138 delay cells on scan data, against 2,089, and 1,003 in
         all. Scan shift passes on the final netlist at SS and FF (run lanes2_v1_2).
R22      On the RTL of revision 2 the twelve runs pass in the sign-off bench check (run bench_rev2)
         and in the simulator. On release 1.2's RTL the reports of users 6, 7 and 8 fail
         ``ZERO_CORRELATION`` 11 times over six runs, and so they do with only its revision set to
         2. A copy whose report bit follows the flag in every cycle fails both backpressure runs
         at ``rpt_data`` stability. The mutant check catches 29 of 30 and 18 of 20 with the three
         survivors of release 1.2, proved again (run mutants_rev2, record zero_correlation_tests).
R23      The testbench of release 1.2, with its cases, fails the new RTL in the ``passes`` run with
         ``reserved bits 0x01`` for user 6 and at the ``ID`` read. The new testbench fails
         ``reserved bits 0x01`` on a copy that drives bit 59 with the flag, and fails every run at
         the ``ID`` read on release 1.2's RTL.
G1       ``signoff/tfoe.toml`` has no ``[frozen]`` table. Both configurations judge the layout of
         one build of commit e4fc3ae: the grade's whole run gave SIGNOFF PASS with 29 checks (run
         signoff_1500_v1_4), and the whole run at 740 ps as well (run signoff_v1_4). The integration notes give the new insertion delay
         (394.2 to 430.9 ps at SS, against 470.0 to 511.7 ps).
G2       The grade's power check passed its period item with the workload at 0.6667 ns (run
         signoff_1500_v1_4); the BIST logs print 0.6667 ns and the power and IR logs a core
         period of 666.7 ps (run lanes2_v1_4).
G3       The trial's register paths had 45 to 58 ps of pessimism removed, and 25 of its 454
         failing ends crossed between units (run trial_1500).
G4       The SS timing view's session gives a minimum period of 642.1 ps; setup at SS is +17.3 ps
         on the flow's extraction and +19.4 ps on sign-off's (runs lanes2_v1_4,
         signoff_1500_v1_4).
R31      The unit proofs against release 1.3 fail in the ingest at the 256 ``beat_data``
         registers alone; the assertion holds in every bench run, the bench passes on RTL and
         netlists, and the mutant check gives 29 of 30 and 18 of 20 (runs a1_function,
         signoff_1500_v1_4). The gates' enables left the failing ends (run a1_1500).
R32      The worst CORDIC path went from -39.3 ps to +11.3 ps with an SLVT SDFHx4 at launch
         (probe on the trial's database); the tree stage of attempt 1 reached +0.5 ps, SLVT
         16.26% (runs a1_1500, lanes2_v1_4).
R33      No output path among the ends with less than 15 ps after the tree (run a1_1500); scan
         shift passes at SS and FF on the final netlist (run lanes2_v1_4).
R34      The ECO padded 13 ends between trees, and sign-off hold went from -1.5 ps to +1.2 ps at
         FF (runs a1_1500, a2_1500).
R35      A second ``make flow`` in the release clone ran no stage, in 3 s (run lanes2_v1_4).
R36      ``make fault-idle-macros`` compiles the RTL run and misses as it should (1 of 19 macros
         enabled with the forced enable).
=======  =========================================================================================
