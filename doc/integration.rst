.. ----------------------------------------------------------------------------
.. integration.rst
.. Suzhou-TFOE hard block at the chip level
.. ----------------------------------------------------------------------------

=================================
Suzhou-TFOE integration notes
=================================

1. Block
========

Suzhou-TFOE is the uplink SRS timing and frequency offset estimator, hardened as one flat ASAP7
block, ``tfoe``, with 19 SRAM macros and two antenna lanes. The baseband chip carries two copies,
one per 100 MHz carrier. Both copies are the same block, built from the same views, and they
share no signal inside the block. Its function, ports and registers are given in the
specification (Suzhou-TFOE timing and frequency estimator) and the interface specification
(Suzhou-TFOE interface specification).

These notes describe release 1.4, the 1.5 GHz grade, a new layout on all layers of revision 2.
The same layout meets the limits of the 1.35 GHz part at 740 ps (sign-off run signoff_v1_4), but
the part in the chip stays release 1.3, whose notes are those of its release commit 03272f5,
until the chip takes the new layout. Its clock arrives about 75 ps earlier than release 1.3's
(mean 413.1 against 486.3 ps at SS, section 3.1), so a chip tree balanced to release 1.3 must be
balanced again. Unless a row names another, the figures come from the layout of run lanes2_v1_4,
built by ``make signoff`` from a clean checkout of commit e4fc3ae. The table below gives the main figures of one copy.

======================================  =====================================================
Figure                                  Value
======================================  =====================================================
Outline                                 398.52 x 265.68 um, ``CLASS BLOCK``
Signal pins                             593 (340 inputs, 253 outputs), south and west edges
Signal layers                           M1 to M7
Supply layers and pins                  M8 and M9, pins ``VDD`` and ``VSS`` on M9
Supply                                  one domain, 0.63 V at SS, 0.70 V at TT, 0.77 V at FF
Core clock                              ``clk_core``, 1.5 GHz (0.6667 ns) at SS; the layout
                                        also meets 1.35 GHz (0.740 ns)
Register port clock                     ``clk_reg``, 100 MHz, asynchronous to ``clk_core``
Cells without fillers                   114,468 with 20,071.5 um2 of cell area, of which
                                        2,320 spare cells (250.8 um2)
======================================  =====================================================

2. Pins
=======

Every signal pin is a shape 24 nm wide and 84 nm deep at the die edge, spread in the order of the
pin list (``pins/tfoe_pins.csv``). The three streams sit on the long south edge, which each copy
turns towards the front end and the beam-weight computer. The register port, clocks, resets and
test pins sit on the west edge, below the lower macro row.

2.1 South edge
--------------

The south edge carries 472 pins on M5 at a pitch of 0.798 um, with four empty slots between
groups. The table lists them from west to east, with the x of each pin centre.

=========================================================  ===================================
Pins, west to east                                         x (um)
=========================================================  ===================================
``snap_tvalid``, ``snap_tready``, ``snap_tlast``           8.172, 8.940, 9.756
``snap_tuser[0]`` to ``snap_tuser[7]``                     10.572 to 16.140
``snap_tdata[0]`` to ``snap_tdata[255]``                   16.956 to 220.428
``rpt_valid``, ``rpt_ready``                               224.412, 225.180
``rpt_data[0]`` to ``rpt_data[63]``                        225.996 to 276.252
``corr_tvalid``, ``corr_tready``, ``corr_tlast``           280.236, 281.052, 281.820
``corr_tuser[0]`` to ``corr_tuser[7]``                     282.636 to 288.204
``corr_tdata[0]`` to ``corr_tdata[127]``                   289.020 to 390.348
=========================================================  ===================================

2.2 West edge
-------------

The west edge carries 121 pins on M4 at a pitch of 0.632 um, within the south band under the
macros. The table lists them from south to north, with the y of each pin centre.

=========================================================  ===================================
Pins, south to north                                       y (um)
=========================================================  ===================================
``reg_req``, ``reg_we``                                    8.172, 8.796
``reg_addr[0]`` to ``reg_addr[15]``                        9.420 to 18.924
``reg_wdata[0]`` to ``reg_wdata[31]``                      19.548 to 39.132
``reg_ack``                                                39.756
``reg_rdata[0]`` to ``reg_rdata[31]``                      40.380 to 59.964
``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``   63.132, 63.756, 64.380, 65.052
``test_mode``, ``scan_en``                                 68.172, 68.796
``scan_in[0]`` to ``scan_in[15]``                          69.468 to 78.924
``scan_out[0]`` to ``scan_out[15]``                        79.548 to 89.052
=========================================================  ===================================

3. Clocks and resets
====================

3.1 Clocks
----------

Each clock port drives its own tree inside the block. The insertion delay from the port to the
registers and SRAM clock pins is given below at SS and FF, on extracted wires and without the
on-chip variation derates (earliest, mean and latest sink). The timing views carry the same trees
as clock tree paths, so a chip tree can be balanced against them.

=============  ==========  ============================  ============================
Clock          Period      Insertion delay at SS (ps)    Insertion delay at FF (ps)
=============  ==========  ============================  ============================
``clk_core``   0.6667 ns   394.2, 413.1, 430.9           232.8, 244.5, 264.2
``clk_reg``    10 ns       398.6, 402.0, 405.5           224.0, 227.1, 234.3
``clk_test``   10 ns       that of each port's tree      that of each port's tree
=============  ==========  ============================  ============================

At TT the ``clk_core`` sinks see 294.6, 304.8 and 324.1 ps. Release 1.3's tree gave 470.0, 486.3
and 511.7 ps at SS. The table below gives where the ``clk_core`` insertion delay goes at SS, as the
arrival at the clock pins of the gates by their level from the port (``make handoff-figures``).

=========================================  =====================  =======
Point on the ``clk_core`` tree at SS       Arrival (ps)           Gates
=========================================  =====================  =======
Unit root gates (first level)              116.1 to 312.2         11
Lane and group gates (second level)        184.4 to 389.0         373
Group gates behind lane gates (third)      313.3 to 381.8         599
Register and SRAM clock pins               394.2 to 430.9         28,005
=========================================  =====================  =======

``clk_core`` drives every unit but the register-port side of the crossing, which ``clk_reg``
drives, and the two are asynchronous to each other. In scan shift the tester's clock drives both
ports. The ``clk_reg`` tree is delayed to the mean arrival of ``clk_core``, so that the two trees
match in scan shift. The SS timing view gives a minimum period of 642.1 ps for ``clk_core`` in the
session that writes it, and minimum pulse widths of 149.7 to 159.2 ps high and 190.7 to 208.4 ps
low for ``clk_core``, and 80.3 to 88.9 ps high and 165.6 to 184.1 ps low for ``clk_reg``, over the
clock slews of the table. Release 1.3's SS view gave 723.7 ps.

3.2 Resets
----------

Both resets are active low and asserted asynchronously. Each passes a synchronizer and a reset
pipeline in its own domain and is also synchronized into the other domain, so the register port
takes no request while either domain is in reset. The table gives the timing that the chip must
keep.

=====================================================  =========================================
Requirement                                            Value
=====================================================  =========================================
Reset held low, both clocks running                    at least 10 ``clk_reg`` cycles (100 ns)
First register access or stream beat after release     8 ``clk_reg`` cycles (80 ns) or later
Order of assertion and release of the two resets       free
``test_mode`` and ``scan_en`` in functional mode       0, static
=====================================================  =========================================

The sequence from power-on is the following:

1. Hold ``test_mode``, ``scan_en``, ``rst_core_n`` and ``rst_reg_n`` low.
2. Start ``clk_core`` and ``clk_reg``.
3. Keep both resets low for at least 10 ``clk_reg`` cycles, then release them in either order.
4. Wait 8 ``clk_reg`` cycles after the later release.
5. Write the phasor table (``PHASOR[0]`` to ``PHASOR[255]``) and the configuration, then set
   ``CONTROL.ENABLE``.

A reset of one domain alone, and what each port does meanwhile, is specified in the interface
specification (section 5). A core reset keeps the phasor table, but a memory BIST run overwrites
it, so step 5 is repeated after BIST.

4. Port budgets
===============

The block was closed to the budgets below, in functional mode at SS and FF with 5% on-chip
variation (10% on the SRAM macros), 22 ps of setup and 8 ps of hold uncertainty, a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. A budget counts from the
clock edge as it arrives at the block's registers on average, which the constraints name by a
reference register. A chip that times against the timing views needs no budget, because the views
carry the clock tree paths, setup and hold at every input and clock-to-output at every output.

.. list-table::
   :header-rows: 1
   :widths: 60 12 14 14

   * - Ports
     - Clock
     - Max
     - Min
   * - ``snap_tdata``, ``snap_tvalid``, ``snap_tlast``, ``snap_tuser``, ``corr_tready``,
       ``rpt_ready``
     - ``clk_core``
     - 300 ps in
     - 0 ps in
   * - ``snap_tready``, ``corr_tdata``, ``corr_tvalid``, ``corr_tlast``, ``corr_tuser``,
       ``rpt_data``, ``rpt_valid``
     - ``clk_core``
     - 330 ps out
     - 0 ps out
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``clk_reg``
     - 5 ns in
     - 0 ns in
   * - ``reg_ack``, ``reg_rdata``
     - ``clk_reg``
     - 5 ns out
     - 0 ns out
   * - ``scan_in[0]`` to ``scan_in[14]``, and ``scan_out[0]`` to ``scan_out[14]``
     - ``clk_core``
     - 300 ps in, 330 ps out
     - 0 ps
   * - ``scan_in[15]`` and ``scan_out[15]``
     - ``clk_reg``
     - 300 ps in, 330 ps out
     - 0 ps
   * - ``rst_core_n``, ``rst_reg_n``
     - none
     - 666.7 ps in
     - not timed

A reset input has a bound of one core period to its synchronizers and no hold check, since its
edge is related to neither clock. In scan shift every input and output has 3 ns (min 0) on
``clk_test``, and both resets are held high.

The margins left at these budgets are given below (written constraints read back on the hand-off
netlist and parasitics).

==========================================  ===================  ===================
Worst slack at the ports                    SS                   FF
==========================================  ===================  ===================
Inputs, setup and hold                      17.4 and 16.8 ps     173.1 and 3.5 ps
Outputs, setup and hold                     63.4 and 72.1 ps     166.2 and 32.7 ps
==========================================  ===================  ===================

Sign-off's extraction reads the worst input hold end (``snap_tdata[181]``) at +1.2 ps at FF.

5. Test
=======

5.1 Scan
--------

``test_mode`` is held at 1 for the whole scan test, and bypasses the reset synchronizers. While
``scan_en`` is 1 the chains shift, every clock gate is open through its test enable, and every
SRAM chip enable is held low. Inside the block ``scan_en`` drives a buffer tree to the scan
flip-flops. Shift runs at 100 MHz with the tester's clock on both clock ports. Capture is not a
constrained mode of the block.

The 16 chains are given below, traced in the final layout. Chains 0 to 14 hold the core domain
and chain 15 the register-port domain. A chain that inverts delivers the complement of each bit
shifted in. The synchronizers, the reset synchronizers and ``reg_ack`` stay out of the chains.

=====================  ==============  ================  ==============
Chains                 Domain          Flip-flops each   Inverting
=====================  ==============  ================  ==============
0 to 14                ``clk_core``    1,865             yes
15                     ``clk_reg``     84                no
=====================  ==============  ================  ==============

The chains hold 28,059 flip-flops, the 120 spare flip-flops among them, and one load takes 1,865
shift cycles (18.7 us at 100 MHz). Release 1.3's chain 0 held 1,864 flip-flops and did not invert. A spare flip-flop that a metal change uses keeps its place in
its chain.

5.2 Memory BIST
---------------

Memory BIST runs in functional mode on ``clk_core`` and is started through the register port. It
applies March C- to all 19 macros in parallel with four data backgrounds. Started at idle, BIST
holds ``snap_tready`` low for 10,270 ``clk_core`` cycles (6.85 us at 1.5 GHz). The registers and
status bits that control it are given below.

=============  ==================  ======  ====================================================
Address        Register            Access  Use
=============  ==================  ======  ====================================================
0x0010         ``BIST_CONTROL``    WO      bit 0 (START) starts BIST once the block has drained
0x0011         ``BIST_FAIL``       RO      bits 18:0, fail flag per macro, cleared by a start
0x0004         ``STATUS``          RO      bits 2 to 5: BIST_PENDING, BIST_RUNNING, BIST_DONE,
                                           BIST_FAIL
=============  ==================  ======  ====================================================

``BIST_FAIL`` bits 0 to 15 are the snapshot macros, bit 16 the tone-lag macro, bit 17 the
symbol-lag macro and bit 18 the phasor table. BIST overwrites both snapshots, the correlations
and the phasor table.

6. Power
========

6.1 Grid and bumps
------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid runs from the cell rails up to M9, and
M8 and M9 carry only the supply. The pins are the M9 straps, 1.6 um wide and 8 um apart on each
net, with the two nets alternating. The block's abstract obstructs M1 to M9 over the whole die,
so no wire of the chip crosses it. The grid is fed from flip-chip bumps placed over the block as
given below, and the block's drop figures hold only with the chip's bumps at these places.

=========================================  ================================================
Bumps of one copy                          Value
=========================================  ================================================
Pitch and pad                              50 um, 16 um pad
Array                                      8 columns by 5 rows, 40 bumps
Centre of the south-west bump              x 24.26 um, y 32.84 um from the block's origin
Nets                                       alternating in both directions, VDD where the
                                           column and row numbers add up to an even number
=========================================  ================================================

The south-west bump is therefore VDD. The drop analysis feeds each rail at three points on every
M9 strap under a pad of its net. The block's drop counts from the bumps, so the drop of the
chip's supply up to the bumps adds to it. The chip must keep its part within the rest of the 3%
per rail at 1.25 times full-load power, which is 1.47% beside the block's 1.53% on VDD (run
lanes2_v1_4).

6.2 Power and drop
------------------

Full load is a continuous user stream, with the ingest of one user overlapping the passes of the
one before it. The table gives each figure with the run that measured it, at TT (0.70 V) from the
testbench's workloads with ``clk_core`` at 0.6667 ns.

=================================================  =============================  ===============
Figure                                             Value                          Run
=================================================  =============================  ===============
Standard cells at full load                        42.99 mW                       lanes2_v1_4
of which clock network, registers, logic           13.03, 17.12 and 12.85 mW      lanes2_v1_4
Standard cells at quarter load, of full load       14.95 mW, 34.8% (limit 40%)    lanes2_v1_4
Standard cells at idle, of full load               3.06 mW, 7.1% (limit 15%)      lanes2_v1_4
SRAM at idle, quarter and full load (estimate)     0.95, 1.17 and 1.74 mW         lanes2_v1_4
Block at full load (estimate)                      44.73 mW                       lanes2_v1_4
Macros enabled at idle                             none                           lanes2_v1_4
Static drop at 1.25 x full load, VDD and VSS       1.53% and 1.40% (limit 3%)     lanes2_v1_4
Block at full load, sign-off (estimate)            47.26 mW                       signoff_1500_v1_4
Static drop at full load, sign-off                 1.21% (limit 2.4%)             signoff_1500_v1_4
=================================================  =============================  ===============

The two copies draw twice these figures. The worst drop of VDD lies at x 173.7, y 25.6 um, and that
of VSS at x 217.8, y 29.2 um, both in the south band. Against release 1.3 at 1.35 GHz (34.16 mW at
full load, 1.59 mW at idle, run lanes2_v1_3) the grade runs its clock 11% faster and has more
SLVT cells (16.3% against 13.2% of logic cells) and larger scan flops. At idle the ingest's data word now takes
its clock while ``snap_tready`` is high, where before it waited for a beat (design review finding
R31): its 256 flip-flops and the 27 buffers that clock them draw 0.76 mW of the 3.06 mW at idle
(probe idle_ingest on the idle run's activity). The shares of the clock and of the SLVT cells in
the rise were not measured apart. The sign-off figure takes the
macros' power from their Liberty (4.72 mW at full load, mostly leakage), where the project's
checks take the requirement's access figures scaled to 1.5 GHz (2.22, 1.33 and 0.56 mW when
accessed in every cycle). The SRAM figures are estimates (section 8).

7. Hand-off views
=================

``make handoff`` writes the views of the final layout into ``build/handoff/``, after it has
brought the layout up to date, and then checks them. Each timing view is written in a session
that loads its mode and corner alone, from that mode's constraints without the driving cell,
because the driving cell would be counted into every arc. The chip times scan shift through the
block too, so both modes have views. The constraints are written with the slow and fast corners
loaded, as in the layout stages. The views are not kept in the repository. The table gives each
view and its size for the layout of release 1.4 (run lanes2_v1_4).

======================  =======================  ========  ==============================================
View                    File                     Size      Content
======================  =======================  ========  ==============================================
Layout                  ``tfoe.gds``             244 MB    routed layout with the platform's cell layouts;
                                                           the SRAM macros are cells without layout
Abstract                ``tfoe.lef``             96 kB     outline, pins, obstructions on M1 to M9
Timing views            ``tfoe_func_SS.lib``,    1.6 MB    one cell in functional or shift mode at SS,
                        ``tfoe_func_TT.lib``,    each      TT or FF, with the library conditions of its
                        ``tfoe_func_FF.lib``,              corner
                        ``tfoe_shift_SS.lib``,
                        ``tfoe_shift_TT.lib``,
                        ``tfoe_shift_FF.lib``
Netlist                 ``tfoe.v``               15 MB     final netlist without fillers and taps
Parasitics              ``tfoe_SS.spef``,        224 MB    extracted wires of the final layout
                        ``tfoe_TT.spef``,        each
                        ``tfoe_FF.spef``
Constraints             ``tfoe_func.sdc``,       0.3 MB    each mode's constraints on the final layout,
                        ``tfoe_shift.sdc``       each      with their reference registers resolved
Pin list                ``tfoe_pins.csv``        1 kB      pin order by edge
======================  =======================  ========  ==============================================

The written constraints stand alone and name no library of one corner, so they serve every
corner. The checks at the end of ``make handoff`` are listed below, and all pass for the layout
of release 1.4 (run lanes2_v1_4; they passed for releases 1.2 and 1.3 with functional views only). The checks of size, edge, corner conditions, clock-to-output order and read-back
were seen to fail on bad inputs (an abstract with a wrong height and a pin moved, an FF view
replaced by the SS one, input budgets changed from 300 to 250 ps), and so was the library name of
each mode's views (the functional FF view in place of the shift one, on the views of run
lanes2_v1_4). The others were not tried on a
bad input.

* The abstract has the die size of the final layout, exactly the ports of the pin list, each pin
  on its edge and in its order, signal pins on M1 to M7 and supply pins on M8 and M9 only.
* Each timing view has the pins of the abstract and the conditions of its corner, and in each mode
  the clock-to-output at every output falls from SS to TT to FF (at the smallest slew and load, up
  to 560.1, 405.8 and 329.5 ps in functional mode, and 560.4, 405.8 and 329.5 ps in shift mode).
* The written constraints of each mode, read with the hand-off netlist and parasitics, give the
  same worst setup and hold slack as the project's own, over all paths and at the inputs and
  outputs, at SS and FF, and the same constraint gaps.
* The netlist holds the block alone, the parasitics name it, and the pin list is the project's.

``make handoff-figures`` writes the built figures of these notes and of the specification (outline,
macro rows, clock tree structure, insertion delay at SS, TT and FF and chain lengths) into the same
folder, with the arrival at each level of clock gates (section 3.1). ``make handoff`` also prints
the minimum period of ``clk_core`` in the session of each functional view.

7.1 Metal changes
-----------------

From release 1.3 on, the base layers carry spare cells (specification, section 6.2), and a late
functional change can be made in metal alone. ``make patch`` derives the change from the RTL: it
takes the fan-in cones of the registers in ``PATCH_REGISTERS`` (``flow/settings.mk``) from the
synthesized netlist, maps them onto the spare types, places each cone on the free spares nearest
to the register that it feeds, rewires, and routes only the nets whose pins change among the held
wires of every other net. A base output that the patch reads far from its driver gets a spare
buffer beside the driver, and a register output is read after the inverter that the base put
behind it. Hold misses afterwards take spare delay cells within 20 um of the pin, where the setup
slack through the padded net allows; a miss that none can take is listed, and one under 0 ps
stops the stage. The ``ID`` revision moves by tie cells
only. The base itself is rebuilt from its commit and must match the digests of the signed-off
base, so the sign-off metal-only check always compares with that layout. The base is the grade's
layout of commit 16f6204 (``flow/base_digest.txt``, record lanes2_bistfix), which mends the port
and BIST start faults of release 1.4's layout of commit e4fc3ae and passed both whole sign-off
runs without a release run, and no change is pending (``PATCH_REGISTERS`` is empty).

Release 1.3 used 18 of the 2,320 spares of its base (record lanes2_v1_3); in the grade's layout
all 2,320 are free. Every logic module still holds its two inverters, two NAND2, two NOR2, AOI21, OAI21, AOI22, OAI22, XOR2,
AO22, two buffers, a delay cell and a flip-flop, and each SRAM channel module its four delay cells
and two buffers; those four reach few of the macro's inputs within 20 um (run hold_guard). A
change that needs a cell type the modules lack, more flip-flops in one place
than the modules nearby hold, or a register with an asynchronous reset needs the base layers
again.

8. Estimates and limits
=======================

Some figures above rest on models that the kit gives only in part, as listed below.

* The SRAM power of the project's own power and drop checks is taken from the requirement's
  figures (2.0 mW for a 256x256 macro, 1.2 mW for a 256x128 and 0.5 mW for the 256x32 when
  accessed in every cycle at 1.35 GHz, 0.05 mW when disabled), scaled by 1.5 / 1.35 for the grade
  (2.22, 1.33 and 0.56 mW) and by the share of cycles with the chip enable high. The sign-off power takes the macros' Liberty as it stands. Both are estimates.
* The SRAM macros have a typical view only, which serves every corner under a derate of 10%, so
  their paths in the SS and FF views are estimates.
* The kit has one set of extraction rules, so the three parasitics files hold the same values.
* The timing views leave out the exceptions between ``clk_core`` and ``clk_reg``. No path from
  or to a port crosses between the two clocks, so no port arc depends on them.
* The SRAM macros have no layout in the platform, so the chip's layout must take theirs from the
  memory views.
