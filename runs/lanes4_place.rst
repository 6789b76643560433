.. ----------------------------------------------------------------------------
.. lanes4_place.rst
.. First floorplans and placements at four and two lanes
.. ----------------------------------------------------------------------------

=======================================
Floorplan and placement, NUM_LANES 4
=======================================

1. Runs
=======

The four-lane netlists of the trial synthesis were taken through ``make floorplan`` and
``make place``, and held to the floorplan targets by ``make check-floorplan``, first on the RTL of
commit 7c8001c and then on that of 8c8ce28. The two-lane netlist of 8c8ce28 was placed the same
way for comparison. Timing is at the SS corner with ideal clocks and wires estimated from the
placement, in functional mode. The clock tree is not built yet. The picture shows the four-lane
placement of 8c8ce28.

.. image:: pictures/lanes4_place.jpg
   :width: 100%

2. Floorplan
============

The outline follows from the synthesized cell area at 62% utilization, counting the macros. The
table gives the figures of ``build/flow/lanesN/2_floorplan.rpt`` for the RTL of 8c8ce28.

=====================================  ===================  ===================
Figure                                 4 lanes              2 lanes
=====================================  ===================  ===================
Die                                    422.01 x 281.34 um   408.24 x 272.16 um
Standard cells of the netlist          24,001 um2           19,289 um2
Macros                                 47,848 um2           47,848 um2
Utilization from the netlist           62.1%                62.1%
Pin channel width (five channels)      23.60 um             20.84 um
Bumps                                  9 x 6, 50 um pitch   8 x 5, 50 um pitch
=====================================  ===================  ===================

The channels are over 20 um wide, not the 14 um of the first estimate, because the netlists hold
far more cell area than the 14,000 um2 planned. The floorplan check passed on every run: outline
1.5:1, all pairs MY and R0 around equal channels, lane columns in order, no cell within 2.16 um of
a macro, 593 pins on their edges in list order, and 16 chains (at four lanes 41,664 scan flops,
core chains of 2,771 or 2,772 flops, 85 flops on the ``clk_reg`` chain).

3. Scan chain order
===================

The first placement (7c8001c) stitched the chains along one serpentine over the whole die, cut
into 15 runs. A run ends wherever the cut falls, so ``scan_out[2]`` was driven from a flop of the
output unit on the far side of the die and missed its 330 ps output budget in functional mode:

::

    Startpoint: u_output.storage[1783]$_DFFE_PP_
    Endpoint: scan_out[2] (output port clocked by clk_core)
        393.7   data arrival time
        388.0   data required time
         -5.7   slack (VIOLATED)

The chains now run out and back from the west edge: the core flops are cut into 15 stripes from
south to north, and each chain goes east through the lower half of its stripe and back west
through the upper half. Both ends of every chain lie at the west edge, next to the scan ports.
The table compares the runs.

================================  ============  ============  ============  ============
Figure                            7c8001c, 4    7c8001c, 4    8c8ce28, 4    8c8ce28, 2
                                  serpentine    out and back  out and back  out and back
================================  ============  ============  ============  ============
Setup WNS at SS                   -26.5 ps      -0.3 ps       0.9 ps        17.9 ps
Setup TNS at SS                   -748.4 ps     -0.3 ps       0             0
Failing setup endpoints           108           1             0             0
Hold WNS at FF (ideal clocks)     -5.2 ps       -5.8 ps       -6.1 ps       -6.3 ps
Global route overflow             159 tracks    61 tracks     68 tracks     congested
Design area                       79,180 um2    79,176 um2    76,177 um2    71,667 um2
SLVT share of instances           8.7%          6.5%          8.7%          10.3%
================================  ============  ============  ============  ============

Only the ``scan_out`` miss follows from the chain order itself. The other paths do not touch the
chains, so their gain comes from the placement moving with the new connectivity and carries the
placer's variation from run to run.

The two-lane build met setup but its global route (0.25 layer adjustment on M2 to M7) ended
congested: 21% of the die asks for more tracks than detailed routing can fill, up to 158% near
(143.6, 176.7) um, at the east side of the second channel. With two lanes each lane reads groups
from two columns, so the read words cross between channels, and the channels are 3 um narrower.
At four lanes 68 gcell edges exceed their capacity by one track each, all with free tracks. The
two-lane placement is shown below.

.. image:: pictures/lanes2_place.jpg
   :width: 100%

4. Worst paths
==============

The worst setup endpoints of the four-lane placement of 8c8ce28 are listed below.

======================================================================  ========
Endpoint                                                                Slack
======================================================================  ========
``g_lane[3].u_lane.u_derotation_multiplier.g_pieces.part_iq[2][22]``    0.9 ps
``g_lane[3].u_lane.u_derotation_multiplier.g_pieces.part_iq[2][21]``    3.3 ps
``g_lane[0].u_lane.u_symbol_multiplier.g_pieces.part_qi[0][17]``        5.8 ps
``g_lane[3].u_lane.u_derotation_multiplier.g_pieces.part_qq[2][16]``    7.0 ps
``u_angle_unit.stage_vector[3][61]``                                    7.8 ps
======================================================================  ========

The worst path runs from ``g_lane[3].u_lane.x_sin[13]`` to the derotation multiplier piece
``part_iq[2][22]`` through 17 cells, two of them full adders, with a fanout of 17 and then 12 on
the sine operand after four cells: 676.3 ps against 677.3 ps allowed. On the RTL of 7c8001c the
worst were a CORDIC stage of the angle unit (``stage_vector[4][53]`` to ``stage_vector[5][63]``,
19 cells, -0.3 ps), the same derotation multiplier pieces (18 cells, -26.5 ps in the serpentine
run) and a broadcast from ``u_sequencer.user_lag`` through a 48-load net to
``g_lane[3].u_lane.tone_b_q`` and ``symbol_b_q`` (-14.0 ps), which crosses the die to the east
lane. These paths have under 10 ps for the clock tree and the routed wires. A register stage in
the derotation multiplier, a split CORDIC stage, and a copy of the sine and cosine operands and of
the lag select in each lane would give them margin.

5. Open
=======

Timing here has ideal clocks. Register inputs miss hold at FF by up to 6.3 ps, and hold, with the
50 ps requirement of the SRAM inputs, is left to the clock tree stage. The functional constraints
bound the paths from ``rst_core_n`` through the test-mode select of the reset synchronizer to the
registers by the reset's 740 ps limit, since timing cannot see that the select is constant. At
four lanes the longest of these reaches ``u_sequencer.issue_tone[5]`` with 83.9 ps to spare.
Shift mode, the drop analysis over the bump feed points and routing were not run. The early
sign-off runs on the four-lane placements of 7c8001c and 8c8ce28 passed their constraint,
exception and tap checks in both modes.
