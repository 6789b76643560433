.. ----------------------------------------------------------------------------
.. trial_synthesis.rst
.. Trial synthesis at four and two lanes
.. ----------------------------------------------------------------------------

==================================
Trial synthesis, NUM_LANES 4 and 2
==================================

1. Runs
=======

The RTL was synthesized at the slow corner with ``NUM_LANES`` set to 4 and to 2
(``make synth NUM_LANES=4``, then 2), against the functional constraints, twice: on the first
complete top (RTL of commit 7c8001c) and on the RTL of commit 8c8ce28, which resets the remaining
control registers and keeps every array read in range. The file list of the design description
lacked ``tfoe_complex_multiplier.sv``, ``tfoe_block_float.sv`` and ``tfoe_lane_sum.sv``, so the
list was given on the command line with those three added. The counts come from
``build/synth/lanesN/synth_counts.txt``.

2. Results
==========

The table gives the cell counts of the four netlists.

=========================  ==========  ==========  ==========  ==========
Figure                     7c8001c, 4  7c8001c, 2  8c8ce28, 4  8c8ce28, 2
=========================  ==========  ==========  ==========  ==========
All cells                  160,759     131,614     140,826     109,783
Logic cells                160,527     131,421     140,610     109,593
Buffers                    211         172         195         169
Flip-flops                 44,330      37,814      41,686      35,174
Clock gates                6,605       5,516       6,973       5,884
Cell area with macros      73,639 um2  69,099 um2  71,127 um2  66,415 um2
SLVT share                 7.8%        8.4%        10.1%       8.7%
=========================  ==========  ==========  ==========  ==========

Logic cells leave out buffers, tie cells and the 19 macros. The synthesis estimate of the layout met
740 ps in all four, with 1 to 5 ps to spare.

A single lane synthesized alone gives 27,250 cells with 5,600 flip-flops (7c8001c), so the four
lanes make up about two thirds of the block. Two lanes take 18 to 22% off the cell count, not the
third that the requirement expects, because each of the two lanes holds 16-deep accumulators and
the snapshot buffer, output unit and correlation store do not shrink.

3. Decision
===========

Four lanes were carried through floorplan and placement, as planned. Their count is within the
planned size of the specification's limits (160,000 cells). Two lanes were placed too, for
comparison (record lanes4_place).

4. Open
=======

Both counts are well above the 80,000 instances that the requirement plans. The sign-off command
is known to fit this machine up to about 110,000 synthesized cells on ASAP7, which the two-lane
netlist just meets and the four-lane netlist exceeds by 28%, so a whole sign-off run at four
lanes may run out of memory. No netlist has been checked for equivalence yet.
