.. ----------------------------------------------------------------------------
.. lanes2_v1_3.rst
.. Spare cells, base layout and metal-only revision 2
.. ----------------------------------------------------------------------------

======================================================================
Release 1.3 spare cells, base layout and metal-only patch, lanes2_v1_3
======================================================================

1. Cause
========

Release 1.2 held no spare cells, so any late change of function needed every layer again. Release
1.3 puts spare cells and a metal-programmable revision field into the base layers, then makes one
real change by metal alone: report bit 58, ``ZERO_CORRELATION``, and revision 2 of ``ID``
(design review findings R22 to R29, record zero_correlation_tests for the function). This record
covers the base, the patch stage and the sign-off runs. The base of commit 065c29a is the third
built; the first two missed the core skew limit (section 3).

2. Spare cells
==============

The plan is that of the specification, sections 6.2 and 6.3. The placement stage shares 120 logic
modules out over 30 um tiles by the placed cell area of each tile, puts a delay-cell module
4 um outside the pin edge of each SRAM, and a tie cell of the other value beside each revision
bit. The table gives the spares of the base of commit 065c29a (run base_v1_3, own checks of
``make signoff``).

======================================  ===========================================
Figure, base of 065c29a                 Value
======================================  ===========================================
Spare cells                             2,320 (2,160 in logic modules, 152 in SRAM
                                        channel modules, 8 revision ties)
Share of cells                          2.1% of 108,027 (final layout, without fillers)
Spare cell area                         250.8 um2, 1.3% of 18,915.8 um2 of cells
Start utilization with the spares       61.46% (netlist 61.22%, limit 62% +- 1)
Spare flip-flops                        120, in the 15 ``clk_core`` chains
Core scan chains                        1,864 to 1,865 flops, chain 15 84 flops
Flip-flops behind clock gates           99.40% of 28,081 (release 1.2: 99.82%)
======================================  ===========================================

3. Base layout attempts
=======================

Each base was built by ``make signoff`` from a clean clone. The own skew check measures the spread
of the ``clk_core`` arrival over all 28,004 register and SRAM clock pins on extracted wires.

========  ======================================  ===========  ============  ===========  ===========
Commit    Change                                  Tree stage   Final skew    Setup SS     Hold FF
                                                  skew, SS     SS / FF       (flow)       (flow)
========  ======================================  ===========  ============  ===========  ===========
6e446ca   spares, flops as root sinks (dev)       43.6 ps      43.2 / 36.7   +14.4 ps     +7.2 ps
7d819a3   free tie cells on nets of their own     38.3 ps      70.5 / 65.6   +9.1 ps      +7.1 ps
3dcfdb2   spare flops on a tree of their own      37.4 ps      70.3 / 64.6   +17.6 ps     +7.2 ps
065c29a   trees built to 45 ps of slew            33.9 ps      41.8 / 40.0   +16.3 ps     +7.6 ps
========  ======================================  ===========  ============  ===========  ===========

The first row is a development build in the working tree, not a clean clone; its run was stopped
after the flow, since the frozen check counted two tie cells as added and removed (section 5).
As sinks of the root tree, the 120 spare flops made every arrival about 70 ps later than a tree
built on the same placement without them (latency 509.5 to 553.2 ps against 441.9 to 484.9 ps at
the tree stage). With a tree of their own, built after the others and delayed by buffers at its
root to the mean arrival of the other sinks, the tree stage of 3dcfdb2 gave 37.4 ps and a latency
of 430.5 to 467.9 ps, as in release 1.2.

The final layout of 3dcfdb2 still spread the arrivals over 70.3 ps at SS. 99% of the sinks lay
within 431.3 to 465.2 ps (flow's extraction), and the 118 sinks later than 470 ps were registers of
the snapshot buffer in the macro channels (BIST mismatch flags, column write and select registers)
behind its root gate. Their branch ran through a buffer that drove 56.7 fF over a net whose pins
spanned 213 um of the macro rows, whose edge reached 67 ps on the routed wires against the 55 ps
that the tree was built to, and it arrived 45 ps later than the tree stage estimated (456.2
against 501.1 ps for ``column_write_upper[2]``). Built to 45 ps of slew (commit 065c29a), the trees
keep their estimates on the routed wires: 41.8 ps at SS, 40.0 ps at FF and 39.6 ps at TT, from
470.0 to 511.7 ps at SS. The spare flops' tree took 11 buffers at its root, with a mean arrival of
520.0 ps against 510.3 ps for the other sinks. The tighter slew costs a later tree (491.5 to 525.3
ps at the tree stage against 430.5 to 467.9 ps).

4. Base sign-off and digests
============================

The whole sign-off runs on the base of 065c29a (run base_v1_3, ``make gds`` and ``make check-skew``,
then ``make signoff`` without ``--record``, in a clean clone; then run signoff_base_v1_3 with
``--record`` on the same build, SIGNOFF PASS) are recorded in section 8. The build writes the digests of the placement
(COMPONENTS) and routing (NETS and SPECIALNETS) of the base's DEF into ``flow/base_digest.txt``
with the base's commit. A build of a later commit takes the base's files from that commit with
``git archive``, builds it in ``build/base`` and stops unless both digests match. The base of
3dcfdb2 was built three times from its commit in clean clones (its own build and two CI test
clones), and each matched; the base of 7d819a3 matched in two rebuilds too.

========================  ================================================================
Digest, base of 065c29a   SHA-256
========================  ================================================================
Placement                 7ca5ba6ea70b45cc3b1c1ce645cd86044d6978dda7f4fa1ac7fed22e040adb98
Routing                   099cc9d2b551569c4add6f07fe6f94fab2002c1e2a24d0ec2ac9fa4fdb5580a1
========================  ================================================================

With the placement digest changed by one character in ``flow/base_digest.txt``, ``make base``
stopped (run base_digest_fault)::

    base: the placement of build/base/build/flow/lanes2/final.def differs from the signed-off base (flow/base_digest.txt)

5. Patch stage
==============

The registers whose next state the RTL change alters are the compare points of the base that the
new RTL fails: the new flag ``u_angle_unit.zero_correlation`` and the report bit
``u_output.rpt_data[58]``, which the base held at 0. The ``ID`` change is two tie cells. The stage
(``make patch``) runs these steps:

1. ``flow/patch_derive.py`` takes the fan-in cone of each changed register from the synthesized
   netlist of the new RTL, down to registers, ports and kept cells that the base has by name. A
   base register is read after the inverter behind it, if the base put one there. The flag sits
   behind the angle unit's root gate in the RTL and lands on a free-running spare flop, so its
   next state takes the root gate's enable: ``next = enable ? cone : flag``.
2. Synthesis maps the cones onto the spare gate types only: 7 cells (2 INVx2, NAND2x1, NOR2x1,
   AO22x1, AOI21x1, OAI22x1).
3. ``flow/patch.tcl`` takes the nearest free spare flop to the cone's inputs for the new register,
   and for each mapped cell the nearest free spare of its type to the register that it feeds. A
   base net that the patch reads more than 10 um from its driver gets a spare BUFx2 beside the
   driver (8 nets). Each revision bit's loads move to the spare tie beside it. Every net whose
   pins change loses its wires.
4. ``flow/patch_route.tcl`` reads that DEF in a scratch session, makes every other net special with
   its shapes as special wires, and routes the 37 changed nets on M2 to M5. Their wires are spliced
   into the DEF (``flow/patch_splice.py``).
5. ``flow/patch_final.tcl`` checks and extracts the patched layout; ``flow/patch_hold.tcl`` pads
   any hold miss at FF with spare delay cells, and routes again (none on this base).

The table gives the spares that the patch used on the base of 065c29a.

==============  ====  ==========================================================  ==========
Type            Used  Use                                                         Left
==============  ====  ==========================================================  ==========
SDFHx1          1     ``zero_correlation`` (``spare_m047_sdfhx1_0``)              119
INVx2           2     cone                                                        238
NAND2x1         1     cone                                                        239
NOR2x1          1     cone                                                        239
AO22x1          1     cone (the enable multiplexer)                               119
AOI21x1         1     cone                                                        119
OAI22x1         1     ``rpt_data[58]`` next state                                 119
BUFx2           8     isolation beside base drivers                               131
TIELOx1         1     revision bit 0 (1 to 0)                                     0 free
TIEHIx1         1     revision bit 1 (0 to 1)                                     145
==============  ====  ==========================================================  ==========

The attempts on the way are listed below, each on the patch's final layout at SS.

==========================================================  ================
Patch                                                        Setup SS
==========================================================  ================
Cells on the spares nearest to each input (base 7d819a3)     -124.4 ps
Cells beside the register they feed, BUFx4f isolation        -5.7 ps
The same with BUFx2 isolation                                -0.7 ps
Base registers read after their inverter (base 3dcfdb2)      +17.6 ps
The same on the base of 065c29a                              +16.3 ps
==========================================================  ================

The first spread a cone of four gates over four modules 30 to 50 um apart, and the root gate's
enable reached the flag 124 ps late on the inner wires. The next two added load to the CORDIC
zero flag's own output (an SDFHx1 output whose path to tau has little slack). Read after the
base's inverter of that output, the patched layout keeps the base's slack in every scene: on the
base of 065c29a setup +16.3 ps at SS and hold +7.6 ps at FF (flow's extraction), as in the base.

The patch reroutes 37 nets. In the base all but three lay on M1 to M3; three base nets that it
reads reached M6, and the angle unit's root gate enable reached M7.
The sign-off configuration therefore holds V7, M8, V8 and M9 as in the base. A sign-off frozen
check with a trial patch on the base of 7d819a3 before the free tie cells had nets counted two
cells added and two removed, the spare tie that gained its first net and the revision tie that
lost its last; with those nets in the base it counted none.

.. image:: pictures/lanes2_v1_3_patch.jpg
   :width: 640

The picture shows the patched layout with the rerouted nets and used spares marked, and
``lanes2_v1_3_patch_zoom.jpg`` the area around the patch (``make patch-pictures``).

6. Failing cases
================

The cases of design review findings R24 to R28 were each run as below.

===================  ==========================================================================
Run                  Result
===================  ==========================================================================
nospares             The patch stage on the layout of release 1.2 stops: ``patch: no free spare
                     SDFHx1``. Its derivation stops at ``the kept tie cell
                     u_register_file.u_revision.g_bit[0].g_value.u_tie has no counterpart in
                     the base``.
base_digest_fault    ``make base`` stops on a changed placement digest (section 4).
hold_plant           On the base of 7d819a3, margins raised by 0.5 ps (7.5 ps, 13.5 ps at SRAM
                     inputs) planted 11 hold misses, 6 of them at SRAM inputs. Each took the
                     nearest free spare delay cell (two of them in SRAM channel modules); after
                     the second route hold at FF was +7.7 ps, and setup at SS -2.6 ps at one BIST
                     compare register through the longer wire of a padded net. The repair
                     then had no setup guard.
hold_guard_plant     On the base of 065c29a, with the guard on placement estimates and no
                     distance limit, margins raised by 1.0 ps planted 27 misses (20 at SRAM
                     inputs), and each took a cell. Routed, setup at SS fell to -109.0 ps
                     through the write data net of two SRAM inputs whose cells stood 48.6 and
                     65.4 um away; the estimates had given +129 ps. Cells 18.5 to 66.3 um from
                     an SRAM input added 51 to 242 ps of hold there.
hold_guard_setup     The same with the setup margin raised by 100 ps: the guard refused 3 of
                     the 27 cells and listed the three misses as left.
hold_guard_stop      Hold margins raised by 8 ps and the setup margin by 100 ps: 760 misses, 171
                     cells, and the stage stopped: ``patch hold: 1 hold misses under 0 ps left,
                     since a delay cell would break setup``.
hold_guard           The stage as committed, margins raised by 1.0 ps: 11 of the 27 misses took
                     a cell within 20 um (3 at SRAM inputs); 16 SRAM inputs, at 13.1 to 13.9 ps
                     of hold, had no free delay cell within 20 um and were listed as left.
                     Routed: setup +16.3 ps at SS, hold +8.2 ps at FF, and the routing checks
                     pass. The predicted setup slack through each padded net was within 13.1
                     ps of the extracted one.
spef_corners         The flow reads one extracted file for every scene. Read once per scene
                     (``read_spef -corner``) on the patched layout, the worst setup and hold of
                     all four scenes and the 20 worst hold endpoints at FF in each mode came
                     out the same to 0.01 ps.
equiv_nomap          With no spare map, the equivalence chain's layout job fails: the patched
                     ``rpt_data[58]`` input has no source.
equiv                With the map, 15 of 15 jobs prove the patched netlist equal to the new RTL
                     with registers paired (53 s on 4 threads); the base proves equal to its own
                     RTL in 15 of 15 (57 s).
===================  ==========================================================================

Run hold_plant showed a setup cost on a padded net's other loads, so the repair now has a setup
guard (``flow/patch_hold.tcl``). A delay cell is taken only within 20 um of the pin
(``patch(hold_distance)``), and it stays only if the setup slack at SS through the padded net,
the extracted slack plus the change that placement estimates give, stays at the ECO's setup margin
(0 ps). A miss that no cell can take is listed; one under 0 ps stops the stage. The distance limit
came from hold_guard_plant: among the held wires the patch's routes at the SRAM edges detour far
more than the estimates show. Its cost is that the SRAM channel modules, one a macro, reach few of
a macro's inputs: in hold_guard, 16 of 20 planted SRAM-input misses found no free delay cell
within 20 um. A real miss there would stop the stage and need delay cells that the spare plan
does not hold (section 9).

7. Functional change
====================

The RTL, model, cases and testbench of revision 2 are recorded in zero_correlation_tests. Every
new test fails on the RTL of release 1.2 and passes on revision 2; the mutant check gives 29 of 30
and 18 of 20 with the three survivors of release 1.2 (run mutants_rev2).

8. Sign-off runs
================
The base of 065c29a was built in a clean clone with ``make gds`` and ``make check-skew``, and
``make signoff`` then ran the project's own checks and the whole sign-off run on that build (run
base_v1_3). The patched layout of commit 7a1769e (run patch_v1_3, built in the working checkout
with the base copied from that clone's build and checked against its digests) had the project's
own checks, the equivalence chain and a sign-off run of the checks that the metal change touches.
The release build (run lanes2_v1_3, section 8.2) came from a clean checkout of commit 6aec842.

=============================================  =========================  =========================
Figure                                         Base, base_v1_3            Patched, patch_v1_3
=============================================  =========================  =========================
Sign-off                                       FAIL on record only,       frozen, size, structure,
                                               29 checks pass             equiv, rtl, routing: PASS
Frozen check: cells added, removed, resized,   not applicable             0, 0, 0, 0
moved
Frozen check: nets rerouted                    not applicable             37
Setup SS / hold FF (flow's extraction)         +16.3 / +7.6 ps            +16.3 / +7.6 ps
Core clock skew SS / FF / TT                   41.8 / 40.0 / 39.6 ps      41.8 / 40.0 / 39.6 ps
SLVT share of logic cells                      13.19%                     13.19%
Flip-flops behind clock gates                  99.40%                     99.40%
Start utilization with the spares              61.46%                     61.47%
Cell power at full load (TT)                   34.157 mW                  34.159 mW
Clock network / registers / logic              10.10 / 14.12 / 9.94 mW    10.10 / 14.12 / 9.94 mW
Idle / quarter load, of full load              4.65% / 32.54%             4.65% / 32.54%
IR drop at 1.25 x full load, VDD / VSS         1.390% / 1.188%            1.390% / 1.188%
Delay cells on scan data                       292 (1,048 in all)         292 (the patch adds none)
Scan shift and BIST, SS and FF                 pass                       pass
Four-state, idle macros                        pass                       pass
Equivalence chain, 15 jobs                     pass (own RTL)             pass (revision 2 RTL)
=============================================  =========================  =========================

The whole sign-off run on the base (run base_v1_3, 81 minutes) passed 29 checks, faults 14 of 14
and drc among them, and failed the record check alone: the run was made without ``--record``, so
it compared the base with the record of release 1.2, and the spares and their tree put the cell
area (18,932 against 18,547 um2, allowed 371) and the sign-off power (38.29 against 36.12 mW,
allowed 0.72) outside it. The lines of the run::

    PASS  faults       14 of 14 items passed, 712 s
    FAIL  record       22 of 24 items passed, 0 s
            fail cell_area_um2: 18932, recorded as 18547 (within 371)
            fail power_mw: 38.294, recorded as 36.12 (within 0.722)
    SIGNOFF FAIL tfoe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its sign-off figures are setup +21.9 ps at SS and hold +4.1 ps at FF, clock skew 46.5 ps by the
command's own measure, drop 0.98% at the workload power, and clock power 9.97 mW.

A second whole run on the same build, ``signoff run signoff/tfoe.toml -j 7 --record`` in the clean
clone of 065c29a (run signoff_base_v1_3, 81 minutes), signed the base off. The command wrote the
base's figures into that clone's ``runs/signoff.csv``; the file is kept here as
``runs/signoff_base_v1_3.csv``, copied unchanged from the command's output. The verdict lines::

    PASS  slack        39 of 39 items passed, 1720 s
    PASS  gatesim      24 of 24 items passed, 2785 s
    PASS  drc          3 of 3 items passed, 3570 s
    PASS  ir           2 of 2 items passed, 3584 s
    PASS  routing      5 of 5 items passed, 4039 s
    PASS  faults       14 of 14 items passed, 792 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures equal those of base_v1_3: setup +21.9 ps at SS, hold +4.1 ps at FF, cell area
18,931.7 um2, power 38.29 mW at the workload, drop 0.98%, 90,845 synthesized cells. This base, of
commit 065c29a with the digests of section 4, is the one that the frozen check of the patched
layout compares against.

The sign-off RTL check of the patched layout rests on 20,000 random cycles for 819 of 88,822
compare points, partial products of the lanes' derotation multipliers, as in release 1.2. The
spare flops, their tree and the slew of 45 ps cost 1.78 mW of clock power against release 1.2
(8.32 mW) and 0.86 mW at idle (1.588 against 0.73 mW). A CI run from a fresh clone at commit
1092150 passed in 1,371 s beside the whole sign-off run of the base (base 929 s, patch 97 s), and
one at 03488de on an idle machine in 899 s.

8.2 Release build
-----------------

A fresh clone of commit 6aec842 with an empty build folder ran ``make flow`` (12.5 minutes on 8
threads: synthesis of revision 2, the base rebuilt from 065c29a with ``git archive`` and its
digests matched, the patch, GDS), and then ``make signoff SIGNOFF_FLAGS=--record``, which ran the
project's own checks and the whole sign-off run on that build (run lanes2_v1_3 for the build and
own checks, signoff_v1_3 for the whole run, 83 minutes). The patched layout of that build is the
same file as that of patch_v1_3 (the DEF and netlist have equal SHA-256). ``make handoff`` and
``make handoff-figures`` wrote and checked the views from it.

The whole run (signoff_v1_3) passed 29 checks, the frozen check among them, and failed the
faults check on one entry::

    PASS  frozen       8 of 8 items passed, 588 s
    PASS  slack        39 of 39 items passed, 2116 s
    PASS  drc          3 of 3 items passed, 3708 s
    PASS  routing      5 of 5 items passed, 4220 s
    ERROR faults       13 of 14 items passed, 736 s
            error macro_rotated: the command fails without the fault: make[1]: *** [Makefile:397: check-floorplan] Error 1
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tfoe (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The fault ``macro_rotated`` damaged and checked the placement in the patch's folder
(``build/flow/lanes2/3_place.def``), which the flow of release 1.3 no longer writes: the placement
is the base's, in ``build/base``. It had passed on the base and in the working checkout, which
still held a placement of an earlier build there. Commit 5a26798 points the fault at the base's
placement (design review finding R30). The faults check alone on the same build (``signoff run
signoff/tfoe.toml --only faults``, run faults_v1_3) then passed 14 of 14 in 794 s. The run wrote
the record ``runs/signoff.csv`` before its verdict; its figures are those of the layout, which the
fault entry does not touch.

=============================================  ==================================================
Figure, release build                          Result (run)
=============================================  ==================================================
Frozen check against the base of 065c29a       8 of 8 items, base layers, pins, pin order,
                                               outline, V7, M8, V8, M9 unchanged (signoff_v1_3)
Cells added, removed, resized, moved           0, 0, 0, 0 (signoff_v1_3)
Nets rerouted                                  37, the patch's own (signoff_v1_3)
Setup at SS, hold at FF, sign-off              +21.9 ps, +4.3 ps; hold +15.1 ps at SS
                                               (signoff_v1_3)
Setup at SS, hold at FF, flow                  +16.3 ps, +7.6 ps (lanes2_v1_3)
Core clock skew SS / FF / TT                   41.8 / 40.0 / 39.6 ps (lanes2_v1_3); 46.5 ps by
                                               the sign-off command's measure
SLVT share / flip-flops behind gates           13.19% / 99.40% (lanes2_v1_3)
Start utilization with the spares              61.47% (lanes2_v1_3)
Cell power at full load, TT                    34.159 mW: clock 10.100, registers 14.119, logic
                                               9.940 mW (lanes2_v1_3)
Idle / quarter load, of full load              1.588 mW, 4.65% / 11.115 mW, 32.54% (lanes2_v1_3)
IR drop at 1.25 x full load, VDD / VSS         1.390% / 1.188% (lanes2_v1_3)
Sign-off power and drop at the workload        38.30 mW (clock 9.97, macros 4.50), 0.98%
                                               (signoff_v1_3)
Delay cells on scan data / in all              292 / 1,048, none added by the patch
Scan shift, BIST, SS and FF                    pass (lanes2_v1_3)
Macros enabled at idle, four-state             none, pass (lanes2_v1_3)
Equivalence chain                              15 of 15 against revision 2, base 15 of 15
                                               against its RTL (lanes2_v1_3)
Mutants                                        29 of 30, 18 of 20 (signoff_v1_3)
Hand-off views and their checks                pass (lanes2_v1_3)
=============================================  ==================================================

8.3 Release run
---------------

The release run (``signoff run signoff/tfoe.toml -j 8 --release``, run release_v1_3) ran on the
same build at commit 03272f5, which adds the record of signoff_v1_3 and the fix of finding R30 to
6aec842; the flow's inputs are unchanged. It took 85 minutes, beside a CI run of a fresh clone of
03272f5, which passed in 1,410 s. The verdict and the slowest checks::

    PASS  frozen       8 of 8 items passed, 585 s
    PASS  slack        39 of 39 items passed, 2717 s
    PASS  drc          3 of 3 items passed, 3328 s
    PASS  ir           2 of 2 items passed, 3816 s
    PASS  routing      5 of 5 items passed, 4357 s
    PASS  faults       15 of 15 items passed, 704 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tfoe: 31 passed; not applicable: antenna, rebuilt, levels

It judged the same figures as signoff_v1_3: setup +21.9 ps at SS, hold +4.3 ps at FF and +15.1
ps at SS, clock skew 46.5 ps by the command's measure, 38.30 mW at the workload with 9.97 mW in the
clock network, drop 0.98%, cell area 18,931.7 um2, and the frozen check's 0 cells added, removed,
resized or moved with 37 nets rerouted. The faults check passed all 15, the macro_rotated entry of
R30 and the power fault of a release among them. Release 1.3 is tagged ``v1.3`` on commit
03272f5.

9. Open
=======

* The whole run of ``make signoff`` on the release build failed on the fault entry of finding R30
  alone; the faults check passed alone after the fix (runs signoff_v1_3, faults_v1_3), and the
  release run, the first whole run with the fix, passed (release_v1_3). No whole run with
  ``--record`` has been made with the fix.
* The SRAM channel modules' delay cells reach few SRAM inputs within the hold repair's 20 um
  (run hold_guard: 16 of 20 planted SRAM-input misses left).
* The patch reroutes whole nets, so the angle unit's root gate enable, which it reads, loses its
  M4 to M7 wiring; a repair that kept the old wires and added a branch would hold M4 and up too.
* Revision bit 0 took the only free tie-low spare of the revision field; a later change back to 1
  finds the bit's old tie-high cell free beside it, which the patch does not yet take as a spare.
