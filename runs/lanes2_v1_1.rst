.. ----------------------------------------------------------------------------
.. lanes2_v1_1.rst
.. Build of the bounded array reads from a clean checkout and its sign-off
.. ----------------------------------------------------------------------------

===========================================
Release 1.1 build and sign-off, lanes2_v1_1
===========================================

1. Run
======

Commit 5203577 keeps every array read of the correlation store and the output unit inside its
array (design review finding R19). A clean clone of commit 56f4e96, which holds that change,
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``. It rebuilt synthesis to
the GDS in about 8 minutes on 8 threads, and then ran the project's own checks beside the whole
sign-off run, which wrote the sign-off record (run signoff_v1_1, ``runs/signoff.csv``). Both
passed, and ``make signoff`` ended with exit status 0 after 94 minutes in all.

.. image:: pictures/lanes2_v1_1.jpg
   :width: 100%

2. Build
========

Synthesis now gives no warning of a read past an array's end. The netlist differs from the
release 1.0 netlist beyond the two units, as flat synthesis took other choices throughout, and
the flow's stages ran as before. The table compares the flow's figures with those of run
lanes2_release.

====================================  ==================  ==================
Figure                                lanes2_release      lanes2_v1_1
====================================  ==================  ==================
Synthesized cells                     92,754              94,455
SLVT share after synthesis            9.3%                10.9%
Flip-flops, clock gates               27,962, 4,633       27,961, 4,633
Setup WNS, func, SS, placement        16.9 ps             12.0 ps
Setup WNS, func, SS, clock trees      18.0 ps             5.0 ps
Core clock skew at the tree stage     27.6 ps             32.4 ps
Setup WNS, func, SS, final            19.0 ps             22.9 ps
Hold WNS, FF, final                   7.2 ps              7.2 ps
Router markers, antenna nets          0, 0                0, 0
Cell area of the layout               20,730 um2          20,756 um2
Delay cells                           2,716               2,897
====================================  ==================  ==================

The delay cells by class, as the route stage counts them, with the ECO's pads at the SRAM inputs
added: 90 at SRAM inputs, 2,089 on scan data, 16 on shift-mode paths between the trees, 467 at
ports and 235 on other paths. The budget is about 4,600. Scan data take 342 more than on the
release 1.0 layout, since the chains are stitched by placement, which moved with the netlist.

3. Whole sign-off run
=====================

The verdict and the slowest checks of the run::

    PASS  power        4 of 4 items passed, 3360 s
    PASS  gatesim      24 of 24 items passed, 3757 s
    PASS  mutants      2 of 2 items passed, 3876 s
    PASS  ir           2 of 2 items passed, 4144 s
    PASS  drc          3 of 3 items passed, 4166 s
    PASS  routing      5 of 5 items passed, 4894 s
    PASS  faults       12 of 12 items passed, 290 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures against those of the whole run on the release 1.0 build:

=====================================  ==================  ==================
Figure                                 signoff_release     signoff_v1_1
=====================================  ==================  ==================
Setup slack, worst scene (func SS)     +28.0 ps            +31.0 ps
Hold slack, worst scene (FF)           +3.4 ps             +4.8 ps
Hold slack at SS                       +11.4 ps            +10.7 ps
Power at the workload, TT              51.06 mW            49.90 mW
Static drop at the workload's power    1.36%               1.24%
Synthesized cells (sign-off count)     92,735              94,436
Cell area of the layout                20,733 um2          20,759 um2
Faults planted and caught              12 of 12            12 of 12
Mutants caught, all / control          29 of 30, 18 of 20  29 of 30, 18 of 20
Cycles per user scaled to four lanes   14,406.5            14,406.5
=====================================  ==================  ==================

The mutant check's draw is unchanged, and so are its three survivors, which are proved
equivalent (record mutant_proofs). The run's notes say what it left out or estimated: the SRAM
paths and power rest on typical-only views, the kit has one set of RC rules, and 814 of 88,735
compare points of the RTL check, partial products of the lanes' derotation multipliers, rest on
20,000 random cycles. The project's equivalence chain proves every register of those units
(record equivalence).

4. Own checks
=============

The own checks of ``make signoff`` ran on the same layout. Each passed; the lines below are their
verdicts, shortened::

    CHECK clock_skew_SS PASS 35.0 ps over 27884 clk_core sinks (19 SRAM) at SS, limit 60 ps
    CHECK clock_skew_FF PASS 30.0 ps over 27884 clk_core sinks (19 SRAM) at FF, limit 60 ps
    CHECK slvt_share PASS 13.11% of 118117 logic cells are SLVT, limit 25%
    CHECK clock_gating PASS 99.82% of 27961 flip-flops behind a clock gate, at least 95% needed
    CHECK idle_macros PASS no clock edge and no enable at any of 19 macros ... idle run
    CHECK utilization PASS the synthesized netlist fills 62.08% of the core, the layout 66.88%
    CHECK power PASS standard cells at idle 2.4% (limit 15%) and at quarter load 30.0%
                     (limit 40%) of 45.848 mW at full load
    CHECK ir_drop_VDD PASS 1.263% (8.84 mV) on VDD at 194.6 78.6 um, at 1.25 times full load
    CHECK ir_drop_VSS PASS 1.513% (10.59 mV) on VSS at 212.7 41.6 um, at 1.25 times full load
    CHECK scan_shift PASS 256 bits flushed through each of 16 chains       (SS and FF, SDF)
    CHECK memory_bist PASS BIST_DONE set and BIST_FAIL clear for all 19 macros   (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x00200, exactly macro 9                (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x20000, exactly macro 17               (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x40000, exactly macro 18               (SS and FF)
    CHECK four_state PASS no control output unknown in 4188 core cycles after reset

The power split of the power check at TT, with the SRAM part an estimate from the requirement's
access figures, is given below in mW.

============  =============  =========  ======  ===============  ===============
Load          Clock network  Registers  Logic   Standard cells   SRAM, estimate
============  =============  =========  ======  ===============  ===============
Idle          0.829          0.098      0.163   1.090            0.950
Quarter       6.339          3.859      3.577   13.775           1.143
Full          22.368         12.942     10.538  45.848           1.661
============  =============  =========  ======  ===============  ===============

The IR map of the drop check at 1.25 times full load, VDD on the left and VSS on the right, on
the scale of the limit (0 to 3% of the supply):

.. image:: pictures/lanes2_v1_1_ir.png
   :width: 100%

On the same build, ``make check-faults`` took 7 minutes, and every check missed on its bad input
(13 planted runs)::

    FAULT ir_drop missed as it should
    FAULT scan_shift missed as it should
    FAULT scan_shift refused a run without delays as it should
    FAULT memory_bist missed as it should
    check-faults: every check missed on its bad input

``make handoff`` wrote the hand-off views and passed its checks (``HANDOFF CHECK PASS``), and
``make handoff-figures`` gave the figures of the specification and the integration notes.

5. Release run
==============

The release run (``signoff run signoff/tfoe.toml -j 11 --release``) ran on the same build at
commit 1a6fbec, which adds the sign-off record to 56f4e96, in 92 minutes. CI of a fresh clone
and a run of the faults check with the scan and BIST faults (``tests/faults/README.rst``) shared
the machine with it. Its verdict and last lines::

    PASS  gatesim      24 of 24 items passed, 3380 s
    PASS  power        4 of 4 items passed, 3512 s
    PASS  drc          3 of 3 items passed, 3581 s
    PASS  ir           2 of 2 items passed, 4699 s
    PASS  routing      5 of 5 items passed, 5228 s
    PASS  faults       13 of 13 items passed, 287 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tfoe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It judged the same figures as the recording run (setup +31.0 ps, hold +4.8 ps at FF, 49.90 mW,
drop 1.24%), the same three survivors of the mutant check, and the power check's fault as well
(run release_v1_1). Release 1.1 is tagged ``v1.1`` on commit 1a6fbec. The scan and BIST faults
came into the configuration after that commit, so this run did not plant them.
