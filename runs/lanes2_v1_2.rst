.. ----------------------------------------------------------------------------
.. lanes2_v1_2.rst
.. Designed clock structure and release 1.2 sign-off
.. ----------------------------------------------------------------------------

=============================================================
Release 1.2 clock structure, build and sign-off, lanes2_v1_2
=============================================================

1. Cause
========

The clock tree of release 1.1 was the tree builder's stock result, and it took half of the
block's standard-cell power (22.37 of 45.85 mW at full load, run lanes2_v1_1). Its structure was
read back from the tree stage of that build, and the power of every clock buffer and gate was
reported with the activity of the released full-load workload, on placement estimates. The clock
network came to 22.4 mW there too.

Synthesis put at most six flip-flops behind each inferred gate (4,067 gates of six, 513 of five),
so 4,598 inferred and 35 RTL gates served 27,961 flip-flops. Placement kept each group close, at a
median of 6.3 um of half perimeter and at most 146 um. An ICGx1 clock pin loads the tree with 2.06
fF, as much as four or five flop clock pins (0.45 fF each), so the gates alone put 9.5 pF on the
part of the tree that runs whenever a unit runs. The tree builder put one or two leaf buffers
behind every gate, and fed the gate pins through 546 buffers of their own. The table below sorts
the 8,621 buffers of the two trees by what they drive.

=====================================  =======  ======================
Buffers of release 1.1 that drive      Count    Power at full load
=====================================  =======  ======================
Up to six flip-flops, behind a gate    7,504    7.65 mW
Clock gate pins only                   546      7.12 mW
Other buffers only                     382      2.54 mW
Gates, flip-flops and buffers mixed    128      1.48 mW
One clock gate pin                     26       0.09 mW
More than six flip-flops               35       0.10 mW
=====================================  =======  ======================

The buffers took 18.98 mW and the gates 3.42 mW. Of the 4,598 inferred gates, 2,641 drove two leaf
buffers and 1,933 drove one, with three to six flip-flops behind each buffer. Levels 12 and 13 from
the port held 7,583 of the buffers, with a mean fanout of 3.6. The worst setup path at the route
stage of lanes2_v1_1 shows the pattern (a BUFx12f leaf buffer drives one gate pin, and the gate
drives a BUFx4 with three flip-flops behind it).

The same hops between gates set the scan padding. The chains were stitched by location in columns,
so most hops joined flip-flops behind different gates, whose leaf buffers lay apart in the tree.
2,089 of the 2,897 delay cells padded scan data (record hold, section 5).

2. Design
=========

The structure follows the data flow. Every register group with a common enable of 8 to 32 bits
gets one gate from synthesis, and that gate drives the group without a buffer between. The RTL's
unit root gates and lane gates stay where placement puts them, and drive trees.

* Synthesis gates groups of 8 bits and more behind an ICGx4 and puts up to 32 bits behind one
  gate. A smaller group keeps its multiplexer, since its gate's clock pin would cost about as
  much as its flops' clock pins save. Synthesis then gives 986 gates (951 inferred) and leaves
  702 more flip-flops ungated. 99.82% of the flip-flops stay behind a gate, since the RTL's
  root gates still cover those.
* The clock tree stage classifies each gate by query. A group gate drives only register or SRAM
  clock pins, at most 32 of them within a box of 50 um half perimeter. It moves to the centroid
  of its sinks' pins and becomes a leaf of the tree. On the release build 868 gates are group
  gates, the SRAM access gates among them. The other 118, the RTL's root and lane gates and the
  groups that placement spread out, take the ICGx4 and drive a tree.
* Clock nets are estimated on the clock layers only once a tree stands, and a gate's input edge
  is known only then. A first tree is built, each group gate takes the smallest of the ICGx4,
  ICGx5, ICGx6p67DC and ICGx8DC whose slowest edge at its sinks meets 70 ps at SS (about 50 ps
  at TT, against the sign-off limit of 60 ps), and the trees are built again.
* Leaf buffers aim at 55 ps at SS and drive clusters of at most 24 sinks within 60 um. The tree
  is bounded at 40 ps of skew (section 3).
* Each scan chain takes whole gate groups and enters each once, in the same stripes and columns
  as before, but for the 14 groups that are cut where a stripe ends, so that the chains differ
  by one flop at most. A hop inside a group then sees no skew in shift mode, since one net
  clocks both ends.

The tree builder gives its own rule of double spacing at default width to the 46 nets of the
upper levels, from the port through the root gates to the first buffers of each unit. The leaf
nets keep default rules. The placement stage's trial route reports no crowded region, and the
sink edges are set by the gate and buffer sizes, so no wider rule was added.

3. Attempts
===========

The first six attempts built the trees alone on the placement of the release 1.1 build, and base
gives the delay cells of that build's tree stage. The others ran the whole tree stage, with its
repair, on the placement of the new netlist (986 gates), whose stitched chains they share. They ran
on 4 or 8 threads, in scratch folders, from the working tree ahead of commit 998da7f. Each is the
run tree_NAME of ``runs/runs.csv``. The figures are the tree builder's own for ``clk_core``
(latency, skew and the largest sink edge at SS on placement estimates) and the stage's count of
delay cells.

========  ==============================================  =======  ========  ============  =========  =========  ===========
Attempt   Change                                          Buffers  Depth     Latency (ps)  Skew (ps)  Edge (ps)  Delay cells
========  ==============================================  =======  ========  ============  =========  =========  ===========
base      release 1.1 settings                            8,612    11 to 15  444 to 469    24.6       45.5       2,674
slew55    leaves aim at 55 ps                             5,801    12 to 16  538 to 561    22.4       57.3       not run
clus      also clusters of 32 within 40 um                7,451    11 to 14  480 to 515    34.6       57.7       not run
leaf      inferred gates are leaves                       2,039    8 to 15   424 to 458    34.1       350.7      not run
leafclus  also clusters of 24 within 60 um                1,360    8 to 13   501 to 542    40.8       350.7      not run
nets      trees on the RTL gates' nets alone              1,529    4 to 8    159 to 637    478.6      288.9      not run
d1        new netlist, group gates as leaves              824      3 to 29   711 to 1,089  377.5      1,376.6    7,382
d2        gates are no sinks of other gates               994      7 to 18   552 to 615    62.9       697.1      745
d3        access gates at their SRAM pin                  597      8 to 12   361 to 426    64.9       306.1      744
d4        groups within 50 um only                        1,103    9 to 12   375 to 417    42.8       110.6      941
d5        sized by slew before the tree                   1,920    8 to 12   374 to 423    49.5       99.8       1,192
d6        also aims at 75 ps for gates, 70 for leaves     1,752    8 to 12   367 to 415    48.0       109.6      1,099
d7        sized by load before the tree                   1,015    8 to 12   363 to 414    51.5       110.7      1,019
d8        sized by load on a first tree, built again      1,088    8 to 13   367 to 414    47.0       82.4       947
k45       bound of 45 ps                                  1,011    8 to 13   371 to 420    48.5       82.4       959
k40       bound of 40 ps                                  1,460    9 to 13   399 to 425    26.4       82.6       796
d11       sized by the edge at the sinks on a first tree  1,380    9 to 13   397 to 429    31.6       88.4       757
e1        root and lane gates at their sinks' centroid    1,243    10 to 14  511 to 540    29.3       88.6       887
========  ==============================================  =======  ========  ============  =========  =========  ===========

What each showed:

* The tree builder buffers behind every gate that is not marked as a leaf, and the stock options
  alone (slew55, clus) only trade levels for buffers.
* Marking the inferred gates as leaves removed three quarters of the buffers, but an ICGx1 with
  six flip-flops far apart gave edges of 350 ps (leaf). Trees on the gate nets alone (nets) are
  not balanced against each other, and their latency spread from 159 to 637 ps.
* In d1 the classification took gates for sinks, since the database counts an ICG as sequential,
  so root gates became leaves. In d2 the SRAM access gates moved to the macros' origin, far from
  their clock pins. In d3 groups that placement had spread over up to 150 um got one gate.
* Before a tree stands, a gate's input edge is that of the whole unbuffered net, several
  nanoseconds, so sizing by the timer's edge turned 699 groups into trees (d5, d6). The clock
  nets' estimate before the tree was 40% under that after it (16.6 against 28.0 fF on one net),
  so sizing by load left edges of 74 ps at TT (d7). Sizing on a first tree, and building again,
  held them (d8, d11).
* A bound of 50 ps (d8) ended at 57.5 ps at SS on the final layout, 10.5 ps over the tree's own
  figure and 2.5 ps under the limit, and 45 ps (k45) came out no tighter. At 40 ps the tree
  balanced to 26.4 ps with 370 more buffers and 150 fewer delay cells, and the final layout
  ended at 35.8 ps (36.8 ps on the release build). The bound is 40 ps.

* Attempt e1 ran on the placement of the release build (commit fb55f43) and moved the 118 tree
  gates to the centroids of their loads before the tree. The unit trees then started further from
  the west-edge port, and the latency grew by about 110 ps, so the root and lane gates stay where
  placement puts them, between the port and their units.

On the tree-stage layout of d4, ``make power`` gave 30.59 mW of standard cells at full load, of
which 7.02 mW in the clock network, with idle at 2.0% and quarter load at 30.9% of full load.
With that workload's activity, the clock network of d8 read 7.60 mW and that of k40 8.61 mW, so
the tighter bound costs about 1 mW.

4. Build
========

Commit 998da7f holds the structure of section 2. A first clean build of it passed every own
check that had run when CI of a fresh clone failed its floorplan check, on core scan chains of
1,835 to 1,881 flops, since whole groups filled each stripe. Commit fb55f43 cuts the 14 groups that
straddle the end of a stripe, and the chains hold 1,856 or 1,857 flops. A clean clone of fb55f43,
with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (run lanes2_v1_2 for the
flow and the own checks, run signoff_v1_2 for the whole sign-off run). The flow rebuilt synthesis
to the GDS in about 9 minutes on 8 threads. The table compares the flow's figures with those of
release 1.1.

.. image:: pictures/lanes2_v1_2.jpg
   :width: 100%

====================================  ==================  ==================
Figure                                lanes2_v1_1         lanes2_v1_2
====================================  ==================  ==================
Synthesized cells                     94,455              90,505
SLVT share after synthesis            10.9%               9.2%
Flip-flops, clock gates               27,961, 4,633       27,961, 986
Start utilization                     62.08%              61.18%
Setup WNS, func, SS, placement        12.0 ps             19.1 ps
Setup WNS, func, SS, clock trees      5.0 ps              16.0 ps
Core clock skew at the tree stage     32.4 ps             33.7 ps
Setup WNS, func, SS, final            22.9 ps             22.6 ps
Hold WNS, FF, final                   7.2 ps              7.5 ps
Router markers, antenna nets          0, 0                0, 0
Cell area of the layout               20,756 um2          18,544 um2
Delay cells                           2,897               1,003
====================================  ==================  ==================

Synthesis gives 3,950 fewer cells, 3,647 fewer clock gates among them, so the netlist fills
61.18% of the core at the start, within a point of the frozen 62%.
The outline stays as frozen (``floorplan(core_size)``), since the floorplan stage would otherwise
size the core from the smaller netlist.

The delay cells by class, as the route stage counts them, with the ECO's pads at the SRAM inputs
added, are given below.

=================================  ===============  ===============
Class                              lanes2_v1_1      lanes2_v1_2
=================================  ===============  ===============
Scan data                          2,089            138
SRAM inputs                        90               391
Shift mode between the trees       16               0
Ports                              467              336
Other                              235              138
Total                              2,897            1,003
=================================  ===============  ===============

The ECO padded 93 SRAM inputs to its margin of 13 ps, against 27 in release 1.1. Over all SRAM
inputs of this layout the loss of hold slack at FF from the flow's extraction to sign-off's
reaches 9.4 ps (snapshot macros 3 and 7), where sign-off's extraction puts the macro's clock pin
4.1 ps later and its write data 5.2 ps earlier. On the layout of commit 998da7f it reached 12.9 ps
(snapshot macros 11 and 15, 7.8 ps of clock and 4.8 ps of data), so the margin of 13 ps stays
(specification 8.1). The least sign-off hold slack at an SRAM input is 10.6 ps at FF.

5. Clock tree
=============

The figures below come from ``make handoff-figures`` on the final layouts, on extracted wires,
from the clock port with the driving cell of the constraints and without the on-chip variation
derates. The release 1.1 column was made by the same script on the build of run lanes2_v1_1.

=====================================  ==============================  ==============================
Figure                                 lanes2_v1_1                     lanes2_v1_2
=====================================  ==============================  ==============================
Clock buffers                          8,621                           1,070
BUFx4, x6f, x8, x12f, x16f             5,730, 284, 66, 656, 1,885      370, 355, 36, 223, 86
Buffers at levels 12 and 13            7,583                           264
Clock gates, driving flip-flops        4,633, 24                       986, 868
Clock wire                             76.1 mm                         63.3 mm
``clk_core`` levels in all             11 to 15                        10 to 12
Insertion delay at SS                  434.3 to 469.3 ps               398.9 to 435.7 ps
Insertion delay at TT                  315.6 to 344.3 ps               296.2 to 329.1 ps
Insertion delay at FF                  249.0 to 278.9 ps               236.6 to 269.2 ps
Core clock skew at SS, TT and FF       35.0, 28.7 and 30.0 ps          36.8, 32.8 and 32.6 ps
Edge at the sinks at TT, mean, max     9.6, 32.8 ps                    37.1, 49.5 ps
=====================================  ==============================  ==============================

Of the 986 gates, 490 drive 25 to 32 sinks straight, 345 drive 17 to 24, 10 drive 9 to 16 and 23
drive 1 to 8 (the 19 SRAM access gates among them), and 118 drive a tree. The buffers stand at
levels 1 to 18 from the port, buffers and gates counted (2, 2, 2, 5, 7, 9, 11, 33, 135, 261, 305,
263, 1, 2, 9, 14, 3 and 6), and those past level 12 belong to the ``clk_reg`` tree.

The clock network's power at full load was reported by instance on the final layouts, with the
full-load workload's activity of each build, at TT. The table splits it as section 1 did.

=====================================  ====================  ====================
Clock network at full load             lanes2_v1_1           lanes2_v1_2
=====================================  ====================  ====================
Clock gates                            4,633, 3.42 mW        986, 2.67 mW
Buffers in all                         8,621, 18.98 mW       1,070, 5.65 mW
Buffers that drive gate pins only      546, 7.12 mW          144, 1.86 mW
Buffers that drive flip-flops only     7,539, 7.75 mW        533, 1.27 mW
Other buffers                          536, 4.11 mW          393, 2.52 mW
=====================================  ====================  ====================

The release 1.1 column was read on its tree-stage layout, where the clock network also came to
22.4 mW. Of the buffers of release 1.2, 72 still drive a single gate pin (0.29 mW), the pattern of
release 1.1 on a small scale.

The insertion delay is set by the path itself. The west-edge clock pin lies 185 um from the unit
root gates, which three buffers cover in about 110 ps at SS. The root and lane gates take about 30
to 40 ps each, each unit's tree two or three buffer levels (about 110 ps), and a group gate with
up to 32 flip-flops about 65 ps. The aim of well under 300 ps at SS is not reached. The deepest
paths run through the 102 inferred gates whose groups placement spread beyond 50 um, each of which
drives two more buffer levels.

6. Whole sign-off run
=====================

The whole sign-off run of ``make signoff`` (run signoff_v1_2) wrote the sign-off record
``runs/signoff.csv``, and ``make signoff`` ended with exit status 0 after 88 minutes. The verdict
and the slowest checks of the run::

    PASS  drc          3 of 3 items passed, 3212 s
    PASS  clocks       13 of 13 items passed, 3580 s
    PASS  sdc          23 of 23 items passed, 3580 s
    PASS  ir           2 of 2 items passed, 3630 s
    PASS  routing      5 of 5 items passed, 4125 s
    PASS  faults       14 of 14 items passed, 680 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its main figures against those of the whole run on the release 1.1 build:

=====================================  ==================  ==================
Figure                                 signoff_v1_1        signoff_v1_2
=====================================  ==================  ==================
Setup slack, worst scene (func SS)     +31.0 ps            +28.7 ps
Hold slack, worst scene (FF)           +4.8 ps             +5.6 ps
Hold slack at SS                       +10.7 ps            +12.3 ps
Power at the workload, TT              49.90 mW            36.12 mW
Clock network in that power            not recorded        8.19 mW
Static drop at the workload's power    1.24%               0.90%
Synthesized cells (sign-off count)     94,436              90,486
Cell area of the layout                20,759 um2          18,547 um2
Faults planted and caught              12 of 12            14 of 14
Mutants caught, all / control          29 of 30, 18 of 20  29 of 30, 18 of 20
Cycles per user scaled to four lanes   14,406.5            14,406.5
=====================================  ==================  ==================

The mutant check's draw is unchanged, and so are its three survivors, which are proved equivalent
(record mutant_proofs). The run's notes say what it left out or estimated: the SRAM paths and power
rest on typical-only views, the kit has one set of RC rules, and 818 of 88,735 compare points of
the RTL check, partial products of the lanes' derotation multipliers, rest on 20,000 random cycles.
The project's equivalence chain proves every register of those units. It passed its 15 jobs on the
final netlist of commit 998da7f and, in CI, on the routed netlist of commit fb55f43.

7. Own checks
=============

The own checks of ``make signoff`` ran on the same layout. Each passed, and the lines below are
their verdicts, shortened::

    CHECK clock_skew_SS PASS 36.8 ps over 27884 clk_core sinks (19 SRAM) at SS, limit 60 ps
    CHECK clock_skew_FF PASS 32.6 ps over 27884 clk_core sinks (19 SRAM) at FF, limit 60 ps
    CHECK slvt_share PASS 11.44% of 105189 logic cells are SLVT, limit 25%
    CHECK clock_gating PASS 99.82% of 27961 flip-flops behind a clock gate, at least 95% needed
    CHECK idle_macros PASS no clock edge and no enable at any of 19 macros ... idle run
    CHECK utilization PASS the synthesized netlist fills 61.18% of the core, the layout 64.73%
    CHECK power PASS standard cells at idle 2.3% (limit 15%) and at quarter load 31.0%
                     (limit 40%) of 31.996 mW at full load
    CHECK ir_drop_VDD PASS 1.272% (8.91 mV) on VDD at 205.8 117.5 um, at 1.25 times full load
    CHECK ir_drop_VSS PASS 1.132% (7.92 mV) on VSS at 217.4 40.0 um, at 1.25 times full load
    CHECK scan_shift PASS 256 bits flushed through each of 16 chains       (SS and FF, SDF)
    CHECK memory_bist PASS BIST_DONE set and BIST_FAIL clear for all 19 macros   (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x00200, exactly macro 9                (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x20000, exactly macro 17               (SS and FF)
    CHECK memory_bist PASS ... BIST_FAIL 0x40000, exactly macro 18               (SS and FF)
    CHECK four_state PASS no control output unknown in 4188 core cycles after reset

The power split of the power check at TT, with the SRAM part an estimate from the requirement's
access figures, is given below in mW, against release 1.1.

============  =============  =========  ======  ===============  ===============  ===============
Load          Clock network  Registers  Logic   Standard cells   Release 1.1      SRAM, estimate
============  =============  =========  ======  ===============  ===============  ===============
Idle          0.515          0.101      0.116   0.732            1.090            0.950
Quarter       2.513          4.096      3.311   9.920            13.775           1.143
Full          8.321          13.876     9.799   31.996           45.848           1.661
============  =============  =========  ======  ===============  ===============  ===============

Full-load standard-cell power fell by 30.2%, and the clock network's by 62.8%. The registers draw
0.93 mW more than before. The 702 flip-flops of groups under 8 bits now keep their multiplexers and
take every clock edge that their unit's root gate passes, and the split does not separate their
share. The IR map at 1.25 times full load, VDD on the left and VSS on the right, on the scale of
the limit (0 to 3% of the supply):

.. image:: pictures/lanes2_v1_2_ir.png
   :width: 100%

On the same build, ``make check-faults`` took about 5 minutes, and every check missed on its bad
input (13 planted runs). ``make handoff`` wrote the hand-off views and passed its checks (``HANDOFF
CHECK PASS``).

8. Release run
==============

The release run (``signoff run signoff/tfoe.toml -j 11 --release``) ran on the same build at
commit 28f1635, which adds the sign-off record and a tools note to fb55f43, in 79 minutes.
``make check-faults``, ``make handoff`` and the hand-off figures shared the machine with it. Its
verdict and last lines::

    PASS  clocks       13 of 13 items passed, 3322 s
    PASS  sdc          23 of 23 items passed, 3322 s
    PASS  ir           2 of 2 items passed, 3407 s
    PASS  routing      5 of 5 items passed, 3934 s
    PASS  faults       15 of 15 items passed, 756 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tfoe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It judged the same figures as the recording run (setup +28.7 ps, hold +5.6 ps at FF, 36.12 mW, drop
0.90%), the same three survivors of the mutant check, and the scan, BIST and power faults as well
(run release_v1_2). CI of a fresh clone of commit 924f421, which adds the documents of this
release, shared the machine with it for 19 minutes and passed.

9. Open
=======

* The insertion delay at SS (398.9 to 435.7 ps) misses the aim of well under 300 ps. Moving the
  root and lane gates to the centroids of their loads made it longer (e1), and the groups that
  placement spread beyond 50 um (102 gates) get a tree of two levels behind their gate, which
  sets the deepest paths. The spread groups were not changed here.
* The tree builder still adds 72 buffers that each drive a single gate pin (0.29 mW).
* The scan chains are stitched after the first global placement, not after the tree. Since each
  group gate drives its flip-flops straight, a flop's leaf clock is known from the netlist, and the
  route stage pads 138 scan inputs in all.
* The bound of 40 ps on skew is tighter than the limit less the growth that routing added on the
  layout built to 50 ps (60 less 10.5 ps), which left 2.5 ps. It costs about 1 mW of clock power
  (section 3).
