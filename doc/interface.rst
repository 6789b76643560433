.. ----------------------------------------------------------------------------
.. interface.rst
.. Suzhou-TFOE ports, registers and port behaviour
.. ----------------------------------------------------------------------------

======================================
Suzhou-TFOE interface specification
======================================

1. Ports
========

The block has three streams on ``clk_core``, a register port on ``clk_reg``, two clocks with
their resets, and the test pins. Every output is driven by a register. Data inputs are registered
before use, and handshake inputs (``snap_tvalid``, ``snap_tlast``, ``corr_tready``, ``rpt_ready``
and ``reg_req``) pass a few gates of control logic before their register, so that a ready or
valid can follow a taken beat in the next cycle. The table lists every port.

=====================  =====  =====  ==========  ==================================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ==================================================
``clk_core``           in     1                  core clock, 0.740 ns
``rst_core_n``         in     1      async       core reset, active low
``clk_reg``            in     1                  register port clock, 10 ns
``rst_reg_n``          in     1      async       register port reset, active low
``snap_tdata``         in     256    clk_core    snapshot beat, eight antennas
``snap_tvalid``        in     1      clk_core    beat valid
``snap_tready``        out    1      clk_core    beat accepted when high with ``snap_tvalid``
``snap_tlast``         in     1      clk_core    last beat of a user (beat 2047)
``snap_tuser``         in     8      clk_core    user tag, on every beat
``corr_tdata``         out    128    clk_core    corrected beat, four antennas
``corr_tvalid``        out    1      clk_core    beat valid
``corr_tready``        in     1      clk_core    beat taken when high with ``corr_tvalid``
``corr_tlast``         out    1      clk_core    last beat of a user (beat 2047)
``corr_tuser``         out    8      clk_core    user tag
``rpt_data``           out    64     clk_core    estimate report
``rpt_valid``          out    1      clk_core    report valid
``rpt_ready``          in     1      clk_core    report taken when high with ``rpt_valid``
``reg_req``            in     1      clk_reg     access request, four-phase
``reg_we``             in     1      clk_reg     1 for a write
``reg_addr``           in     16     clk_reg     register address
``reg_wdata``          in     32     clk_reg     write data
``reg_ack``            out    1      clk_reg     access done
``reg_rdata``          out    32     clk_reg     read data, valid while ``reg_ack`` is high
``test_mode``          in     1      static      1 in scan test, bypasses reset synchronizers
``scan_en``            in     1      clk_test    scan shift enable
``scan_in``            in     16     clk_test    scan chain inputs
``scan_out``           out    16     clk_test    scan chain outputs
=====================  =====  =====  ==========  ==================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. The scan chains are inserted in the layout.
While the chains shift, ``rst_core_n`` and ``rst_reg_n`` must be held high.
In the RTL, ``scan_out`` is driven to 0 and ``scan_in`` is not read.

2. Streams
==========

2.1 Snapshot input
------------------

A user is 2,048 beats in the order of the specification (beat n = 1024 s + 8 k + g). A beat is
transferred in a cycle in which ``snap_tvalid`` and ``snap_tready`` are both high. The tag of a
user is ``snap_tuser`` of its first beat. ``snap_tready`` is high when the block is enabled
(``CONTROL.ENABLE``), out of reset, a snapshot is free or being filled, and no memory BIST is
pending or running. ``snap_tready`` follows these conditions one ``clk_core`` cycle later, and a
core reset as section 5.2 gives. A snapshot counts as being filled from the cycle of its user's
first beat to the cycle before its last beat, so ``snap_tready`` can be low from the cycle after a
last beat. A snapshot is free again once the last pass of its user has read it, before that user's
report. Within a user ``snap_tready`` stays high once the first beat has been taken, so a user is
never split by the block.

A user is well formed when ``snap_tlast`` is high on beat 2047 and on no other beat, and every beat
carries the tag of the first. The block drops any other user whole:

* A short user (``snap_tlast`` on beat n < 2047) ends at that beat. The next beat starts a new user.
* A long user (no ``snap_tlast`` on beat 2047) goes on until the beat with ``snap_tlast``. Every beat
  is accepted and discarded.
* A user whose tag changes on any beat is dropped at its end.

A dropped user leaves its snapshot free from the fourth ``clk_core`` cycle after its last beat, so
``snap_tready`` can be low for the four cycles after that beat. A dropped user produces no stream
and no report. It increments ``FRAMING_ERRORS`` and sets ``STATUS.FRAMING``.

2.2 Corrected snapshot output
-----------------------------

Each processed user produces 2,048 beats on ``corr_*`` during its last pass, in the order of the
specification (two halves of 32 antennas, tone by tone), with the user's tag on every beat and
``corr_tlast`` on beat 2047. The corrected stream follows AXI4-Stream: once ``corr_tvalid`` is high
it stays high, with ``corr_tdata``, ``corr_tlast`` and ``corr_tuser`` stable, until the beat is
taken. ``corr_tready`` may be held low for any time. No beat is lost, because the lanes stop at a
tone boundary when the output FIFO has no room for the samples in flight.

2.3 Report
----------

Each processed user produces one report after its last pass. ``rpt_valid`` stays high with
``rpt_data`` stable until ``rpt_ready`` is high. The block holds one report. It does not start the
last pass of a user while the previous user's report has not been taken, so a held ``rpt_ready``
stalls processing and, in time, ``snap_tready``. Reports and corrected streams leave in the order
in which the users were accepted.

Every field of a report belongs to the report's own user. The passes of the next user that run
while a report is held change none of its bits, ``ZERO_CORRELATION`` included.

The report fields are given in the table below.

===========  ==================  ==========================================================
Bits         Field               Content
===========  ==================  ==========================================================
[23:0]       TIMING              final timing slope tau, phase per RB-pair (2^24 is a turn)
[47:24]      FREQUENCY           final frequency offset nu, phase per symbol interval
[55:48]      TAG                 user tag
[57:56]      PASSES              number of passes made (2 or 3)
[58]         ZERO_CORRELATION    1 when, in any pass of the user, the combined tone-lag or
                                 symbol-lag correlation had both parts zero, so that its
                                 angle was taken as 0
[63:59]      reserved            0
===========  ==================  ==========================================================

A user whose estimates carry no energy on any antenna, absent or blanked, reports a zero
estimate with ``ZERO_CORRELATION`` set, which tells it from a true zero offset. The flag is also
set when only one of the two correlations is zero, for example with the second symbol blanked,
where the timing is estimated and the frequency stays 0. The rule is the specification's
(Suzhou-TFOE timing and frequency estimator specification, section 2.8). Revision 1 of the block
reads 0 in bit 58.

3. Register port
================

3.1 Protocol
------------

An access is a four-phase handshake on ``clk_reg``. The master raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata``, and holds all four until ``reg_ack`` is high. The block then holds
``reg_ack`` high, with ``reg_rdata`` valid for a read, until ``reg_req`` is low, and lowers
``reg_ack`` in the next ``clk_reg`` cycle at the latest. The master raises ``reg_req`` again only
after ``reg_ack`` is low. For a write, ``reg_rdata`` is 0. While ``rst_reg_n`` is high,
``reg_rdata`` takes a new value other than 0 only in the cycle in which ``reg_ack`` rises. The
request crosses into ``clk_core`` by a toggle and the acknowledge returns by a toggle, each through
three synchronizer stages. A master that raises ``reg_req`` after a ``clk_reg`` edge sees
``reg_ack`` high at the sixth edge after it, for an ordinary register.

Addresses are word addresses. An unmapped address reads 0, ignores a write, and is acknowledged.
A read of a write-only register reads 0.

3.2 Register map
----------------

Every register is in the ``clk_core`` domain and is cleared by the core reset. The table lists
them with their reset values.

===========  ===================  ======  ============  ====================================================
Address      Name                 Access  Reset         Fields
===========  ===================  ======  ============  ====================================================
0x0000       ``ID``               RO      0x7F0E020L    [7:0] NUM_LANES (L), [15:8] revision 2, [31:16] 0x7F0E
0x0001       ``CONTROL``          RW      0x00000002    [0] ENABLE, [1] THREE_PASSES
0x0002       ``LAGS``             RW      0x00000024    [1:0] LAG0, [3:2] LAG1, [5:4] LAG2 (log2 of the lag)
0x0003       ``ITERATIONS``       RW      0x00000223    [3:0] SWEEPS0, [7:4] SWEEPS1, [11:8] SWEEPS2
0x0004       ``STATUS``           RO      0x00000000    see below
0x0005       ``USERS_DONE``       RO      0x00000000    reports taken, modulo 2^32
0x0006       ``FRAMING_ERRORS``   RW      0x00000000    [15:0] dropped users, saturating; a write clears it
0x0010       ``BIST_CONTROL``     WO      0x00000000    [0] START
0x0011       ``BIST_FAIL``        RO      0x00000000    [18:0] fail flag per macro
0x0100-01FF  ``PHASOR[i]``        RW      none          [15:0] cosine, [31:16] sine of entry i
===========  ===================  ======  ============  ====================================================

Fields not named read 0 and ignore writes. A lag field written with 3 holds 2, and a sweep field
written with 0 holds 1. ``FRAMING_ERRORS`` is cleared by any write, whatever the data, and a write
also clears ``STATUS.FRAMING``.

``STATUS`` holds the bits below.

====  ==============  ==============================================================
Bit   Name            Meaning
====  ==============  ==============================================================
0     INGEST          a user is being received
1     BUSY            a user received whole is waiting or in its passes
2     BIST_PENDING    a BIST start waits for the block to drain
3     BIST_RUNNING    BIST owns the memories
4     BIST_DONE       BIST has ended since the last start
5     BIST_FAIL       some flag of ``BIST_FAIL`` is set
6     FRAMING         a user has been dropped since ``FRAMING_ERRORS`` was last written
====  ==============  ==============================================================

``BIST_FAIL`` bit m is snapshot macro m for m from 0 to 15, bit 16 the tone-lag macro, bit 17 the
symbol-lag macro and bit 18 the phasor table. A BIST start clears it.

``ID.NUM_LANES`` is the capability register from which software and the testbench read the number
of lanes. The revision field reads 2 in the block described here, which reports
``ZERO_CORRELATION``, and 1 in release 1.2.

3.3 Configuration timing
------------------------

``CONTROL.THREE_PASSES``, ``LAGS`` and ``ITERATIONS`` are sampled when a user's first pass starts,
so a write affects the next user to start, and a user never mixes two settings. ``CONTROL.ENABLE``
is sampled between users: clearing it lets the user being received complete, and ``snap_tready``
falls after its last beat. Processing of accepted users goes on while the block is disabled.

4. Shared resources
===================

The cases below are those in which two requests meet on one address or resource. Each gives the
outcome, or states that the order is free.

===============================================  ==============================================================
Case                                             Outcome
===============================================  ==============================================================
Phasor table access while a user is processed    The access waits until the current user's passes end. The next
                                                 user does not start until it is done. ``reg_ack`` rises after it.
Phasor table access during BIST                  The access waits until BIST ends and is then performed. A read
                                                 returns the entry as BIST left it.
Phasor table access while BIST is pending        performed before BIST, which then overwrites the table. An
                                                 access that the core takes in the last cycle in which BIST
                                                 is pending waits until BIST ends.
BIST start during traffic                        BIST is pending. Ingest takes no new user, the user being
                                                 received completes, and every accepted user is processed and
                                                 reported. BIST then runs, while the last report may still be
                                                 held and the last corrected stream may still drain.
                                                 ``snap_tready`` stays low until BIST ends.
BIST start while BIST is pending or running      ignored
Configuration write during processing            takes effect at the next user (section 3.3)
Register access while the core is in reset       not taken; ``reg_ack`` stays low; taken after the reset ends
Ingest of the next user during processing        allowed while the other snapshot is free; ``snap_tready`` is
                                                 low when both snapshots hold users
Input stall (``snap_tvalid`` low in a user)      no effect but time
Output backpressure (``corr_tready`` low)        lanes stop at a tone boundary; no beat is lost
Report backpressure (``rpt_ready`` low)          the next user's last pass waits (section 2.3)
Report and corrected stream of one user          independent; the report may leave before the stream ends
``FRAMING_ERRORS`` write in the cycle of a drop  the drop is counted after the clear
===============================================  ==============================================================

5. Resets
=========

5.1 Minimum length
------------------

Each reset must be held low for at least 10 ``clk_reg`` cycles (100 ns) while both clocks run.
This covers the two synchronizer stages of the reset and its pipeline in its own domain (three
stages for the core reset, two for the register-port reset), the two synchronizer and two pipeline
stages in the other domain, and two more ``clk_reg`` cycles for the handshake to clear. A reset
can start in any cycle. After a reset ends, every port is usable 8 ``clk_reg`` cycles later.

5.2 Core reset alone
--------------------

A stream transfer can still complete at each of the first three ``clk_core`` edges after
``rst_core_n`` falls, while the units behind the ports are still out of reset. ``snap_tready``,
``corr_tvalid`` and ``rpt_valid`` are low after the third edge and stay low until the synchronized
release, and the units are reset from the fourth edge. Every core register takes its reset value,
so the block is disabled (``CONTROL.ENABLE`` is 0), every user in flight is lost, and the registers
return to their reset values. The phasor table content is kept, except that a table write that the
core reset interrupts may be left undone. From the third ``clk_reg`` edge after ``rst_core_n``
falls, the register-port side holds ``reg_ack`` low and takes no request. Up to then ``reg_ack``
can still rise for an access that the core performed before the reset. An access that was in flight
and not yet acknowledged is taken again after the reset ends, if ``reg_req`` is still high, and is
then performed and acknowledged once. A write that the core had performed before the reset is lost
with the other register values. An access that had been acknowledged is not taken again: the block
waits for ``reg_req`` to fall.

5.3 Register-port reset alone
-----------------------------

While ``rst_reg_n`` is low, ``reg_ack`` is low and no request is taken. The core side of the
handshake is cleared. An access that the core had already taken completes in the core, but its
acknowledge is dropped. An access made after the reset waits until that access completes, and a
phasor table access can then also wait for the passes of the next user. Whether an access in flight
when the reset starts is performed is free. Core registers, streams and processing are not affected.

5.4 Both resets
---------------

Both resets together clear the whole block as in 5.2 and 5.3. They may start and end in any order.

5.5 Resets in test mode
-----------------------

While ``test_mode`` is 1, each reset bypasses its synchronizers, so what it clears in 5.2 or 5.3 is
reset at the first edge of each clock at which it is low and released at the first edge after it
rises, and each reset must be low across at least one rising edge of both clocks. ``snap_tready`` is
then low from the first ``clk_core`` edge of ``rst_core_n``, and ``reg_ack`` and ``reg_rdata`` are 0
from the first ``clk_reg`` edge of either reset. ``test_mode`` must fall only while both resets are
low, and both are then held for the minimum length of 5.1.
