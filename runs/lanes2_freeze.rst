.. ----------------------------------------------------------------------------
.. lanes2_freeze.rst
.. Layout of the frozen RTL with port buffers
.. ----------------------------------------------------------------------------

=======================================
Layout of the frozen RTL, NUM_LANES 2
=======================================

1. Run
======

The RTL of the freeze (commit 9b7c50f, with ``corr_tlast`` reset) was taken through ``make flow``
with the flow of commit 7beab18, on 8 threads, from synthesis to the GDS in 13 minutes. Two
findings of the runs before it asked for the changes:

* Sign-off's electrical check on the layout of record lanes2_route failed on three handshake
  inputs that met control logic with no buffer::

      fail port_buffers: 3 ports meet logic with no buffer or pad between: corr_tready, rpt_ready, snap_tvalid

  The placement stage now buffers every switching port after the scan stitch.
* The project's four-state run found ``corr_tlast`` unknown after reset, because it was loaded
  only when a beat left the FIFO. It now resets with ``corr_tvalid``.

.. image:: pictures/lanes2_freeze.jpg
   :width: 100%

2. Results
==========

The table compares the layout before the changes (record lanes2_route, last run) with this one.
Timing is the flow's own, on extracted wires, both modes at SS and FF. Skew, SLVT share, gating
and utilization are the project's checks (``make check-skew check-slvt check-gating
check-utilization check-floorplan``).

=====================================  ==============  ==============
Figure                                 lanes2_route    lanes2_freeze
=====================================  ==============  ==============
Synthesized cells                      94,447          92,984
Instances (fillers and taps aside)     123,750         120,548
Setup WNS, func, SS                    6.1 ps          7.1 ps
Hold WNS, func and shift, FF           6.5 ps          3.7 ps
Setup and hold TNS                     0               0
Router markers, unrouted nets          0, 0            0, 0
Core clock skew, SS / FF               42.0 / 34.5 ps  46.5 / 49.7 ps
SLVT share of logic cells              13.77%          10.59%
Flip-flops behind a clock gate         99.83%          99.82%
Utilization, netlist / layout          61.97 / 67.21%  61.98 / 66.99%
Floorplan check                        fails           passes
=====================================  ==============  ==============

The floorplan check failed before because ``u_register_file.reg_ack``, whose asynchronous clear
has no scan twin, was counted as a plain flop outside the synchronizers. It is now named with
them as a flop that stays out of the chains.

3. Open
=======

The whole sign-off run on this layout is recorded in ``runs/signoff.csv`` and in the README. The
power, IR, scan and BIST checks were run on the layout of record lanes2_route and not yet on this
one.
