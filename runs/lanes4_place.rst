.. ----------------------------------------------------------------------------
.. lanes4_place.rst
.. First floorplan and placement at four lanes
.. ----------------------------------------------------------------------------

=======================================
Floorplan and placement, NUM_LANES 4
=======================================

1. Run
======

The four-lane netlist of the trial synthesis (RTL of commit 7c8001c) was taken through
``make floorplan`` and ``make place``, and held to the floorplan targets by
``make check-floorplan``. Timing is at the SS corner with ideal clocks and wires estimated from
the placement, in functional mode. The clock tree is not built yet.

.. image:: pictures/lanes4_place.jpg
   :width: 100%

2. Floorplan
============

The outline follows from the synthesized cell area at 62% utilization, counting the macros. The
table gives the figures of ``build/flow/lanes4/2_floorplan.rpt``.

=====================================  ===================
Figure                                 Value
=====================================  ===================
Die                                    429.30 x 286.20 um
Core                                   424.98 x 281.88 um
Standard cells of the netlist          26,513 um2
Macros                                 47,848 um2
Utilization from the netlist           62.1%
Pin channel width (five channels)      25.06 um
Bumps                                  9 x 6, 50 um pitch
=====================================  ===================

The channels are 25 um wide, not the 14 um of the first estimate, because the netlist holds
26,500 um2 of cells against the 14,000 um2 planned. The floorplan check passed: outline 1.5:1,
all pairs MY and R0 around equal channels, lane columns in order, no cell within 2.16 um of a
macro, 593 pins on their edges in list order, and 16 chains over 44,308 scan flops (core chains
of 2,948 or 2,949 flops, 85 flops on the ``clk_reg`` chain).

3. Scan chain order
===================

The first placement stitched the chains along one serpentine over the whole die, cut into 15
runs. A run ends wherever the cut falls, so ``scan_out[2]`` was driven from a flop of the output
unit on the far side of the die and missed its 330 ps output budget in functional mode:

::

    Startpoint: u_output.storage[1783]$_DFFE_PP_
    Endpoint: scan_out[2] (output port clocked by clk_core)
        393.7   data arrival time
        388.0   data required time
         -5.7   slack (VIOLATED)

The chains now run out and back from the west edge: the core flops are cut into 15 stripes from
south to north, and each chain goes east through the lower half of its stripe and back west
through the upper half. Both ends of every chain then lie at the west edge, next to the scan
ports. The table compares the two runs on the same netlist.

================================  ==============  ===============
Figure                            Serpentine      Out and back
================================  ==============  ===============
Setup WNS at SS                   -26.5 ps        -0.3 ps
Setup TNS at SS                   -748.4 ps       -0.3 ps
Failing setup endpoints           108             1
Hold WNS at FF (ideal clocks)     -5.2 ps         -5.8 ps
Global route overflow             159 tracks      61 tracks
SLVT share of instances           8.7%            6.5%
================================  ==============  ===============

Only the ``scan_out`` miss follows from the chain order itself. The other paths do not touch the
chains, so their gain comes from the placement moving with the new connectivity and carries the
placer's variation from run to run.

4. Worst paths
==============

The worst setup endpoints after placement are listed below.

===================================================================  ========
Endpoint                                                             Slack
===================================================================  ========
``u_angle_unit.stage_vector[5][63]``                                 -0.3 ps
``u_angle_unit.stage_vector[7][23]``                                 0.9 ps
``u_angle_unit.stage_vector[5][23]``                                 1.6 ps
``g_lane[3].u_lane.u_derotation_multiplier...part_qi[1][19]``        3.8 ps
``g_lane[1].u_lane.u_derotation_multiplier...part_iq[1][14]``        4.7 ps
===================================================================  ========

The worst path runs from ``u_angle_unit.stage_vector[4][53]`` to ``stage_vector[5][63]``, one
CORDIC stage of two iterations, through 19 cells: 689.3 ps against 689.0 ps allowed. In the
serpentine run the worst paths were the lane derotation multiplier pieces (18 cells, -26.5 ps)
and a broadcast from ``u_sequencer.user_lag`` through a 48-load net to
``g_lane[3].u_lane.tone_b_q`` and ``symbol_b_q`` (-14.0 ps), which crosses the die to the east
lane. These three groups (CORDIC stages, derotation multiplier pieces, lag select from the
sequencer) have no margin for the clock tree, and a register stage or a local copy of the lag
select in each lane would give it.

5. Open
=======

Timing here has ideal clocks. Eight register inputs miss hold at FF by up to 5.8 ps, and hold,
with the 50 ps requirement of the SRAM inputs, is left to the clock tree stage. The functional constraints bound paths from
``rst_core_n`` through the test-mode select of the reset synchronizer to every register with the
reset's 740 ps limit (67 ps to spare here), since timing cannot see that the select is constant.
Shift mode, the drop analysis over the bump feed points and routing were not run.
