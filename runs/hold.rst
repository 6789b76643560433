.. ----------------------------------------------------------------------------
.. hold.rst
.. Hold delay cells by class, their causes and fixes
.. ----------------------------------------------------------------------------

=====================================
Hold delay cells, NUM_LANES 2
=====================================

1. Runs
=======

The frozen layout (record lanes2_freeze) held 7,251 delay cells (HB1 to HB4), against the
specification's budget of about 4,600, and 41 plain buffers from hold repair. Its delay cells were
counted by what they serve, with the count that the route stage now reports. The netlist of the
current RTL (92,754 cells, 27,962 flip-flops, 4,633 clock gates) was then laid out five times, on
8 threads. Each run below changed what the one before it had shown to be wrong.

=============  ==========  ====================================================
Run            Flow        Change from the run before
=============  ==========  ====================================================
hold_base      7beab18     none, the flow of the frozen layout
hold_route     worktree    padding only below new margins, trees balanced
hold_eco       643fed4     10 ps kept at the SRAM inputs in the ECO
hold_margins   ff87bba     margins raised from 7, 7 and 6 ps to 8, 8 and 7 ps
hold_final     176987e     13 ps kept at the SRAM inputs in the ECO
=============  ==========  ====================================================

The three margins are those of the clock tree stage, of the repair on global routes and of the
repairs on extracted wires. hold_base ran up to the route stage. hold_eco and hold_final ran the
ECO again on the routed layout of the run before, whose route stage their settings do not change,
and a later ``make`` rebuilt that route stage to the same database. A run up to the route took 5
to 8 minutes (place 81 to 144 s, clock trees 62 to 101 s, route 103 to 162 s), the ECO 23 to
47 s and the final stage 23 to 31 s.

2. Delay cells by class
=======================

A chain of delay cells counts by what it feeds: an SRAM input, a scan data input, or else by the
worst hold path through its end. That path may be a shift-mode path between a ``clk_reg`` and a
``clk_core`` register, a path from or to a port, or another path between registers. The table
gives the counts on the final layout of each run, and for hold_base on its routed layout.

========================  =============  =========  ==========  ========  ============  ==========
Class                     lanes2_freeze  hold_base  hold_route  hold_eco  hold_margins  hold_final
========================  =============  =========  ==========  ========  ============  ==========
SRAM inputs               190            422        178         211       205           269
Scan data                 5,427          5,323      1,455       1,455     1,747         1,747
Shift mode between trees  278            204        34          34        41            41
Ports                     632            491        431         431       436           436
Other                     724            657        210         210       223           223
Total                     7,251          7,097      2,308       2,341     2,652         2,716
Of these at clock trees   3,715          3,240      2,188       2,188     2,489         2,489
========================  =============  =========  ==========  ========  ============  ==========

Hold repair also inserted plain buffers, 41 in lanes2_freeze and 72 in hold_final.

3. Causes and fixes
===================

Most cells were added at endpoints that met their margin already. Hold repair pads, beside the
endpoints under its margin, those that meet it narrowly, by an allowance of its own for the wires
to come. On the frozen layout the repair on global routes found two endpoints under its margin of
3 ps and added 3,376 cells, most of them on scan data paths that then had 20 to 30 ps of slack:

::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.177 |   0.000 | u_ingest.beat_data\[205\]$_DFFE_PP_/D
        final |      13 |    3376 |            0 |    +0.3% |   6.309 |   0.000 | u_register_file.table_request$_DFF_P_/D

The same allowance took about 1,300 cells at the clock tree stage. Every hold repair now pads
only the endpoints under its margin, and the margins carry what the repair cannot yet see.

In shift mode the test clock drives both clock ports, and the ``clk_reg`` tree ended about 215 ps
before ``clk_core`` at SS. Every path of the register port crossing, the register port outputs
and chain 15 were padded for it, by up to 125 ps at FF:

::

    Startpoint: u_register_file.request_address[5]$_DFFE_PP_ (clocked by clk_test)
    Endpoint: u_register_file.access_address[5]$_DFFE_PP_ (clocked by clk_test)
                        -125.3   slack (VIOLATED)

The clock tree stage now delays the ``clk_reg`` tree at its port, and in every run 9 buffers
brought it level:

::

    balance 9 buffers, clk_reg mean 457.3 ps against clk_core 452.6 ps at SS

Setup repair on global routes also took the delay cells as small buffers, about 160 on the frozen
layout, because they were freed for the whole route stage. They are now freed from the first hold
repair on.

The SRAM clock pins are not on a tree of their own. Each hangs behind its access gate on the
register tree, and its arrival lies 8 ps before to 19 ps after its launch registers, so no lead
was given. With 6 ps on extracted wires (hold_route), sign-off held hold at FF by only 0.5 ps, at
the write enable of snapshot macro 7. Sign-off's extraction reads the long clock nets to the SRAM
access gates with about the same capacitance as the flow's but more delay, so the inputs of a
macro all lose about the same. On hold_eco the SRAM inputs lost up to 9.9 ps and other endpoints
up to 6.4 ps. The ECO kept 10 ps at the SRAM inputs and hold_margins raised the other margins to
cover the 6.4 ps, but there snapshot macro 13 lost 12.2 ps and sign-off held hold by 0.7 ps:

::

    Startpoint: u_snapshot_buffer.column_write_data_n[455]$_DFFE_PP_
    Endpoint: u_snapshot_buffer.g_snapshot[13].u_sram.g_macro.u_macro
                                        0.0007   slack (MET)

hold_final keeps 13 ps at the SRAM inputs, which padded 78 of them, and sign-off then held hold
at FF by 3.4 ps, at a lane register. The specification derives each margin from these losses.

4. Results
==========

The table gives the flow's figures at the end of each run, both modes at SS and FF on extracted
wires, the figures of ``signoff run --only slack,clocks,electrical`` on the final layouts, and
the core clock skew of ``make check-skew``. Every sign-off run passed its three checks.

=========================  =========  ==========  ==========  ============  ==========
Figure                     hold_base  hold_route  hold_eco    hold_margins  hold_final
=========================  =========  ==========  ==========  ============  ==========
Delay cells                7,097      2,308       2,341       2,652         2,716
Setup WNS, func, SS, flow  20.0 ps    13.6 ps     13.6 ps     19.0 ps       19.0 ps
Hold WNS, FF, flow         7.8 ps     6.0 ps      6.0 ps      7.2 ps        7.2 ps
Setup WNS, sign-off        not run    21.7 ps     21.7 ps     28.0 ps       28.0 ps
Hold WNS, FF, sign-off     not run    0.5 ps      2.3 ps      0.7 ps        3.4 ps
Hold WNS, SS, sign-off     not run    10.7 ps     10.7 ps     11.4 ps       11.4 ps
Core clock skew, SS        not run    31.9 ps     31.9 ps     30.1 ps       30.1 ps
Core clock skew, FF        not run    33.2 ps     33.2 ps     30.9 ps       30.9 ps
Core clock skew, TT        not run    30.4 ps     30.4 ps     27.0 ps       27.0 ps
Cell area                  not run    20,600 um2  20,602 um2  20,726 um2    20,730 um2
=========================  =========  ==========  ==========  ============  ==========

Setup and hold TNS were 0 in every scene, and every final layout had no router marker, unrouted
net, antenna net or open supply pin.

5. Open
=======

The scan data class is the largest left. At the clock tree stage, 86% of the scan endpoints under
the margin were hops between two units, whose flip-flops lie next to each other but hang on
different unit gates, so the 5% derates act on about 200 ps of clock path that the two do not
share. The chains are stitched by location and cross units 2,266 times in 27,923 hops. A stitch
that keeps each stretch of a chain within one unit's clock branch would remove most of these
cells. The port class is set by the 254 snapshot data inputs, which need 40 to 70 ps at SS
because a port's hold counts from the mean-arrival register with the derates on both whole clock
paths. Neither was changed here.

The SRAM margin follows the largest loss seen on two layouts, and that loss grew from layout to
layout. A lead for the SRAM clocks within the skew limit, or shorter nets from the tree to their
access gates, would remove the cause. Until then the margin has to be checked against each new
layout's sign-off.

The CI routing checks (``make route-checks``) passed on the routed layout of hold_final in both
modes. The whole sign-off, the power, IR, scan and BIST checks and the equivalence proof were not
run on these layouts.
