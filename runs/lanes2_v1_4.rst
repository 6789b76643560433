.. ----------------------------------------------------------------------------
.. lanes2_v1_4.rst
.. The 1.5 GHz grade, from trial to release build
.. ----------------------------------------------------------------------------

===========================================
Release 1.4, the 1.5 GHz grade, lanes2_v1_4
===========================================

1. Cause
========

Release 1.3 is signed off at 1.35 GHz with +21.9 ps of setup slack at SS on sign-off's extraction
and +16.3 ps on the flow's, so its SS timing view gives a minimum period of 723.7 ps. The
baseband chip's next product runs the core clock at 1.5 GHz (666.7 ps) at the same corner. Release
1.4 is a new layout on all layers of the same design, cycle for cycle, judged against the grade's
limits (``signoff/tfoe_1500.toml``) and against the mission's (``signoff/tfoe.toml``, at 740 ps).
The budget is that of the specification, section 10: the worst path must lose 57 ps on the flow's
extraction (design review findings G1 to G4).

2. Trial at 666.7 ps
====================

The trial (run trial_1500) is the RTL and flow of release 1.3 with the constraints at 666.7 ps
(commit 84d7dd4), through placement and the clock trees. The placement stage met its ideal-clock
target (+4.9 ps at SS). After the trees and their repair the worst setup slack at SS was -69.8 ps,
with 454 failing ends and -7,203.5 ps in all (``scripts/setup_paths.tcl`` on the tree stage's
database, placement estimate). The table gives the failing ends by path group and unit.

==================  ======================  =====================  =======  =====  ========  ==========
Group               Start                   End                    Unit     Ends   Worst ps  Total ps
==================  ======================  =====================  =======  =====  ========  ==========
input to gate       ``snap_tvalid``         ingest data gates      across       6     -69.4      -267.5
core to core        lanes                   lanes                  inside     289     -52.6    -4,510.2
core to core        angle unit              angle unit             inside     129     -39.3    -2,212.0
register to output  lane 0                  ``scan_out[0]``        across       1     -36.2       -36.2
core to core        memory BIST             snapshot buffer        across       1     -20.5       -20.5
core to core        correlation store       correlation store      inside       2     -17.6       -17.9
core to core        sequencer               lanes                  across      13     -15.8       -93.7
core to core        snapshot buffer         snapshot buffer        inside       9     -11.0       -36.0
core to core        sequencer               angle unit             across       2      -3.5        -6.0
input to register   snapshot port           ingest                 across       1      -3.0        -3.0
input to register   report port             output unit            across       1      -0.5        -0.5
==================  ======================  =====================  =======  =====  ========  ==========

429 of the 454 ends fail on paths that stay inside one unit. The ingest's data gates are the
clock gates that synthesis put on the 256-bit input register ``beat_data`` (named at the top
level, ``clockgate$_123`` to ``clockgate$_126``). The worst twenty paths, with the clock
reconvergence pessimism that the timer removed and the cells between launch and capture:

=======  ======  =====  ========================================================================
Slack    CRPR    Cells  Path
=======  ======  =====  ========================================================================
-69.4    0.0     9      ``snap_tvalid`` to ``clockgate$_124`` (enable)
-62.8    0.0     9      ``snap_tvalid`` to ``clockgate$_125`` (enable)
-61.5    0.0     9      ``snap_tvalid`` to ``clockgate$_126`` (enable)
-52.6    45.3    20     lane 0 ``symbol_b_i[6]`` to ``u_symbol_multiplier`` ``part_qi[1][16]``
-52.0    45.3    19     lane 0 ``symbol_b_i[6]`` to ``part_qi[1][15]``
-48.2    45.3    20     lane 0 ``symbol_b_i[6]`` to ``part_qi[1][17]``
-47.4    0.0     9      ``snap_tvalid`` to ``clockgate$_123`` (enable)
-39.3    47.9    22     angle unit ``stage_vector[5][27]`` to ``stage_vector[6][61]``
-38.8    47.9    21     angle unit ``stage_vector[5][27]`` to ``stage_vector[6][58]``
-38.4    57.6    22     angle unit ``stage_vector[2][24]`` to ``stage_vector[3][40]``
-37.9    47.9    21     angle unit ``stage_vector[5][27]`` to ``stage_vector[6][64]``
-37.1    52.2    26     angle unit ``stage_vector[1][26]`` to ``stage_vector[2][43]``
-36.2    29.7    5      lane 0 ``delay_line[98][0]`` to ``scan_out[0]``
-35.9    47.9    22     angle unit ``stage_vector[5][27]`` to ``stage_vector[6][57]``
-35.9    50.9    18     lane 0 ``x_cos[11]`` to ``u_derotation_multiplier`` ``part_qi[2][18]``
-35.7    52.3    20     lane 1 ``x_sin[11]`` to ``u_derotation_multiplier`` ``part_iq[2][18]``
-35.5    50.9    19     lane 0 ``x_sin[12]`` to ``u_derotation_multiplier`` ``part_iq[2][22]``
-34.9    50.6    19     lane 1 ``tone_b_q[2]`` to ``u_tone_multiplier`` ``part_qq[0][17]``
-34.7    50.6    19     lane 1 ``tone_b_q[2]`` to ``u_tone_multiplier`` ``part_qq[0][18]``
-34.7    56.1    18     lane 0 ``symbol_b_q[8]`` to ``u_symbol_multiplier`` ``part_iq[1][16]``
=======  ======  =====  ========================================================================

The pessimism removed on the register paths is 45 to 58 ps, that of the common trunk down to the
unit root gates and their first buffers, so the trunk is already free of derate on these paths
(finding G3). The input paths start at the port's budget and have no common clock path.

The three kinds of miss read as follows in the reports:

- ``snap_tvalid`` reaches the enable of the gates of ``beat_data`` after its 300 ps budget, an
  AND with ``snap_tready`` and six repeaters over 327 um, since the pin sits at the west end of the
  south edge and the 256 bits spread along it. The gates' clock pins arrive 108 ps before the
  mean register arrival that the budget counts from, and the ICGx6p67DC that the tree stage chose
  for 31 loads needs 115.8 ps of setup.
- The lane multipliers' piece stage and the CORDIC stages spend 470 to 550 ps in logic. On the
  worst CORDIC path the launching flop, an SDFHx1 of the L flavour, took 98.0 ps from clock to
  output. Repair had left every flop as synthesis sized it, since the flow barred scan flops from
  it. A probe on the tree stage's database (launch flop of the worst CORDIC path replaced, the
  path timed again) gave -39.3 ps as built, -16.1 ps with an SDFHx1 of the SLVT flavour, -10.2
  ps with an SDFHx2 SLVT and +11.3 ps with an SDFHx4 SLVT; the capture flop in SLVT added 5.2 ps.
- The last flop of chain 0 stood 170 um east of the buffer of ``scan_out[0]``, 253 um from the
  pin: chains are stitched after the first global placement, and its group moved east in the
  timing-driven placement that follows.

The tree stage's repair reported that the miss was over 8% of the period, so it was not closed at
higher prices or in the tree (RSZ-9962), and it stopped at -72.3 ps with 25,793 threshold swaps.

3. Attempt 1
============

Every fix that the trial's paths justify went into one run (run a1_1500, commit 86e3b87):

1. Repair sizes the scan flops and chooses their flavour (SDFH cells, all flavours, are no longer
   barred from it; the SDFL cells and plain flops still are).
2. Every layout stage runs at high effort, which adds setup repair and places new logic again.
3. Chains are stitched on the timing-driven placement, so their last flops stay where they were
   put in the chain.
4. The ingest takes its 256-bit data word whenever ``snap_tready`` is high (finding R31). The word
   is read only under ``write_valid``, which follows an accepted beat, so what leaves the block is
   unchanged, and the gates' enable is the registered ``snap_tready``.

The table compares the trial and the attempt at each stage (SS setup and FF hold on the stage's
own estimate or extraction).

=======================================  ====================  ====================
Figure                                   Trial (trial_1500)    Attempt 1 (a1_1500)
=======================================  ====================  ====================
Placement, ideal clocks, setup SS        +4.9 ps               -11.0 ps
Tree stage, setup SS / total             -69.8 / -6,983.9 ps   +0.5 / 0 ps
Tree stage, hold FF                      +8.1 ps               +8.1 ps
Tree stage, delay cells                  1,149                 558
Tree stage, insertion delay at SS        487.9 to 517.6 ps     411.1 to 448.2 ps
Route stage, setup SS / hold FF          not run               +17.3 / +7.3 ps
Final, setup SS / hold FF                not run               +17.3 / +7.3 ps
Final, cells / cell area                 not run               114,455 / 20,070.7 um2
=======================================  ====================  ====================

After the tree only 30 ends have less than 15 ps of slack. The worst is a path between units,
lane 0's ``z_i[4]`` to the combiner's ``pair_i[0][18]`` (-0.4 ps on the report's own reading, with
45.8 ps of skew against it), then the derotation multipliers' piece stage at +9.5 to +11.3 ps. The
flow's final layout gives a minimum period of 649.4 ps at SS.

The ECO of attempt 1 found nothing to repair, and a sign-off run of the slack check on its layout
(``signoff run signoff/tfoe_1500.toml --only slack,clocks,electrical,sdc,constrained,exceptions``)
failed one item::

    FAIL  slack        38 of 39 items passed, 1484 s
            fail hold/shift/FF: -0.001544 ns (at least 0), u_register_file.request_wdata[0]$_DFFE_PP_/QN
            to u_register_file.access_wdata[0]$_DFFE_PP_/D; 2 of 90558 endpoints miss, by 0.001683 ns in all

The path runs from the ``clk_reg`` tree to the ``clk_core`` tree in shift mode, where the test
clock drives both ports, so the two clock paths share nothing below the ports and the timer gives
no reconvergence credit. The flow's extraction read that end at +7.3 ps, within the ECO's margin of
7 ps; sign-off read it 8.8 ps worse. The SRAM inputs, whose clock and data nets are long too, keep
13 ps for the same reason (specification, section 8.1).

4. Attempt 2 and the RTL change
===============================

Attempt 2 (run a2_1500, commit 62359be) gives the ECO's 13 ps margin also to every end whose launch
and capture clock paths share no path, found by a reconvergence credit of zero. The ECO padded 110
ends, 13 of them between trees, and left none under its margin. The other stages came out as in
attempt 1, cell for cell. The slack check of sign-off then passed::

    PASS  slack        39 of 39 items passed, 1266 s
    figures: period_ns=0.6667 setup_slack_ns=0.019422 hold_slack_ns=0.001171

The worst hold end is now an input port, ``snap_tdata[181]`` to ``u_ingest.beat_data[181]``, at
+1.2 ps in both modes at FF.

The RTL of release 1.4 differs from that of release 1.3 in the ingest alone (design review finding
R31). ``make equiv-units-against EQUIV_AGAINST=a633a7c`` proves each unit of release 1.3's RTL
against this RTL with registers paired by name, in 12 jobs. Eleven pass: ten units, the lane in
both its instances. The ingest fails,
at the next state of the 256 registers of ``beat_data`` and at the ``write_data`` outputs that they
drive, and nowhere else, which is the change. Against commit 86e3b87, which holds this RTL, every
unit passes. What the change leaves unchanged at the block's outputs rests on:

- the RTL assertion ``a_write_data_accepted`` in the ingest: every word written under
  ``write_valid`` is the beat accepted in the cycle before. It holds in all twelve runs of the
  locked testbench on the RTL (sign-off bench check, 16 of 16 items, run a1_function).
- the locked testbench, which checks every corrected snapshot word and report against the model,
  on the RTL, on the synthesized netlist and on the final netlist (sign-off gatesim check).
- the mutant check on the new RTL: 29 of 30 and 18 of 20, with the three survivors of release
  1.3, which were proved equivalent (run a1_function).
- the equivalence chain of the final layout against this RTL (``make equiv``).

5. Release build and sign-off
=============================

A fresh clone of commit e4fc3ae with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` (run lanes2_v1_4): synthesis and every layout stage to the GDS in 15
minutes on 8 threads, then the project's own checks and the equivalence chain beside the whole
sign-off run of ``signoff/tfoe_1500.toml`` (run signoff_1500_v1_4), and then the whole run of
``signoff/tfoe.toml`` (run signoff_v1_4). The build came out cell for cell as that of attempt 2 in
the working checkout: the same cell count and area, and the same digests of placement and routing
(``flow/base_digest.txt``). A second ``make flow`` in the clone ran no stage.

The grade's final layout (run lanes2_v1_4): the 19 macros in two rows, the logic in the south
band below them.

.. image:: pictures/lanes2_v1_4.jpg
   :width: 600

The whole run of the grade (114 minutes on 8 jobs, beside the own checks and a CI run) passed every
check::

    PASS  power        4 of 4 items passed, 2741 s
    PASS  slack        39 of 39 items passed, 3086 s
    PASS  gatesim      24 of 24 items passed, 3896 s
    PASS  mutants      2 of 2 items passed, 4278 s
    PASS  drc          3 of 3 items passed, 4814 s
    PASS  ir           2 of 2 items passed, 5052 s
    PASS  routing      5 of 5 items passed, 5840 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       14 of 14 items passed, 968 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: period 0.6667 ns, setup +19.4 ps at SS and hold +1.2 ps at FF (shift mode; +2.2 ps in
functional mode), power 47.26 mW at the workload of 0.6667 ns with 12.88 mW in the clock network
and 4.72 mW in the macros, drop 1.21%, clock skew 49.4 ps and port skew 24.7 ps by the command's
own measures, 28,813 cycles a user and 26.03 users in a slot. The power check's period item took
the workload's 0.6667 ns (finding G2).

The whole run of ``signoff/tfoe.toml`` on the same build (run signoff_v1_4, 92 minutes on 8 jobs)
judged the layout at the mission's 740 ps and passed every check too::

    PASS  slack        39 of 39 items passed, 2440 s
    PASS  gatesim      24 of 24 items passed, 3128 s
    PASS  drc          3 of 3 items passed, 3776 s
    PASS  power        4 of 4 items passed, 3852 s
    PASS  ir           2 of 2 items passed, 4189 s
    PASS  routing      5 of 5 items passed, 4716 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       14 of 14 items passed, 810 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfoe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: period 0.74 ns, setup +92.7 ps at SS, hold +1.2 ps at FF (the same ends as the
grade's, since hold does not depend on the period), power 42.81 mW at the workload of 0.740 ns
with 11.59 mW in the clock network, drop 1.09%. ``make signoff`` took 13,250 s from the clone to
the end of the second run. Both runs wrote their figures into ``runs/signoff.csv``, which is kept
as the command wrote it.

The own checks of ``make signoff`` all passed on that build, each at the grade's period:

=============================================  ==========================================
Own check, run lanes2_v1_4                     Result
=============================================  ==========================================
Core clock skew, SS / FF / TT                  36.8 / 31.4 / 29.5 ps (limit 60)
SLVT share of logic cells                      16.26% of 114,832 (limit 25%)
Flip-flops behind clock gates                  99.40% of 28,082 (limit 95%)
Start utilization with the spares              61.64% (layout 66.23%)
Macros enabled at idle                         none
Cell power at full load, TT                    42.992 mW: clock 13.027, registers 17.120,
                                               logic 12.846 mW (period 666.7 ps)
Idle / quarter load, of full load              3.060 mW, 7.12% / 14.951 mW, 34.78%
IR drop at 1.25 x full load, VDD / VSS         1.526% / 1.395% (limit 3%)
Scan shift, 16 chains, SS and FF               pass, 256 bits through each chain
BIST, SS and FF, four runs each                pass, each planted fault in its own flag;
                                               logs at 0.6667 ns
Four-state run                                 pass, 4,209 core cycles
Equivalence chain, 15 jobs                     pass in 63 s
=============================================  ==========================================

``make handoff`` and ``make handoff-figures`` on the same build wrote the views of both modes at
SS, TT and FF and passed every check of the views. The core clock reaches its sinks in 394.2 to
430.9 ps at SS (release 1.3: 470.0 to 511.7 ps), the unit root gates in 116.1 to 312.2 ps, the
second level of gates in 184.4 to 389.0 ps and the third in 313.3 to 381.8 ps. The session that
writes the SS view gives a minimum period of 642.1 ps for ``clk_core``. The check of the views
failed, as it should, on a copy in which the functional FF view stood for the shift one (``FAIL
timing view shift FF: library tfoe_func_FF``). ``make check-faults`` on the same build passed: each
of the own checks missed on its planted bad input (13 runs).

The delay cells number 738: 628 from the tree and route stages (158 on scan data, 113 at SRAM
inputs, 49 at ports, 8 on crossings, 300 other) and 110 from the ECO's margins (97 SRAM inputs and
13 ends between trees, of which 11 on scan data), so 169 pad scan data.

A CI run from a fresh clone of commit 1dc4f39, which builds the grade's layout, passed in 1,408 s
beside the whole run of the grade, and one at commit d8b9c52 on an idle machine in 1,236 s (flow
864 s, equivalence 64 s, early sign-off 272 s, floorplan check 3 s, routing checks 32 s, the
bench parts beside them).

6. Before and after
===================

The table compares release 1.3 at 1.35 GHz with the grade.

=============================================  =====================  =====================
Figure                                         Release 1.3 (740 ps)   Release 1.4 (666.7 ps)
=============================================  =====================  =====================
Setup SS, flow / sign-off                      +16.3 / +21.9 ps       +17.3 / +19.4 ps
Hold FF, flow / sign-off                       +7.6 / +4.3 ps         +7.3 / +1.2 ps
Minimum period of the SS view                  723.7 ps               642.1 ps
Cells, cell area                               108,027, 18,916 um2    114,468, 20,072 um2
SLVT share of logic cells                      13.19%                 16.26%
Core insertion delay at SS                     470.0 to 511.7 ps      394.2 to 430.9 ps
Core skew SS / FF                              41.8 / 40.0 ps         36.8 / 31.4 ps
Cell power at full load (clock network)        34.16 (10.10) mW       42.99 (13.03) mW
Idle / quarter load                            4.65% / 32.54%         7.12% / 34.78%
IR at 1.25 x full load, VDD / VSS              1.390% / 1.188%        1.526% / 1.395%
Sign-off power, drop                           38.30 mW, 0.98%        47.26 mW, 1.21%
Delay cells, on scan data                      1,048, 292             738, 169
=============================================  =====================  =====================

7. Not checked or open
======================

- Hold at FF is thin at the input ports on sign-off's extraction (+1.2 ps, ``snap_tdata[181]``),
  where the flow reads +3.5 ps. Ports keep the ECO's general margin of 7 ps.
- The idle power nearly doubled (1.59 to 3.06 mW). The ingest's data word now takes its clock
  while ``snap_tready`` is high, which it is at idle: a power session on the idle run's activity
  (probe idle_ingest, ``report_power -instances``) gives 0.48 mW for its 256 flip-flops and 0.27 mW
  for the 27 buffers that drive their clock pins, 0.76 mW in all, the gates above them not
  counted. The shares of the faster clock and of the SLVT cells were not measured apart.
- The release targets of cell and clock power, scan delay cells and insertion delay are read from
  the reports above; no check judges them.
- The unit proofs against release 1.3 rest on synthesis of the earlier RTL.
- The release runs of both configurations (``--release``) are not made yet.
