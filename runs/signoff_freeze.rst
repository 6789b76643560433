.. ----------------------------------------------------------------------------
.. signoff_freeze.rst
.. Whole sign-off run on the layout of the frozen RTL
.. ----------------------------------------------------------------------------

================================
Whole sign-off, lanes2_freeze
================================

1. Run
======

The sign-off command ran whole (``signoff run signoff/tfoe.toml -j 8 --record``) on the layout of
record lanes2_freeze: RTL of commit 9b7c50f, flow of commit 7beab18, with the testbench and
configuration of that commit. It took 92 minutes and gave the verdict below. Its figures are in
``runs/signoff.csv``.

::

    PASS  gatesim      24 of 24 items passed, 4134 s
    PASS  slack        45 of 45 items passed, 2657 s
    PASS  drc          3 of 3 items passed, 4601 s
    PASS  ir           2 of 2 items passed, 4674 s
    PASS  mutants      2 of 2 items passed, 4407 s
    SIGNOFF PASS tfoe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table gives the main figures of ``build/signoff/tfoe/report.json``.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Setup slack, worst scene (func, SS)    +11.8 ps
Hold slack, worst scene (FF)           +1.9 ps
Power at the workload, TT              49.67 mW (macros 4.51 mW)
Static IR drop                         1.32% (9.2 mV), limit 2.4%
Router violations, DRC violations      0, 0 (180,225 stock markers)
Synthesized cells, placed cells        92,965, 120,619
Utilization                            66.99%
Cycles per user scaled to four lanes   14,406.5, limit 16,000
=====================================  ==================================

Notes of the run: the SRAM paths are estimates because the macros have typical views only; the
kit has one set of RC rules; the DRC deck ran on 216 of the die's 1,080 windows; the macros'
power is only what their Liberty states, so power and drop are estimates; gate-level activity
leaves out glitch power. Six mutants survived with the draw of that run (two over all modules,
four in control logic), within the bars.

3. Open
=======

The block is not yet signed off. The project's own checks of power, IR at 1.25 times full load,
scan shift, BIST on the netlist and idle macros passed on the layout of record lanes2_route and
were not run again on this layout. The testbench gained a BIST fault run after this run (commit
9e63ec8 and the two after it), which the next whole run will include.
