.. ----------------------------------------------------------------------------
.. trial_synthesis.rst
.. Trial synthesis at four and two lanes
.. ----------------------------------------------------------------------------

=============================
Trial synthesis, NUM_LANES 4 and 2
=============================

1. Run
======

The RTL of commit 7c8001c (the first complete top) was synthesized at the slow corner with
``NUM_LANES`` set to 4 and to 2 (``make synth NUM_LANES=4``, then 2), against the functional
constraints. The file list of the design description lacked ``tfoe_complex_multiplier.sv``,
``tfoe_block_float.sv`` and ``tfoe_lane_sum.sv``, so the list was given on the command line with
those three added. The counts below come from ``build/synth/lanesN/synth_counts.txt``.

2. Results
==========

The table gives the cell counts of both netlists.

=========================  ==========  ==========
Figure                     4 lanes     2 lanes
=========================  ==========  ==========
All cells                  160,759     131,614
Logic cells                160,527     131,421
Buffers                    211         172
Flip-flops                 44,330      37,814
Clock gates                6,605       5,516
Cell area with macros      73,639 um2  69,099 um2
SLVT share                 7.8%        8.4%
=========================  ==========  ==========

Logic cells leave out buffers, tie cells and the 19 macros. The synthesis estimate of the layout met
740 ps at four lanes with 1 ps to spare.

A single lane synthesized alone gives 27,250 cells with 5,600 flip-flops, so the four lanes make
up about two thirds of the block. Two lanes take 18% off the cell count, not the third that the
requirement expects, because each of the two lanes holds 16-deep accumulators and the snapshot
buffer, output unit and correlation store do not shrink.

3. Decision
===========

Four lanes were carried through floorplan and placement. Their count equals the planned size of
the specification's limits (160,000 cells), and the two-lane count is no nearer the 80,000
instances of the requirement.

4. Open
=======

Both counts are twice the 80,000 instances that the requirement plans. The sign-off command is
known to fit this machine up to about 110,000 synthesized cells on ASAP7, so a whole sign-off run
of this netlist may run out of memory. Neither netlist has been checked for equivalence yet.
