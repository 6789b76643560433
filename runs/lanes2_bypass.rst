.. ----------------------------------------------------------------------------
.. lanes2_bypass.rst
.. Reset bypass kept as one cell, after the freeze
.. ----------------------------------------------------------------------------

==============================================
Reset synchronizer bypass as a kept cell
==============================================

1. Cause
========

The whole sign-off run on the frozen layout (record signoff_freeze) passed the crossing check
only because the configuration held a functional-mode entry of scheme "other" from ``rst_core_n``
with no ``to``. That entry excused every path from the raw core reset, a real one that a later
change could add included. The crossing report of that run shows what it covered::

    pass other/rst_core_n#2 703 crossings
    note: listed with a reason, and not verified: other/rst_core_n, other/rst_reg_n, other/rst_core_n#2

Synthesis had merged the test-mode bypass of the reset synchronizer
(``reset_out = test_mode ? !reset_n_in : pipe_stage[1]``) into the registers' reset gates. With
``test_mode`` at 0 the raw reset is logically absorbed there, but it stays a structural input of
the gate at 703 registers, and the crossing check, which follows structure under case analysis,
cannot see the absorption. A second entry of scheme "other" excused the raw resets in shift
mode (848 crossings), also with no ``to``.

2. Fix
======

This is a change of the RTL after its freeze, made for the crossing report above (design review
finding R15):

* The bypass is one ``AOI22x1`` cell with its own ``INVx1`` for the inverted ``test_mode``,
  instantiated in a wrapper (``tfoe_reset_bypass``) and kept through synthesis, as the clock gate
  is. The second pipeline flop feeds it from its inverting output. The raw reset now reaches only
  the synchronizer's two flops and that cell, and with ``test_mode`` at 0 the cell's first product
  is 0.
* The shift-mode constraints hold both resets inactive by case analysis, as the scan protocol
  does, and no longer give them an input delay.
* Both broad entries are gone. The one crossing entry of scheme "other" left names its ``to``
  (``reg_ack`` and its own asynchronous clear).
* A ``[[fault]]`` in the sign-off configuration brings the old mapping back
  (``tests/faults/reset_bypass_as_logic.patch``) and must fail the crossing check.

3. Results
==========

The RTL of commit 45db5df was taken through ``make flow`` (flow as at freeze, 8 threads). The
crossing check ran with ``signoff run --only crossings,structure`` on this layout, and on an
unplaced layout of the patched netlist for the fault.

==========================================  ====================  ====================
Figure                                      lanes2_freeze         lanes2_bypass
==========================================  ====================  ====================
Synthesized cells                           92,984                92,754
Raw-reset crossings excused by "other"      703 func, 848 shift   0
Crossing entries without ``to``             2                     0
Crossing check                              passes                passes (10 of 10)
Crossing check, old mapping planted         not run               fails
Setup WNS, func SS (flow, extracted)        7.1 ps                15.8 ps
Hold WNS, FF (flow, extracted)              3.7 ps                7.5 ps
Hold delay cells                            7,251                 6,907
Router markers, unrouted nets               0, 0                  0, 0
==========================================  ====================  ====================

With the old mapping planted, the check fails as it should::

    FAIL  crossings    10 of 11 items passed, 64 s
        fail unlisted/func: 703 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
        to u_snapshot_buffer.u_root_gate.u_cell.ENA (clk_core). ...

On this layout::

    PASS  crossings    10 of 10 items passed, 191 s
        note: listed with a reason, and not verified: other/rst_reg_n

With the new shift-mode constraints, ``signoff run --only crossings,sdc,exceptions,constrained,slack``
on this layout passes every item (slack 39 of 39, sdc 23 of 23, exceptions 3 of 3, constrained 19
of 19).

The hold delay cells stay over the specification's budget, which record hold takes up. This
layout was not taken through a whole sign-off run.
