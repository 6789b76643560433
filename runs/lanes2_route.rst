.. ----------------------------------------------------------------------------
.. lanes2_route.rst
.. Two-lane clock trees, routing, ECO and final layout
.. ----------------------------------------------------------------------------

============================================
Clock trees, routing and final, NUM_LANES 2
============================================

1. Runs
=======

The two-lane placement of the RTL of commit ab106b8 (record lanes2_place) was taken through
``make cts``, ``make route``, ``make eco``, ``make final``, ``make gds`` and ``make handoff``, four
times in all. Each run below changed one thing that the one before had shown to be wrong. The
first run took a netlist of 100,213 cells from RTL that was being edited at the time, and the
others the netlist of 94,530 cells. Timing is on extracted wires from the router's own rules,
with every scene of the flow loaded (both modes at SS and FF) in the fourth run and functional
mode alone in the three before it. A fifth run on newer RTL is in section 7. The picture shows
the final layout of the fourth run with the supply grid hidden.

.. image:: pictures/lanes2_final.jpg
   :width: 100%

2. Clock trees
==============

The tree stage builds one tree for each clock port, bounded to 40 ps of skew over every sink,
with LVT buffers and no copies of the RTL's clock gates. The root gates, lane gates, SRAM access
gates and the 4,698 gates of synthesis stay where they are, and the SRAM clock pins are sinks of
the same tree as the registers. The tree stage's log gives the figures below.

::

    [INFO CTS-0018]     Created 9179 clock buffers.
    [INFO CTS-0901]  Latency 450.8 - 473.6 ps, skew 22.7 ps, largest slew at a register 45.3 ps, wire 72487 um
    [INFO CTS-0018]     Created 73 clock buffers.
    [INFO CTS-0901]  Latency 249.4 - 251.6 ps, skew 2.2 ps, largest slew at a register 14.7 ps, wire 336 um

The first pair of lines is ``clk_core`` over 28,477 sinks (19 of them SRAM clock pins), the second
``clk_reg`` over 96. The constraints are then read again with the tree built, so the port budgets
count from the mean arrival, and setup and hold are repaired with the delay cells freed. The scan
enable tree of the placement stage is kept as it was built.

3. Macros standing back to back
===============================

The first route closed its own passes, but its last check left 21 markers, and the full rule
check found 2,649, all metal spacing on M1 to M4 along four vertical lines:

::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_snapshot_buffer.g_snapshot\[10\].u_sram.g_macro.u_macro
        bbox = (88.6600, 97.2000) - (88.7220, 97.2960) on Layer M4

The lines are the four places where two columns stand back to back. The macro widths are rounded
up to whole sites (33.264 um for 33.25), which left 14 nm between the obstructions and the M4
supply pins of the two macros. One more site gave 68 nm and left five markers on M4, because wide
M4 needs 72 nm. Two more sites (122 nm) leave none.

4. Both modes in every stage
============================

The third run met setup and hold in functional mode and had no router marker, but the routing
check in shift mode found hold misses of up to 204.5 ps at SS:

::

    Startpoint: u_register_file.request_address[5]$_DFFE_PP_
    Endpoint: u_register_file.access_address[5]$_DFFE_PP_
     196.1  196.1   clock network delay (propagated)
     481.3  481.3   clock network delay (propagated)
           -204.5   slack (VIOLATED)

In shift mode the test clock drives both clock ports, so the register port crossing is timed as a
path of one clock, and the ``clk_reg`` tree is about 200 ps shorter than the ``clk_core`` tree.
The reset inputs missed by up to 57.6 ps into their synchronizers for the same reason. The flow
timed and repaired functional mode alone. Every stage now loads both modes at both corners, one
scene each, so repair sees these paths. The same check also found 61,286 supply pins on no net in
the routed database, on cells that the tree and the repairs had added. Each stage now connects
supplies before its checkpoint.

5. Results
==========

The table gives the figures of each run at the end of the route stage, on extracted wires. Hold
at SS in functional mode was 14 ps or more in every run.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Gap 14 nm   Gap 68 nm   Gap 122 nm  Both modes
=====================================  ==========  ==========  ==========  ==========
Setup WNS, func, SS                    12.8 ps     12.5 ps     14.4 ps     6.1 ps
Hold WNS, func, FF                     8.0 ps      9.4 ps      4.9 ps      6.5 ps
Hold WNS, shift, SS                    not timed   not timed   -204.5 ps   19.2 ps
Hold WNS, shift, FF                    not timed   not timed   -154.1 ps   6.5 ps
Router markers after the route         21          5           0           0
Full rule check markers                2,649       not run     not run     0
Supply pins on no net                  not run     not run     61,286      0
Detailed route time                    40 s        47 s        59 s        91 s
=====================================  ==========  ==========  ==========  ==========

Setup TNS was 0 at both corners in every run. The ECO stage found nothing to repair in the last
two runs and wrote the routed layout through unchanged.

6. Final layout
===============

The table gives the final stage's figures for the run with both modes, from
``build/flow/lanes2/final.rpt`` and the own skew check (``make check-skew``).

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup WNS, func, SS / FF               6.1 ps / 196.0 ps
Hold WNS, func, SS / FF                15.9 ps / 6.5 ps
Setup WNS, shift, SS / FF              5,696.7 ps / 6,306.0 ps
Hold WNS, shift, SS / FF               19.2 ps / 6.5 ps
Core clock skew, SS / FF / TT          33.3 ps / 26.2 ps / 28.0 ps
Instances (fillers and taps aside)     123,750
Cell area                              21,323.6 um2
Utilization with macros                66.9% of the core
Hold delay cells                       7,817
Router markers, antenna nets           0, 0
Unrouted nets, open supply pins        0, 0
=====================================  ==========================================

Setup and hold TNS are 0 in every scene, and the full rule check of the router finds no marker on
the final database. The GDS holds 256 cell layouts from the platform's libraries. The SRAM macros
have no layout in the platform and stay black boxes. The hand-off folder holds the LEF abstract, a timing view for
each of SS, TT and FF written in a session of its own from constraints without the driving cell,
the netlist, the SPEF of each corner, the constraints of both modes and the GDS.

7. Last run
===========

The RTL of commit d8be94f changed the lanes, and the flow was run again on it from synthesis
(94,447 cells, 27,962 flip-flops, 4,633 clock gates). The outline followed the netlist to
398.52 x 265.68 um, with channels of 18.792 um. The table gives the final stage's figures.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup WNS, func, SS / FF               13.3 ps / 164.5 ps
Hold WNS, func, SS / FF                14.3 ps / 5.1 ps
Setup WNS, shift, SS / FF              5,463.0 ps / 6,161.5 ps
Hold WNS, shift, SS / FF               13.7 ps / 6.9 ps
Core clock skew, SS / FF / TT          40.2 ps / 39.8 ps / 37.2 ps
Tree of clk_core                       8,310 buffers, latency 451.2 to 476.5 ps
Instances (fillers and taps aside)     122,257
Cell area                              20,993.7 um2
Utilization with macros                66.8% of the core
SLVT share after placement             8.7%
Hold delay cells                       7,733
Router markers, antenna nets           0, 0
Unrouted nets, open supply pins        0, 0
Detailed route                         43 s
=====================================  ==========================================

Setup and hold TNS are 0 in every scene. The ECO stage found nothing to repair. The GDS holds 252
cell layouts, and the hand-off views were written again from this layout.

8. Equivalence and CI
=====================

The equivalence job first ran in replace mode with both resets named. It found no relation
between the registers and stopped after 2,737 s:

::

    diagnosis: 56202 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 2737 s; no-proof no relation between the registers was found

The platform's flip-flops store the complement of D (``next_state : "!D"`` on ``IQN``), and the
clock gates of synthesis were not in the hints. With registers paired by name, complements
allowed, and the hints of synthesis (``write_hints``), the pairing leaves 5,386 registers without
partner and is done in 30 s, but the proof of the synthesized netlist ran out of its 1,200 s
budget with no point compared. On the routed netlist the same job stopped after 1,528 s with
48,200 registers without partner, most of them scan flip-flops (``SDFHx1``) that the checker
suspects of holding the complement of their RTL register:

::

    diagnosis: suspect: u_output.corr_tdata[0]$_DFFE_PP_ (SDFHx1_ASAP7_75t_SL) net _023166_,
    may have to be the complement of the golden's corr_tdata[0]
    diagnosis: 48200 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): unmatched-registers

The routed netlist was then held against the synthesized netlist instead, under the same rules
and without the hints of synthesis, and proved equal in 13 s:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; ...
    instances dropped: 0 in the golden, 10195 in the candidate

``make equiv`` now runs both jobs, the layout netlist against the synthesized one and that against
the RTL, and passes only if both do. The layout part holds. The synthesized netlist is not yet
proved equal to the RTL by the checker, so no netlist of this flow is, and ``make equiv`` fails.

The parts of the CI target were timed on the last run, each alone, on 4 to 8 threads. The table
gives each part's time and result.

=====================================  ==========  ========================================
Part                                   Time        Result
=====================================  ==========  ========================================
Synthesis to detailed route            425 s       routed, no marker
Equivalence, routed against synthesis  13 s        exit 0
Equivalence, synthesis against RTL     1,201 s     exit 2, budget ran out
Early sign-off on the placed DEF       266 s       PARTIAL, 5 checks passed
Floorplan check                        2 s         fails: ``u_register_file.reg_ack``
Routing checks, both modes             40 s        pass
=====================================  ==========  ========================================

The floorplan check fails because ``u_register_file.reg_ack`` is a flip-flop with an asynchronous
reset (``DFFASRHQNx1``), which has no scan twin, so it stays out of every chain. The routing
check was seen to fail on a layout with the wire of one net removed (``CHECK_FAULT=unrouted``)
and on one with the VDD pin of a cell taken off its net (``CHECK_FAULT=supply``).

9. Open
=======

The synthesized netlist is not proved equal to the RTL, so the CI target fails at its equivalence
part. Its parts add up to about 32 minutes (1,946 s), above the 30 minutes it aims at, and 1,200 s
of that is the proof that runs out. The floorplan
check fails on ``u_register_file.reg_ack`` until that register resets synchronously or is named
as an exception. The delay cells exceed the specification's budget of about one per SRAM input
(4,600): the repair of the route stage pads endpoints that meet hold by less than it expects
coupling and variation to take, which added about 3,800 cells for 0.6% of the area. Setup at SS
keeps 6 to 16 ps from run to run. The kit has one set of extraction rules, so the three SPEF
files hold the same values. The whole sign-off run, the drop analysis and the KLayout DRC were
not run on these layouts.
