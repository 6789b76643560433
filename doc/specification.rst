.. ----------------------------------------------------------------------------
.. specification.rst
.. Suzhou-TFOE block specification
.. ----------------------------------------------------------------------------

==========================================
Suzhou-TFOE timing and frequency estimator
==========================================

1. Design
=========

Suzhou-TFOE estimates the timing and frequency offset of each uplink user from the two SRS
symbols of the front-end channel estimator. A user is 128 RB-pair estimates for each of 64
antennas in each of two symbols, 16-bit I and Q. The block stores the user in a ping-pong
snapshot buffer, derotates it by the current estimate, correlates across tones and across the
two symbols, combines the antennas by the dominant eigenvector of the sub-band correlations, and
turns the combined correlations into a new estimate with a CORDIC. It does this in two or three
passes, each at a longer tone lag. The last pass streams the corrected, symbol-averaged snapshot
to the beam-weight computer, and a 64-bit report carries the final estimate.

The block is one flat ASAP7 level, ``tfoe``, clocked by ``clk_core`` at 1.35 GHz (0.740 ns) at
the SS corner (0.63 V, 100 C). From release 1.4 it is built as a 1.5 GHz grade (0.6667 ns) whose
layout serves both speeds (section 9). The register port runs on ``clk_reg`` (100 MHz), asynchronous to
the core. The baseband chip carries two copies, one per 100 MHz carrier. The ports, the register
map and the behaviour at the ports are given in the interface specification (Suzhou-TFOE
interface specification).

This specification describes revision 2 of the block, which ``ID`` reads in its revision field.
Revision 2 adds the report's zero-correlation flag (section 2.8) to revision 1, which was signed
off as release 1.2, with one register in the angle unit.

The number of antenna lanes is the parameter ``NUM_LANES``. It is 2 or 4, and any other value
stops elaboration. Two lanes are built. The trial synthesis gave 140,800 cells at four lanes and
109,800 at two, both well above the 80,000 instances that the requirement plans, so the count
nearest the plan was taken. After the periphery was reduced, two lanes synthesize to about 94,500
cells (run records, trial synthesis).

1.1 Units
---------

The units below are one module each. Their instance names are fixed, because the floorplan
scripts find the macros and the unit regions by them.

=============================  =========================  ==============================================
Module                         Instance                   Function
=============================  =========================  ==============================================
``tfoe_ingest``                ``u_ingest``               AXI4-Stream sink, beat count, framing check
``tfoe_snapshot_buffer``       ``u_snapshot_buffer``      16 snapshot SRAMs, write registers, read mux
``tfoe_lane``                  ``g_lane[l].u_lane``       derotate, round, correlate, accumulate, average
``tfoe_phase_generator``       ``u_phase_generator``      phase accumulator, phasor table, quadrant fold
``tfoe_correlation_store``     ``u_correlation_store``    two correlation SRAMs, write queue, read port
``tfoe_combiner``              ``u_combiner``             power iteration and antenna combination
``tfoe_angle_unit``            ``u_angle_unit``           normalisation, CORDIC, estimate update
``tfoe_output``                ``u_output``               beat packing, output FIFO, report register
``tfoe_sequencer``             ``u_sequencer``            user queue, snapshot ownership, pass control
``tfoe_register_file``         ``u_register_file``        register map, register port crossing
``tfoe_memory_bist``           ``u_memory_bist``          March C- controller over all 19 SRAMs
``tfoe_sram``                  ``u_sram`` and others      SRAM wrapper, compare, access gate
``tfoe_clock_gate``            various                    integrated clock gate wrapper
``tfoe_synchronizer``          various                    two-flop synchronizer wrapper
``tfoe_reset_synchronizer``    ``u_*_reset_sync``         reset synchronizer and reset pipeline
=============================  =========================  ==============================================

2. Arithmetic
=============

The processing is defined bit-exactly below, and the reference model in model/ follows it. All
values are two's complement. The following operations are used:

* ``v >>> n`` is an arithmetic shift right, which rounds toward minus infinity.
* ``rnd(v, n)`` is ``(v + 2^(n-1)) >>> n`` for n of 1 or more, and ``v`` for n of 0.
* ``satW(v)`` clamps v to the range of a W-bit signed number.
* A complex value has an I part and a Q part. Shifts, ``rnd`` and ``sat`` act on both parts alone.
  ``a * b`` is the complex product with ``(aI bI - aQ bQ, aI bQ + aQ bI)``, and ``conj(a)`` is
  ``(aI, -aQ)``.
* Phases are 24-bit words, in which 2^24 is one turn. Phase arithmetic is modulo 2^24.

2.1 Input samples
-----------------

Beat n of a user (0 to 2047) is n = 1024 s + 8 k + g, for symbol s (0, 1), tone k (0 to 127) and
antenna group g (0 to 7). It holds antennas 8 g to 8 g + 7. Antenna a takes bits
[32 (a mod 8) + 15 : 32 (a mod 8)] as I and the next 16 bits as Q. The sample is x(s, k, a).

2.2 Derotation
--------------

Pass p uses the estimate (tau, nu), a timing slope in phase per RB-pair and a frequency offset in
phase per symbol interval. The first pass of every user starts from (0, 0). The phase of a sample
is measured from tone 64:

``theta(s, k) = tau (k - 64) + nu s``  (modulo 2^24)

The phasor table holds 256 entries of a quarter wave. Entry i holds the cosine in bits [15:0] and
the sine in bits [31:16], both signed, for the angle 2 pi i / 1024. The register port writes the
table, so its content is the software's. The table is read at index i = theta[21:14], and the
quadrant q = theta[23:22] folds the entry (c, s) into a 17-bit phasor (C, S):

=========  ========  ========
q          C         S
=========  ========  ========
0          c         s
1          -s        c
2          -c        -s
3          s         -c
=========  ========  ========

The derotated sample is the product with the conjugate phasor, rounded to 12 bits:

``yI = xI C + xQ S``, ``yQ = xQ C - xI S``, and ``y(s, k, a) = sat12(rnd(y, 19))``.

2.3 Lane correlations
---------------------

Sub-band b (0 to 15) holds tones 8 b to 8 b + 7. The tone lag of pass p is L = 2^lag_p RB-pairs
(1, 2 or 4), set by register. For each antenna and sub-band the lane accumulates two correlations
in 36 bits:

* tone-lag: ``At(b, a) = sum over s in {0, 1} and k in sub-band b with k >= L of y(s, k, a) conj(y(s, k - L, a))``
* symbol-lag: ``As(b, a) = sum over k in sub-band b of y(1, k, a) conj(y(0, k, a))``

A term with k < L is left out. No sum can overflow 36 bits.

2.4 Correlation store format
----------------------------

Each correlation is stored in block floating point. For a value v, the exponent e is the least e
from 0 to 24 for which both ``vI >>> e`` and ``vQ >>> e`` lie in [-2048, 2047]. The mantissa is
``m = sat12(rnd(v, e))``. A slot holds the mantissa I in bits [11:0], the mantissa Q in bits
[23:12] and e in bits [28:24]; bits [31:29] are zero. Word address 16 b + a / 4 holds antennas
4 (a / 4) to 4 (a / 4) + 3 of sub-band b, antenna a in slot a mod 4 at bits [32 (a mod 4) + 31 :
32 (a mod 4)]. The tone-lag macro holds At and the symbol-lag macro holds As. Each pass overwrites
both. The largest exponent written in a pass is Et for the tone-lag macro and Es for the
symbol-lag macro.

2.5 Combiner
------------

The combiner iterates a sub-band vector sigma of 16 complex 12-bit entries. The first pass of a
user starts from sigma(b) = (1024, 0) for every b. A later pass starts from the vector that the
pass before it left. Pass p makes N_p sweeps (1 to 15, set by register, defaults 3, 2 and 2). Let
(mt, et) be the stored tone-lag slot of (b, a), (ms, es) the symbol-lag slot, dt = Et - et and
ds = Es - es. Each sweep computes, in this order:

* ``Y(a) = sum over b of (mt(b, a) * sigma(b)) >>> dt(b, a)``, and ``w(a) = sat12(rnd(Y(a), 16))``
* ``Z(b) = sum over a of (conj(mt(b, a)) * w(a)) >>> dt(b, a)``
* the next sigma: the exponent f is the least f of 0 or more for which every ``Z(b) >>> f`` lies in
  [-2048, 2047] in both parts, and ``sigma(b) = sat12(rnd(Z(b), f))``. If every Z(b) is zero, sigma
  keeps its value.

The shift by dt acts on the complex product, part by part. The last sweep of a pass also forms
the combined correlations from the antenna weights w(a) of that sweep:

* ``T(a) = sum over b of (mt(b, a) << 12) >>> dt(b, a)``, and ``t(a) = sat12(rnd(T(a), 16))``
* ``U(a) = sum over b of (ms(b, a) << 12) >>> ds(b, a)``, and ``u(a) = sat12(rnd(U(a), 16))``
* ``Ct = sum over a of conj(w(a)) * t(a)``, ``W = sum over a of w(a)`` and
  ``Cs = sum over a of u(a)``
* ``Gt = n16(Ct) * n16(W)``, where ``n16(v) = v >>> e`` for the least e of 0 or more for which
  both parts fit in 16 bits, and ``Gs = Cs << 14``.

The eigenvector has no phase of its own, so the combined tone-lag correlation is multiplied by the
antenna sum W of the weights. This makes Gt independent of the phase that power iteration leaves
on w, and keeps its angle equal to the tone-lag angle (design review finding R10). The symbol-lag
correlation of every antenna already has the frequency angle, so the antennas are summed without
weights. Weighting them by conj(w) and then by W would add the spread of the per-antenna tone-lag
angles to the frequency estimate, a bias that grows with the lag, and weighting them by the power
of w doubles the error in noise (design review finding R14). The shift by 14 gives Gs the
width of Gt, because the normalisation of the angle unit only shifts right and the CORDIC loses
precision on a small input.

2.6 Angle unit
--------------

The angle of a complex value G (Gt or Gs) is found by a vectoring CORDIC:

1. If both parts of G are zero, the angle is 0, and the zero-correlation flag of the user is set
   (section 2.8).
2. Normalise: ``(x, y) = G >>> e`` for the least e of 0 or more for which both parts lie in
   [-2^17, 2^17).
3. Pre-rotate: if x < 0, then ``(x, y) = (-x, -y)`` and z = 2^23; else z = 0.
4. For i from 0 to 15: if y >= 0, then ``(x, y, z) = (x + (y >>> i), y - (x >>> i), z + alpha(i))``;
   else ``(x, y, z) = (x - (y >>> i), y + (x >>> i), z - alpha(i))``. x and y are 21-bit signed.
5. The angle is z modulo 2^24, read as a signed 24-bit number.

The table below gives alpha(i) = round(2^24 atan(2^-i) / (2 pi)).

===  =========  ===  ======  ===  =====  ===  ====
i    alpha(i)   i    alpha   i    alpha  i    alpha
===  =========  ===  ======  ===  =====  ===  ====
0    2097152    4    166669  8    10430  12   652
1    1238021    5    83416   9    5215   13   326
2    654136     6    41718   10   2608   14   163
3    332050     7    20860   11   1304   15   81
===  =========  ===  ======  ===  =====  ===  ====

2.7 Estimate update
-------------------

After pass p, with phit the angle of Gt and phis the angle of Gs:

``tau = tau + (phit >>> lag_p)`` and ``nu = nu + phis``  (modulo 2^24)

2.8 Corrected snapshot and report
---------------------------------

The last pass derotates with the estimate of the passes before it. Its output sample for tone k
and antenna a is the sum of the two derotated symbols, scaled to 16 bits:

``r(k, a) = 8 (y(0, k, a) + y(1, k, a))``

This is exact, so no rounding is needed. Beat j of the corrected stream (0 to 2047) is
j = 1024 h + 8 k + q for half h (0, 1), tone k and quad q (0 to 7), and holds antennas
32 h + 4 q to 32 h + 4 q + 3, antenna 32 h + 4 q + i in bits [32 i + 15 : 32 i] (I) and
[32 i + 31 : 32 i + 16] (Q). The report carries the estimate after the last pass.

The report also carries the zero-correlation flag. It is 1 when Gt or Gs had both parts zero in
any pass of the user, so that step 1 of section 2.6 took its angle as 0, and 0 otherwise. A user
whose estimates carry no energy on any antenna reports a zero estimate, which without the flag
could not be told from a true zero offset. One correlation alone can be zero too. With the second
symbol blanked, Gs is zero in every pass and the frequency stays 0, and on even RB-pairs only, Gt
of a pass at lag 1 is zero. The bit position is given in the interface specification.

The angle unit keeps the flag in one register beside tau and nu. It is cleared with them when a
user's first pass starts, and set by a CORDIC result that carries the zero mark of step 1. The
report register takes it together with tau and nu, one cycle or more before the next user's
clear, so a report held at the port keeps its flag while the next user's passes run.

3. Schedule and throughput
==========================

3.1 Lane schedule
-----------------

Each lane processes one sample a cycle. With four lanes, lane l owns antenna groups l and l + 4.
With two lanes, lane l owns groups l, l + 2, l + 4 and l + 6, and interleaves the two groups of
the same half tone by tone, so the output order is the same. All lanes work in lock step on the
same tone and symbol, so one phasor serves all of them. The order of samples in a lane is, from
the outermost loop: half h, tone k, group of the half, symbol s, antenna a mod 8. A lane reads one
snapshot word every eight cycles, and registers it in the cycle after the read.

The symbol-lag product needs the same antenna's sample of symbol 0 from eight samples earlier.
The tone-lag product at lag L needs the sample from 16 L G samples earlier, where G is the number
of groups that the lane interleaves in a half (1 with four lanes, 2 with two). The delay line
therefore holds 64 G samples. The accumulators are rotating registers of 8 G entries, one per
antenna of the current tone, and each addition is a single-cycle loop of 36 bits.

Delay lines, accumulators and the phase generator advance only on valid samples. The sequencer
issues snapshot reads only while the output FIFO has room for every sample in flight, and stops
at a tone boundary, so backpressure on the corrected stream stalls the lanes without loss
(design review finding R11).

3.2 Combiner schedule
---------------------

A sweep reads the tone-lag macro once, one word a cycle, antenna quad by antenna quad: for quad q
from 0 to 15 it reads the addresses 16 b + q for b from 0 to 15. Lane j takes slot j of
each word: it accumulates Y on its tone-lag multiplier and, for the quad before, Z on its
symbol-lag multiplier from the mantissas that it kept. The last sweep also reads the symbol-lag
macro at the same address. The derotation multiplier forms the terms of Ct, and an adder forms
Cs. With two
lanes a word is taken in two cycles.

3.3 Cycle budget
----------------

The budget below is for four lanes and the default of three passes with 3, 2 and 2 sweeps.

=======================================  ============
Step                                     Cycles
=======================================  ============
Lane passes, 3 x 4,096                   12,288
Sweeps, 7 x (256 + 16 + 10)              1,974
Angle unit and turnaround, 3 x 25        75
Pipeline fill and drain, 3 x 40          120
Total per user                           14,457
=======================================  ============

The requirement is one user in at most 16,000 cycles with four lanes, so about 10% is spare. Two
lanes double the lane and sweep rows, to about 28,500 cycles against 32,000, which is the
requirement scaled to two lanes. The testbench measures the
steady-state interval between reports in a continuous stream (figure ``user_cycles``).

The RTL as built keeps the schedule below, which the testbench holds exactly for every user that
starts at once (testbench section 4.1). A sweep takes 309 cycles at four lanes against the 282 of
the budget, so a user of set 0 takes 14,621 cycles at four lanes and 28,813 at two, 8.6% and
10.0% under the requirement.

=============================================  ==========  =========
Part                                           Four lanes  Two lanes
=============================================  ==========  =========
Words of a pass, 8 cycles each                 4,096       8,192
Fixed part of a pass                           56          56
Sweep                                          309         581
Sweep that keeps sigma                         293         565
Report, once per user                          2           2
User of set 0 (passes of 3, 2 and 2 sweeps)    14,621      28,813
=============================================  ==========  =========

3.4 Turnaround
--------------

From the combined correlation entering the arctangent to the first sample derotated with the new
estimate takes at most 25 cycles:

==========================================  ======
Stage                                       Cycles
==========================================  ======
Normalise                                   2
CORDIC, 16 iterations at two per stage      8
Scale by lag and update estimate            2
Phase of the first word                     1
Table address, SRAM read, output register   3
Quadrant fold                               1
Derotating multiply and rounding            5
Total                                       22
==========================================  ======

The RTL adds the cycle in which Gs enters the unit and the sequencer's setup of the next pass,
so the turnaround measures 24 cycles. The RTL asserts the bound of 25 in every pass that does not
wait for a held report or for room in the output FIFO (testbench section 4.2).

4. Memories
===========

The 19 macros are the platform's SRAM views, each behind a wrapper. The wrapper holds a BIST
compare stage with a fail flag, and an access clock gate and chip enable, both closed in any cycle
in which the macro is not accessed. The BIST multiplexer of a snapshot macro sits in the write
registers of its column, which serve four macros, and that of a correlation or table macro in its
wrapper. The platform's Liberty charges 1.345 pJ on
every clock edge whatever the chip enable does, so without the gate the 19 macros would draw about
69 mW at all times (design review finding R6).

=========================  =====  ====================================================
Macro                      Count  Use
=========================  =====  ====================================================
``fakeram7_256x256``       16     macro 8 S + g holds group g of snapshot S, address 128 s + k
``fakeram_256x128``        2      tone-lag and symbol-lag correlations of the current pass
``fakeram7_256x32``        1      phasor table, loaded through the register port
=========================  =====  ====================================================

The platform's simulation models OR each write into the old word and drive X on the cycle after a
cycle without access. The project simulates with its own model of each macro (tb/sram_models),
which overwrites and drives X when not read, and every read word is registered in the cycle after
the read (design review finding R1). The macros have a typical view only, so they are derated by
10% at every corner. For IR analysis the requirement's figures apply: 2.0 mW for a 256x256 macro,
1.2 mW for a 256x128 and 0.5 mW for the 256x32 when accessed every cycle, and 0.05 mW when
disabled. These are estimates.

5. Clocks, resets and test
==========================

5.1 Clocks
----------

=============  =========  ==========================================================
Clock          Period     Use
=============  =========  ==========================================================
``clk_core``   0.740 ns   every unit except the register-port side of the crossing
               0.6667 ns  the same, in the 1.5 GHz grade (section 9)
``clk_reg``    10 ns      register port side of the request and acknowledge crossing
``clk_test``   10 ns      shift mode, created on both clock ports
=============  =========  ==========================================================

The core clock tree is balanced to 60 ps over every sink, register and SRAM clock pins alike. Each
unit has a root clock gate, each lane has gates per pipeline group, each SRAM has its own access
gate, and synthesis gates register groups of 8 to 32 bits with enables. At least 95% of flip-flops
are behind a gate. While a domain's reset is asserted, every clock gate enable of that domain is
forced open, so that the synchronous reset reaches every register (design review finding R5).
Every gate's test enable is ``scan_en``.

The structure follows the data flow (design review finding R20). A group gate drives up to 32
register or SRAM clock pins within 50 um straight, without a buffer between, from the centroid of
its sinks, and is a leaf of the tree. It is the smallest of the ICGx4, ICGx5, ICGx6p67DC and
ICGx8DC whose edge at its sinks meets 70 ps at SS. A gate's clock pin (2.06 fF) loads the tree
as much as four or five flop clock pins, so groups under 8 bits keep their multiplexers. The
RTL's root and lane gates, and groups that placement spread further, drive trees of buffers
whose leaves aim at 55 ps at SS (45 ps from release 1.3 on) and drive at most 24 sinks within
60 um. The tree is bounded at 40 ps. The nets from the port through the root gates to the first
buffers of each unit carry the tree's rule of double spacing. From release 1.3 on, the 120 spare
flip-flops (section 6.2) get a tree of their own after the others, delayed at its root to the
mean arrival of the other sinks. With leaves at 55 ps, a long branch of the snapshot buffer over
the macro rows reached a 67 ps edge on its routed wires and 45 ps more delay than the tree stage
estimated, which put the skew at 70 ps (record lanes2_v1_3).

The built trees of run lanes2_v1_2 are given in the table below. The figures come from the final
layout on extracted wires (``make handoff-figures``), from the clock port with the driving cell
of the constraints and without the on-chip variation derates. A level is one buffer or one clock
gate between the clock port and a sink. The ``clk_reg`` tree starts with buffers that delay it to
the mean arrival of ``clk_core``, so that in shift mode, where the test clock drives both ports,
paths between the two trees need no hold padding (design review finding R18).

=====================================  ======================================  ======================
Figure, run lanes2_v1_2                ``clk_core``                            ``clk_reg``
=====================================  ======================================  ======================
Sinks                                  27,865 registers, 19 SRAM clock pins    96 registers
Buffer levels                          7 to 11                                 13 to 18
Clock gate levels                      0 to 3                                  0 to 2
Levels in all                          10 to 12                                15 to 18
Insertion delay at SS                  398.9 to 435.7 ps, mean 418.4 ps        430.2 to 437.2 ps
Insertion delay at TT                  296.2 to 329.1 ps, mean 310.2 ps        313.6 to 320.7 ps
Insertion delay at FF                  236.6 to 269.2 ps, mean 249.7 ps        243.5 to 253.0 ps
Spread of arrival at SS, TT and FF     36.8, 32.8 and 32.6 ps                  6.9, 7.1 and 9.5 ps
Edge at the sinks at SS                mean 55.5 ps, largest 72.1 ps           with ``clk_core``
Edge at the sinks at TT                mean 37.1 ps, largest 49.5 ps           with ``clk_core``
=====================================  ======================================  ======================

The two trees hold 1,070 LVT buffers (370 ``BUFx4``, 355 ``BUFx6f``, 36 ``BUFx8``, 223
``BUFx12f`` and 86 ``BUFx16f``) and 63.3 mm of clock wire. Of the 986 clock gates, 490 drive 25 to
32 sinks straight, 345 drive 17 to 24, 10 drive 9 to 16 and 23 drive 1 to 8 (the SRAM access gates
among them), and 118 drive a tree. The insertion delay is set by the 185 um from the west-edge
clock pin to the unit root gates (three buffers, about 110 ps at SS), the root and lane gates
(about 30 to 40 ps each), two or three buffer levels in each unit's tree (about 110 ps) and the
group gate with up to 32 flip-flops (about 65 ps). Of the ``clk_core`` sinks, 16,125 lie behind
three clock gates, 10,951 behind two, 770 behind one and 38 behind none.

5.2 Resets
----------

Each reset input passes a two-flop synchronizer with asynchronous assertion and then plain
flip-flops, and only the output of the last flop is used, synchronously, by the registers and by
the clock-gate enables. The core reset in ``clk_core`` has three plain stages and every other
synchronized reset two. The second stage of the core reset clears ``snap_tready``,
``corr_tvalid`` and ``rpt_valid`` one cycle ahead of the units, so no stream port completes a
transfer at an edge at which the unit behind it is in reset (interface specification, section
5.2). At least two plain stages keep the asynchronous assertion edge away from any D input or gate
enable (design review finding R12). ``test_mode`` bypasses the synchronizers through one
AND-OR-invert cell for each synchronized output, instantiated in the RTL and kept through
synthesis, so the raw reset reaches only its synchronizer and those cells (finding R15). No ASAP7
scan flip-flop has an asynchronous reset, so every other register resets synchronously.

Each domain's reset is also synchronized into the other domain, and the register-port handshake is
held clear while either domain is in reset. The handshake toggles pass three synchronizer stages,
one more than the resets, so a toggle never arrives before the reset that clears its receiver has
been released on both sides. The minimum reset length (10 ``clk_reg`` cycles) and the behaviour of
each reset alone are given in the interface specification.

5.3 Scan
--------

The design has full scan with 16 chains, each within one clock domain, the ``clk_reg`` domain on
chain 15. Flip-flops are swapped to scan flip-flops after the floorplan and stitched after a first
global placement. Each chain takes whole clock gate groups in stripes and columns by location and
enters each group once, so most hops join two flip-flops on one gate's net, which see no skew in
shift mode (design review finding R21). The reset synchronizers stay out of the chains. In shift mode
``clk_test`` drives both clock ports, ``test_mode`` is 1, both resets are held inactive and
``scan_en`` is timed as a signal.
SRAM chip enables are held low while ``scan_en`` is high. After scan shift the phasor table content
is free, so the table is written again after the reset (integration notes, section 3.2, step 5).

5.4 Memory BIST
---------------

Memory BIST runs in functional mode and is started from the register port. It applies March C-
(up or down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up or down r0) to all 19 macros in
parallel, with four data backgrounds: solid (all zeros), checkerboard (0101 pattern, inverted on
odd addresses), walking one (word w holds a single one at bit w mod width) and walking zero (its
complement). The walking patterns are the register patterns of the read-write test in
High-Level Decision Diagram Tests, slide "Test Data Generation for READ-WRITE Test". A read
compares the read word with the expected word in the wrapper, in the cycle after the read, and
sets the macro's fail flag on a mismatch. The march makes 4 x 10 x 256 accesses to each macro, and
BIST overwrites both snapshots, the correlations and the phasor table. Each SRAM wrapper, and
each column of the snapshot buffer, takes the BIST bus one register after the controller, so the
controller hands the macros back to the sequencer in the cycle after its own bus is released. A
table access or a user that waited for BIST then finds every macro free. Started at idle, BIST
holds ``snap_tready`` low for 10,270 ``clk_core`` cycles. The sequencer's grant, from the cycle
after BIST stops pending to the cycle of the hand-back, is ``STATUS.BIST_RUNNING``. The sequencer
and the controller take a start under one condition, that BIST is neither pending nor granted, so
a start in the cycle of the hand-back is ignored, one in the next cycle runs BIST, and a start
never clears ``BIST_DONE`` and ``BIST_FAIL`` without running BIST. ``BIST_DONE`` rises two cycles
before the grant ends, so ``STATUS`` can read both bits in those two cycles.

6. Floorplan
============

The outline is a 1.5:1 rectangle, long side south, sized for 62% utilization of the core by the
trial netlist (cells and macros over the core area) and fixed at RTL freeze. The estimate below
comes from the plan. The built figures are given in section 6.1.

=========================================================  ==============
Item                                                       Area (um2)
=========================================================  ==============
16 x ``fakeram7_256x256`` (33.25 x 84 um)                  44,688
2 x ``fakeram_256x128`` (16.72 x 84 um)                    2,809
1 x ``fakeram7_256x32`` (8.36 x 42 um)                     351
Standard cells, about 80,000 instances                     about 14,000
Core at 62%                                                about 100,000
=========================================================  ==============

The core is then about 390 x 260 um. The macro pins are all on the 84 um west edge, on M4, so the
macros sit in face-to-face pairs (MY and R0) around a vertical pin channel and are not rotated.
The snapshot macros form four lane columns in the north two thirds, two macros high, snapshot 0 in
the upper row. Column l holds groups l and l + 4 of both snapshots, so a lane's four macros are
next to its read multiplexer, word registers and write registers in the channel. The correlation
pair and the phasor table sit in a central column. The macros take 299 um of the 390 um width,
which leaves about 14 um for each of the five channels, and those channel rows get taps placed by
script (design review finding R9). Signals may cross the macros on M5 to M7.

The lanes lie in the south band under their columns, with ingest to the south-west, the combiner,
angle unit and phase generator in the centre, and the output and report units to the south-east.
The register file, sequencer and BIST controller sit at the west end of the south band, next to
the west-edge pins. The south edge carries, from west to east, the snapshot input, the report and
the corrected output, in the order of the pin list (pins/). The west edge carries the clocks,
resets, register port and test pins. Signals use M1 to M7. M8 and M9 carry only the supply grid.

6.1 Built floorplan
-------------------

The table below gives the outline and macro placement of run lanes2_v1_2. The outline and the
start utilization come from the floorplan stage, and the macro rows and gaps from the final
layout (``make handoff-figures``). Gaps are measured between the macros' own edges, which lie up
to 20 nm inside the whole sites that the placement script counts, so a channel of 18.792 um in
the script is 18.806 um between two snapshot macros.

=============================================  ==================================================
Figure, run lanes2_v1_2                        Value
=============================================  ==================================================
Die                                            398.52 x 265.68 um
Core                                           394.20 x 261.36 um, 2.16 um inside each die edge
Cells and macros at the start                  15,184.2 and 47,848.1 um2, 61.18% of the core
Upper macro row                                10 macros, y from 179.28 to 263.28 um
Lower macro row                                9 macros, y from 95.04 to 179.04 um
Macro columns                                  x from 2.16 to 396.13 um
South band under the macros                    92.88 um high
Pin channel of a lane column                   18.806 um
Pin channel of the central column              18.812 um
Gap between columns back to back               0.122 um, 0.128 um beside the central column
Gap between the macro rows                     0.24 um
=============================================  ==================================================

The central column holds the two correlation macros in the upper row and the phasor table alone
in the lower row, on the east side of its channel.

6.2 Spare cells
---------------

From release 1.3 on, the base layers carry spare cells, so that a late functional change can be
made in metal alone. The plan follows from the block: the logic of a typical fix (a few gates
of fan-in logic, an inverter pair, a register and its hold), placed where the logic is, and hold
delay cells where the SRAM inputs need them. The kit has no multiplexer cell, so an AO22 with a
spare inverter on its select serves as one. The modules are listed below.

===================================  ===================================================  =======
Module                               Cells                                                Count
===================================  ===================================================  =======
Logic module                         2 INVx2, 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1,      120
                                     AOI22x1, OAI22x1, XOR2x1, AO22x1, BUFx2, BUFx4f,
                                     HB1xp67, SDFHx1, TIELOx1 (inputs), TIEHIx1 (free)
SRAM channel module                  2 HB1xp67, HB2xp67, HB4xp67, BUFx2, BUFx4f,          19
                                     TIELOx1 (inputs), TIEHIx1 (free)
Revision tie                         one tie cell of the other value beside each bit of   8
                                     the ``ID`` revision field
===================================  ===================================================  =======

The logic modules are shared out over tiles of 30 x 30 um in proportion to the standard-cell area
that the first global placement puts in each tile, so they stand denser where the logic is and
none under a macro. A tile with k modules cuts its cells into k groups of equal count from west to
east, and a module stands at the mean place of each group. Each SRAM channel module stands 4 um
outside the pin edge of its macro, at the middle of its pins. Every spare is legalized after the
first global placement and then held in place, so later placement and repair keep this spread.

Every input of a spare gate is tied low by its module's tie cell and every output is open. Gates
and tie cells are kept from repair. A free tie cell drives a net of its own with no load, so that
a change moves loads only. The spare flip-flops are plain ``SDFHx1`` cells, clocked from
``clk_core`` without a gate. They get a clock tree of their own once the other trees stand, and
buffers at its root bring their mean arrival at SS to that of the other ``clk_core`` sinks, so
they stay within the skew limit. They join the ``clk_core`` scan chains like any other
flip-flop, so a change that uses one keeps the chain lengths and the shift tests. A register that the RTL gates and a change places on a spare flip-flop takes its gate's
enable into its next-state logic, so that it holds where the RTL holds.

6.3 Revision field
------------------

Each bit of the ``ID`` revision field comes from a tie cell of its own (``tfoe_revision``), which
synthesis and the layout keep, so the read multiplexer of ``ID`` keeps one input per bit. The
spare tie cell of the other value beside each bit lets a metal change move the bit's loads from
one tie cell to the other. Release 1.3 moves bits 0 and 1 (revision 1 to 2), and every later
revision can be set in the same way.

7. Power and IR drop
====================

The grid is fed from bumps on a 50 um pitch over the block, VDD and VSS alternating. Full load is
a continuous user stream, with ingest of the next user overlapping the three passes of the
current one. The IR limit is 3% per rail at 1.25 times full-load power. Static drop scales with
current, so the sign-off limit is 2.4% at full-load power, and the project's own map at 1.25 times
full load takes the SRAM power from the requirement's figures, marked as estimates. Both are
binding.

Standard-cell power at idle (clocks running, no users) must be at most 15% of full load, and at
one-quarter load at most 40%. No macro is enabled at idle. From release 1.2 on, standard-cell
power at full load is at most 41.0 mW at TT on the released workloads, with the clock network at
most 15.0 mW. The patched layout of release 1.3 (run lanes2_v1_3) draws 34.16 mW, of which
10.10 mW in the clock network, 4.65% at idle and 32.5% at quarter load; that of release 1.2 (run
lanes2_v1_2) drew 32.00 mW, 8.32 mW in the clock network. The 1.5 GHz grade's targets scale with
its clock (section 9.2), and its layout (run lanes2_v1_4) draws 42.99 mW at 0.6667 ns, of which
13.03 mW in the clock network, 7.1% at idle and 34.8% at quarter load (integration notes, section
6.2).

8. Timing targets
=================

The targets below are the specification's sign-off limits.

=============================================  =====================================
Target                                         Limit
=============================================  =====================================
Setup and hold, SS and FF, 5% OCV, both modes  met; uncertainty 22 ps setup, 8 ps hold
Stream input delay                             300 ps
Stream output and report delay                 330 ps
Register port delay                            5 ns
SLVT share of instances                        at most 25%
Core clock skew                                at most 60 ps
Static IR drop at 1.25 x full load             at most 3% per rail
Idle and quarter-load standard-cell power      at most 15% and 40% of full load
Flip-flops behind clock gates                  at least 95%
Macros enabled at idle                         none
=============================================  =====================================

8.1 Hold margins and delay cells
--------------------------------

The SRAM inputs need 50 ps of hold plus derate and uncertainty, against about 25 to 35 ps of
clock-to-output at FF. Any lead given to the SRAM clocks must stay within the 60 ps skew, so the
rest is met with delay cells, budgeted at about one per SRAM input (4,600 instances), with the
launch registers placed in the channels (design review finding R8). No delay cell pads a skew
that the clock trees can remove. In shift mode the test clock drives both clock ports, so the
``clk_reg`` tree is delayed at its port until its mean register arrival at SS is within half a
buffer of that of ``clk_core``. Paths between the two trees, the register port and chain 15 then
see the skew of one balanced tree. Each scan chain takes whole clock gate groups, so most hops
need no padding. The layout of run lanes2_v1_2 holds 1,003 delay cells, of which 138 pad scan
data and 391 the SRAM inputs (record lanes2_v1_2; records lanes2_v1_1 and hold give the classes of the
layouts before it).

Hold repair pads only the endpoints whose slack at FF is below its margin. The constraints hold
the on-chip variation and the hold uncertainty, so a margin covers only what the repair cannot yet
see. Before routing that is the coupling capacitance and the routed wires that the estimates lack.
On extracted wires it is the difference between the flow's extraction and that of sign-off, which
reads long nets with about the same capacitance but more delay. The table gives these losses of
hold slack at FF over the endpoints within 30 ps of their limit, on the frozen layout (run
lanes2_freeze) and on two layouts with balanced trees (runs hold_eco and hold_margins).

=============================================================  ========  =========  ========
Loss of hold slack at FF                                       Median    5% exceed  Largest
=============================================================  ========  =========  ========
Placement estimates to global routes (lanes2_freeze)           0.0 ps    1.1 ps     10.9 ps
Global routes to extracted wires (lanes2_freeze)               -0.2 ps   1.1 ps     14.7 ps
Flow's extraction to sign-off's, SRAM inputs (hold_eco)        2.9 ps    8.4 ps     9.9 ps
Flow's extraction to sign-off's, SRAM inputs (hold_margins)    2.4 ps    10.3 ps    12.2 ps
Flow's extraction to sign-off's, other ends (hold_eco)          0.5 ps    1.6 ps     6.4 ps
Flow's extraction to sign-off's, other ends (hold_margins)      0.5 ps    1.6 ps     5.8 ps
Flow's extraction to sign-off's, SRAM inputs (lanes2_v1_2)     2.2 ps    4.4 ps     5.9 ps
Flow's extraction to sign-off's, other ends (lanes2_v1_2)      0.6 ps    1.5 ps     6.8 ps
=============================================================  ========  =========  ========

Nothing repairs after the extracted wires, so their margins cover the largest loss to sign-off: 7
ps, and 13 ps at the SRAM inputs. The loss at an SRAM input comes mostly from the clock path of its
macro, so all inputs of one macro lose about the same, and it differs from layout to layout (6.2 ps
at most on the frozen layout). With the designed clock structure each access gate drives its
macro's clock pin straight, and the loss stays, with the data's share larger. Over all 4,593 SRAM
inputs of the layout of run lanes2_v1_2 it reaches 9.4 ps (snapshot macros 3 and 7), where sign-
off's extraction puts the macro's clock pin 4.1 ps later and its write data 5.2 ps earlier than the
flow's. On the layout built before the scan chains were balanced (record lanes2_v1_2) it reached
12.9 ps, 7.8 ps of clock and 4.8 ps of data, so the 13 ps stay. On the layout of run lanes2_v1_2
the largest loss at other ends within 30 ps is 6.8 ps, within the margin of 7 ps. A repair on
global routes must leave no more than 5% of its endpoints to the repair on extracted wires, so its
margin is 7 + 1.1 ps, rounded to 8 ps. The clock tree stage takes the same 8 ps, because the cells
that it adds stay and the route stage pads again what the placement estimates miss. From release
1.4 the ends between clock trees that share no path below the ports (the ``clk_reg`` and
``clk_core`` trees in shift mode, and the spare flops' tree) keep 13 ps at the ECO too, since
sign-off read one of them 8.8 ps worse than the flow, past the margin of 7 ps (record
lanes2_v1_4, section 3). The ends of input ports keep 13 ps as well. Their delays count from a
reference pin at the mean arrival of the tree, which sign-off picks and extracts on its own, and it
read ``snap_tdata[252]`` 8.9 ps worse than the flow, -0.4 ps at FF in shift mode (record
lanes2_ports, section 4).

9. The 1.5 GHz grade
====================

From release 1.4 the block is built for a faster grade of the same design, with ``clk_core`` at
1.5 GHz (666.7 ps) at the same SS corner. Function, register map, ``ID`` (revision 2), the cycle
schedule, outline, pin list, macros, floorplan frame and spare cells are those of release 1.3.
``clk_reg`` and ``clk_test`` stay at 10 ns, and the port budgets stay in picoseconds (300 ps in,
330 ps out), since the front end and the weight computer move to the same clock with the same
register-to-pin logic. The crossing and reset bounds are one core period, 666.7 ps.

One layout serves both speeds. The table gives the configurations that judge it.

=====================================  ===========================  ===========================
Item                                   1.5 GHz grade                1.35 GHz part
=====================================  ===========================  ===========================
Sign-off configuration                 ``signoff/tfoe_1500.toml``   ``signoff/tfoe.toml``
Core period in the constraints         666.7 ps (the default)       740 ps (``CORE_PERIOD_PS``)
Power workload's core period           0.6667 ns                    0.740 ns
Users in a 500 us slot, two lanes      at least 26 (26.0)           no limit (23.4)
Own checks (power, IR, BIST, scan)     at 0.6667 ns                 not run
=====================================  ===========================  ===========================

The benches are cycle-exact, so a run's verdict does not depend on the period, and they run
``clk_core`` at 0.740 ns unless given ``+period_ns``. Every bench that measures the grade takes
0.6667 ns. The requirement's SRAM power figures hold at 1.35 GHz, so at the grade they are scaled
by 1.5 / 1.35 to 2.22, 1.33 and 0.56 mW when accessed in every cycle (0.05 mW when disabled), and
every figure built on them is an estimate.

9.1 Budget
----------

Release 1.3 met 740 ps with +16.3 ps of setup slack at SS on the flow's extraction and +21.9 ps on
sign-off's, so its SS timing view, written from the flow's extraction, gives a minimum period of
723.7 ps. The grade's view must give at most 666.7 ps, so the worst path must lose 57 ps on the
flow's extraction (52 ps on sign-off's), about 8% of its length, and every path with less than
73.3 ps of slack at 740 ps must lose what it is short. Setup uncertainty (22 ps), the 5% derates
and the port budgets stay, so the whole loss falls on the logic, the wires and the branches of the
trees below their common point. The trunk above the unit root gates is common to every path inside
a unit, and the timer removes its pessimism, so it gains nothing there (design review finding G3).

9.2 Changes for the grade
-------------------------

The trial of the release 1.3 design at 666.7 ps missed by 69.8 ps after the trees, with 454
failing ends (run records, release 1.4, section 2). The changes below closed it, with the cycle
schedule unchanged.

=====================  =============================================================================
Unit or stage          Change
=====================  =============================================================================
Ingest                 The 256-bit data word is taken whenever ``snap_tready`` is high, not only on
                       an accepted beat. It is read only under ``write_valid``, which follows an
                       accepted beat, so the written snapshot is the same. Its clock gates' enable
                       is then a register, not the input port (design review finding R31).
Other units            unchanged
Layout repair          Scan flip-flops are sized and take their threshold flavour from repair after
                       the tree and on routed wires (finding R32).
Layout effort          Every stage runs at high effort (finding R32).
Scan chains            Stitched on the timing-driven placement, so the last flop of each chain stays
                       near its output buffer (finding R33).
ECO                    Ends between clock trees that share no path, and the ends of input ports, keep
                       the SRAM inputs' hold margin of 13 ps (finding R34, section 8.1).
=====================  =============================================================================

The power targets scale with the clock: standard-cell power at full load at most 45.5 mW at TT,
the clock network at most 16.6 mW, with idle and quarter load at most 15% and 40% of full load.
Core insertion delay stays at most release 1.3's 511.7 ps at SS, and delay cells on scan data at
most 1,000.
