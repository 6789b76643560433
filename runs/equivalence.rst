.. ----------------------------------------------------------------------------
.. equivalence.rst
.. Equivalence of the two-lane netlists with the RTL
.. ----------------------------------------------------------------------------

==================================================
Equivalence of the two-lane netlists with the RTL
==================================================

1. Runs
=======

The runs below hold the netlists of the RTL of commit 45db5df (two lanes) against that RTL: the
flat synthesized netlist of 92,754 cells that the layout reads, and the routed netlist that the
flow made from it. Every run had 4 threads on a machine shared with other jobs. The checker's
own lines for these runs are kept with the tool log excerpts in ``tools/``.

Before these runs the flat synthesized netlist had been held against the RTL in one job, with
registers paired by name and the hints of synthesis, and found no answer in its 1,200 s (record
lanes2_route, section 8). The routed netlist against the synthesized one proved in 13 s.

2. Attempts
===========

The table lists each attempt, what it ran, its result and its wall time.

=====  =============================================  ===================  ========  ========================================
Run    Jobs                                           Result               Wall      Cause
=====  =============================================  ===================  ========  ========================================
A1     whole hierarchical netlist against the RTL,    no answer (exit 2)   721 s     43,439 registers without a partner
       one job, registers paired by name
A2     top and 12 unit instances of the               11 proved, 2 no      67 s      two units differ only at values that
       hierarchical netlist, each against its RTL,    answer (exit 2)      (longest  their RTL leaves open
       registers paired                                                    job)
A3     those two units, open values free and          proved               13 s
       registers matched by behaviour
A4     flat synthesized netlist against the           proved               16 s
       hierarchical one, registers paired
A5     ``make equiv``, the chain of sections 3 and 4  proved, 15 jobs      76 s
A6     ``make equiv`` on the RTL of commit 5203577,   proved, 15 jobs      60 s      no read left open (section 7)
       every unit with registers paired
=====  =============================================  ===================  ========  ========================================

3. Cause and fix
================

One job on the whole block fails whether its netlist is flat or hierarchical. The flat netlist
ran out of time in its search, and the hierarchical one (A1) took 721 s to end with most
registers unpaired. The same registers pair at once where each unit is held against its own RTL
module. The largest unit, a lane of 8,492 registers with its three complex multipliers, proves
in about 40 s on one thread without any hints.

A second synthesis therefore keeps the eleven unit modules of the top, each with the ports of its
RTL, and takes every other setting from the flat synthesis. Its netlist serves the proof alone
and takes about 10 s to build. The chain of jobs is:

* the routed netlist against the flat synthesized netlist, as before,
* the flat synthesized netlist against the hierarchical netlist,
* the hierarchical top against the RTL top, with the eleven units as boxes compared at their
  pins,
* each unit against its RTL module, with the parameters of its instance.

A unit of the hierarchical netlist is matched to the box of the RTL at the same instance path,
and the box's parameters come from the RTL reference, so the two lanes (``LANE_INDEX`` 0 and 1)
are proved apart.

The correlation store and the output unit read past the end of an array in six places, of
which synthesis warns, where the RTL leaves the value open. With registers paired
the checker requires the netlist to agree whatever the open value holds, which no netlist can,
so both units ended without an answer (A2). Their jobs now let an open value of the RTL take any
value, which the checker allows only with registers matched by behaviour and in one direction,
so that every power-up of the netlist must act as some power-up of the RTL. Both then prove in 3
to 13 s (A3). The flat and hierarchical netlists pick the same values at these places, since the flat job
(A4) proves with registers paired.

4. Final chain
==============

The last run (A5) took ``make equiv`` with 4 threads, one thread for each job and four jobs side
by side, on the RTL of commit 45db5df. The table gives each job, the flip-flops and latches on
each side (RTL or golden netlist first) and its time.

===========================  ===================  ===============  =======  ========
Job                          Registers            Matched          Time     Result
===========================  ===================  ===============  =======  ========
routed against flat          32,595 / 32,595      by name          11 s     proved
flat against hierarchical    32,637 / 32,595      by name          62 s     proved
top, units as boxes          12 / 12              by name          2 s      proved
lane 0                       8,492 / 9,882        by name          40 s     proved
lane 1                       8,492 / 9,882        by name          41 s     proved
output unit                  3,402 / 3,983        by behaviour     11 s     proved
combiner                     2,124 / 2,437        by name          15 s     proved
correlation store            1,969 / 2,293        by behaviour     3 s      proved
snapshot buffer              1,931 / 2,216        by name          20 s     proved
angle unit                   751 / 806            by name          16 s     proved
ingest                       329 / 384            by name          2 s      proved
register file                260 / 275            by name          4 s      proved
sequencer                    179 / 184            by name          2 s      proved
phase generator              178 / 203            by name          3 s      proved
memory BIST                  78 / 80              by name          3 s      proved
===========================  ===================  ===============  =======  ========

The netlist side counts the latches of its clock gates, which the jobs take as enables. The
hierarchical netlist holds 42 more than the flat one, and every register of the flat netlist has
its partner among them. The
19 SRAM macros are compared at their pins in the units that hold them. The run ended with::

    equivalence: 15 jobs in 62 s, failed: none

5. Planted faults
=================

Each of the faults below was planted in a copy and run through the chain, or through the one job
that reads the changed netlist. Each run failed. The table gives the job that caught it.

=====================================================  ===================  ===================  =======
Fault                                                  Job                  Result               Time
=====================================================  ===================  ===================  =======
angle unit RTL, pre-rotation angle 24'h800000 made     flat                 no answer (exit 2)   304 s
24'h800001
routed netlist, one NAND2 made an AND2                 routed against flat  no answer (exit 2)   236 s
angle unit netlist, one NAND2 made an AND2             angle unit           differs (exit 1)     54 s
correlation store netlist, one NAND2 made an AND2      correlation store    differs (exit 1)     3 s
output unit netlist (A6), one NAND2 made an AND2       output unit          differs (exit 1)     228 s
=====================================================  ===================  ===================  =======

A changed RTL goes into the hierarchical netlist too, so its units still prove, and the flat job
catches the change. Both faults in jobs on the whole block end without an answer rather than as
a difference, after a longer search, and ``make equiv`` fails on them all the same.

6. Before and after
===================

The equivalence part of CI before and after the change is compared below. The other parts of CI
were not timed again, so the total takes their times from record lanes2_route, section 8
(synthesis to detailed route 425 s, early sign-off 266 s, layout checks 42 s).

==============================  =====================  =====================
Figure                          Before (two jobs)      After (A5)
==============================  =====================  =====================
Equivalence result              no answer (exit 2)     proved (exit 0)
Equivalence wall time           1,213 s                76 s
CI flow parts, sum              1,946 s                about 809 s
==============================  =====================  =====================

7. Reads inside their arrays
============================

Commit 5203577 keeps every read of the correlation store and the output unit inside its array:
the write queue's lane index has the width of the lane count, and the output FIFO's read slot
selects through a multiplexer that falls back to slot 0 (design review finding R19). Synthesis
gives no SV-276 warning on it, and the rules for open values are gone from the chain, so every
job pairs registers by name and proves in both directions. The chain on the layout of that RTL
(A6, ``make equiv`` with 4 threads on the final layout of that RTL) ended with::

    equivalence, tfoe_output__318b9bd561ec0e0d: exit 0 after 15 s, EQUIVALENT (exit 0): ...
    equivalence, tfoe_correlation_store__aba82b806692d5f9: exit 0 after 12 s, EQUIVALENT (exit 0): ...
    equivalence: 15 jobs in 48 s, failed: none

8. Clock gates of 8 to 32 bits
==============================

Release 1.2 infers clock gates for register groups of 8 to 32 bits behind an ICGx4 (design
review finding R20), in the flat and in the hierarchical synthesis alike, and the clock tree
stage sizes the gates. Clock gates count as the enables of their registers, so the chain needs
no change. It proved all 15 jobs with registers paired on the final layout of commit 998da7f in
51 s on 4 threads, and CI of a fresh clone of commit fb55f43 proved them on its route stage in
55 s. The checker's lines of both runs are kept in ``tools/logs/lanes2_998da7f_equivalence.txt``.

9. Limits and open points
=========================

* Every job holds ``scan_en`` at 0, so the proof covers functional mode. The units' ``scan_en``
  pins come straight from the top's port. ``test_mode`` is free in every job.
* Jobs with both clocks (routed, flat, top and the register file) leave glitches on clocks and
  resets and clock crossings to the crossing check of sign-off. Single-clock units keep the
  checker's rule against such pulses.
* Not run: the four-lane configuration.
