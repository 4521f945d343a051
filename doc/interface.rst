.. ============================================================================
.. interface.rst                 Ports, registers and observable behaviour
.. ============================================================================

==============================================
Range Correlator Bank: Interface Specification
==============================================

1 Overview
==========

The range correlator bank (``rcb``) takes one complex sample per cycle from
each of four receivers, correlates it against a 512-chip base sequence over G
range gates, and decodes four Walsh-coded transmitters. Every frame of 2,048
chips gives 16G results on a valid/ready stream. G is the design parameter
``GATES``, 48 to 64. This document gives everything that is seen at the ports
and registers, and is the reference for verification. It covers revisions A0,
A1, B0 and C0, which differ only where a section says so. B0 and C0 have the
function of A1, and what a section states for A1 holds for them as well. G is
48 in A0, A1 and B0, and 64 in C0.

Times are counted in cycles of ``clk`` unless stated. Cycle *c* is the clock
period that ends at rising edge *c*, so a value driven in cycle *c* is sampled
at the end of that cycle.

2 Ports
=======

The ports are listed in the table below. All data ports are registered inside
the block.

========================= ===== ===== ======= ==================================================
Port                      Dir   Width Clock   Description
========================= ===== ===== ======= ==================================================
clk                       in    1             Core clock, 82.5 MHz (12.121 ns)
rst_n                     in    1     async   Core reset, active low
pclk                      in    1             APB clock, 50 MHz, asynchronous to clk
presetn                   in    1     async   APB reset, active low
test_mode                 in    1     static  Test mode, low in functional use
scan_en                   in    1     clk     Scan shift enable
scan_in                   in    8     clk     Scan chain inputs
scan_out                  out   8     clk     Scan chain outputs
seq_frame                 in    1     clk     Frame strobe, high in the cycle of chip 0
seq_frame_active          in    1     clk     Frame-active level from the sequencer
adc_rx0_i ... adc_rx3_q   in    6     clk     Samples, two's complement, receiver 0 to 3, I and Q
res_valid                 out   1     clk     Result valid
res_ready                 in    1     clk     Result ready
res_i, res_q              out   18    clk     Result I and Q, two's complement
res_gate                  out   6     clk     Range gate, 0 to G - 1
res_rx                    out   2     clk     Receiver
res_tx                    out   2     clk     Transmitter (Walsh row)
res_frame                 out   1     clk     Frame parity (bank) of the result
res_last                  out   1     clk     Last result of the frame
psel, penable, pwrite     in    1     pclk    APB3 control
paddr                     in    12    pclk    APB3 byte address
pwdata                    in    32    pclk    APB3 write data
prdata                    out   32    pclk    APB3 read data
pready                    out   1     pclk    APB3 ready
pslverr                   out   1     pclk    APB3 error response
========================= ===== ===== ======= ==================================================

In functional use ``test_mode`` and ``scan_en`` are held low. ``scan_out`` is
driven by the scan chains, which are present only in the implemented netlist.

3 Function
==========

3.1 Frames and chips
--------------------

A frame is 2,048 chips in four periods of 512. Chip *k* of a frame has the
period index *p* = *k* / 512 and uses base sequence bit *k* mod 512, held in
``SEQ`` register *k* mod 512 / 32 at bit position *k* mod 32. A chip value of 0
adds the sample and a value of 1 subtracts it.

A frame starts at the cycle *T* in which ``seq_frame`` is sampled high, and
chip *k* belongs to cycle *T* + *k*. The sample on the ADC pins in that cycle is
the frame's sample *k*. Samples in cycles *T* + 2,048 to *T* + 2,047 + (G - 1)
are also used (the tail), whatever frame or idle gap they belong to.

3.2 Results
-----------

For receiver *r*, gate *g* and period *p*, the period word is

    W(r, g, p) = sum over k = 512p to 512p + 511 of s(k) x_r(T + k + g)

where s(k) is +1 for chip value 0 and -1 for chip value 1, and x_r is the
receiver's sample, I and Q separately. The result for transmitter *t* is

    y(r, g, t) = sum over p = 0 to 3 of H(t, p) W(r, g, p)

with H(t, p) = (-1) to the power popcount(t AND p). Both components are
exact; no value can overflow its field (lane sums need 13 bits, period words
16 and results 18).

If the receiver's bit in the frame's ``RX_EN`` is 0, both components of all its
results are zero.

3.3 Result stream
-----------------

A drained frame gives 16G results in this order: gate 0 to G - 1, within a gate
receiver 0 to 3, within a receiver transmitter 0 to 3. Each result carries its
tag (``res_gate``, ``res_rx``, ``res_tx``), the frame's bank bit on
``res_frame`` and, on the last, ``res_last``. Frames are drained in the order in
which they started.

A result is transferred in a cycle in which ``res_valid`` and ``res_ready``
are both high. Once ``res_valid`` is high, it and all result fields stay
unchanged until the transfer, except on a core reset. ``res_valid`` never
depends on ``res_ready`` in the same cycle.

3.4 Latency and throughput
--------------------------

With ``res_ready`` held high, the last result of a frame is transferred at most
1,100 cycles after the frame's last sample, which is in cycle *T* + 2,047.
Frames may follow back to back (a strobe every 2,048 cycles), and the stream
then carries 16G results per 2,048 cycles. The drain keeps up without overrun
while ``res_ready`` is high in at least 64 of every 128 consecutive cycles.
The stream figures of each revision are listed below.

======================================== ============== ==============
Figure                                   A0, A1 and B0  C0
======================================== ============== ==============
Results per frame (16G)                  768            1,024
``res_gate``                             0 to 47        0 to 63
Cycles with a result, back to back       768 of 2,048   1,024 of 2,048
======================================== ============== ==============

In C0 back-to-back frames fill half of the cycles with results, so
``res_ready`` has no cycles to spare. A ``res_ready`` that is high in half of
the cycles only on average lets the backlog drift, and at a lower duty the
results are made faster than they are transferred. Frames are then cut as
overruns (section 4.2).

4 Frame Control
===============

4.1 Strobe
----------

``seq_frame`` is accepted only while ``CTRL.ENABLE`` is 1. An accepted strobe
latches ``CTRL.RX_EN`` as the frame's receiver enables, and starts a frame in
the bank given by the bank bit. The bank bit is 0 after a core reset and
toggles whenever a frame's chip 2,047 is generated. The outcomes of the strobe
and of control changes are given below.

==================================================== ==========================================================================
Event                                                Outcome
==================================================== ==========================================================================
Strobe, no frame in progress                         A frame starts in the current bank
Strobe in the cycle after chip 2,047 (back to back)  A frame starts in the other bank; the previous frame is drained
Strobe while a frame is in progress (up to the       The frame is abandoned and not drained, ``STATUS.FRAME_ERR`` sets, and a
cycle of its chip 2,047)                             new frame starts at chip 0 in the same bank
Strobe within the 63-cycle tail of a frame           A normal new frame; the tail of the previous frame is unaffected
No strobe after a frame                              The lanes finish the tail, the frame is drained, and the block waits
Strobe while ``CTRL.ENABLE`` is 0                    Ignored, no status change
``CTRL.ENABLE`` cleared during a frame               No further chips; the frame is abandoned and not drained (no FRAME_ERR)
``CTRL.ENABLE`` cleared after chip 2,047             The frame finishes its tail and is drained; a drain in progress completes
``CTRL.RX_EN`` written                               Used from the next accepted strobe; frames already started keep their own
==================================================== ==========================================================================

A frame is in progress from its strobe until its chip 2,047 is generated.

4.2 Overrun
-----------

The drain of frame *f* reads its bank gate by gate while frame *f* + 1
accumulates in the other bank. Frame *f* + 2 uses the bank of frame *f* again.
If frame *f* + 2 writes the first period word of a gate that the drain of frame
*f* has not yet read in full, the rest of frame *f* is dropped and
``STATUS.OVERRUN`` sets. A result that is already presented on the port stays
until it is transferred. Results of frame *f* that were not yet presented are
never presented, and the stream continues with frame *f* + 1.

Frame *f* + 2 writes the first period word of gate *g* about 63 + *g* cycles
after its strobe. The overrun decision is made a few cycles ahead of that write,
so a drain that is a few cycles from reading a gate in time can be cut. A drain
is never cut while ``res_ready`` is high in at least 64 of every 128
consecutive cycles.

Frame *f* + 2 can end early, abandoned by a strobe or by clearing
``CTRL.ENABLE``. Once its chip 63 has been generated, the chips already in the
slices still end its first segment, and it writes the first period word of
every gate in the cycles in which it would have written them had it gone on.
Its overrun decisions therefore stand as well, and the drain of frame *f* is
cut at the first gate that frame *f* + 2 wrote before the drain read it. In A0,
A1 and B0 the drain loses track of such a frame and can deliver results of
frame *f* that frame *f* + 2 overwrote (Integration Guide, section 8.5).

4.3 Frame-active input
----------------------

``seq_frame_active`` is registered once and shown as ``STATUS.FRAME_ACTIVE``.
It has no other effect in revision A0.

In revision A1 the input also gates the lane clocks, which stop between
frames while it is low. The sequencer must drive it high from 4 cycles before
each strobe until 70 cycles after the frame's last chip, that is from cycle
*T* - 4 to *T* + 2,117 for a strobe in cycle *T*. Back-to-back frames keep it
high throughout.

The results of a frame are exact as long as the input is high in every cycle
from *T* to *T* + 2,046, so the requirement leaves a margin of 4 cycles at the
start and 71 at the end. If the input is low in any cycle of that span, the
frame still runs and is drained in full with its tags, FRAMES counts it and no
status bit is set, but its result values are not defined. A rise one cycle
late (at *T* + 1) changes the results of gate 0, and a fall one cycle early
(low from *T* + 2,046) changes the results of every gate. Frames that follow
with the input driven as required are exact.

5 Registers
===========

5.1 Access
----------

The registers are in the core domain and reached from APB through a four-phase
request and acknowledge handshake. Every transfer has wait states. At the rated
clocks a transfer completes within 12 ``pclk`` cycles of its access phase, or
24 where it waits for a handshake that an APB reset cut (section 6.3). At other
clock ratios it completes within 5 ``pclk`` cycles plus 7 ``clk`` cycles, or 11
``pclk`` cycles plus 11 ``clk`` cycles where it waits for such a handshake.
These bounds hold while both clocks run. ``PREADY`` is high for exactly one
cycle per transfer. ``PRDATA`` carries the read data in the completion cycle of
a read and is zero at all other times. Bits [1:0] of ``PADDR`` are ignored.

A transfer to an address that is not in the map completes with ``PSLVERR``, and
reads zero. Writes to read-only registers and fields are ignored without error.
A write to a ``SEQ`` register while ``CTRL.ENABLE`` is 1 completes with
``PSLVERR`` and has no effect. Reads of ``SEQ`` are allowed at any time.

5.2 Map
-------

The register map is shown below. Offsets are byte addresses on ``PADDR``.

======= ========= ====== ============ ======================================================
Offset  Name      Access Reset        Contents
======= ========= ====== ============ ======================================================
0x000   ID        RO     0x524342A0   [31:8] block code 0x524342, [7:0] revision (0xA0 in A0)
                         0x524342A1   The same with revision 0xA1 in A1
                         0x524342B0   The same with revision 0xB0 in B0
                         0x524342C0   The same with revision 0xC0 in C0 (64 gates)
0x004   CTRL      RW     0x00000000   [0] ENABLE, [7:4] RX_EN
0x008   STATUS    RW1C   0x00000000   [0] OVERRUN, [1] FRAME_ERR, [2] reserved in A0 and
                                      OVER_RANGE in A1 (W1C, reset 0), [8] BUSY,
                                      [9] FRAME_ACTIVE
0x00C   FRAMES    RO     0x00000000   [15:0] frames whose chip 2,047 was generated, modulo 65,536
0x040   SEQ0      RW     none         Base sequence chips 0 to 31, chip k in bit k
...     ...       ...    ...          ...
0x07C   SEQ15     RW     none         Base sequence chips 480 to 511
======= ========= ====== ============ ======================================================

Unlisted bits read zero. ``STATUS`` bit 2 reads zero in revision A0 and is
``OVER_RANGE`` in revision A1. Software tells the revisions apart by the
revision field ``ID[7:0]``, which reads 0xA0 in A0, 0xA1 in A1, 0xB0 in B0
and 0xC0 in C0. The field also gives G, which is 64 where it reads 0xC0 and 48
in the other revisions. ``BUSY`` and ``FRAME_ACTIVE`` are read-only.
``BUSY`` is 1 from an accepted strobe until every result of every started frame
has been transferred, dropped or abandoned. For an accepted strobe in cycle
*T*, ``BUSY`` is set at the end of cycle *T* + 2, and so is ``FRAME_ERR`` if
the strobe abandons a frame. ``FRAMES`` counts the frame at the end of cycle
*T* + 2,048. ``BUSY`` clears at the end of the cycle after the last result is
transferred or dropped. The ``SEQ`` registers have no reset and keep their
contents through either reset.

5.3 Status bits
---------------

``OVERRUN`` and ``FRAME_ERR`` are set by hardware and cleared by writing 1 to
them. If a write of 1 and a hardware set fall in the same cycle, the bit stays
set. A write of 0 has no effect.

In revision A1, ``OVER_RANGE`` is set when an enabled receiver delivers
negative full scale (-32) on I or Q, and it follows the same rules. A receiver
is enabled for a sample when its bit is set in the ``RX_EN`` of the last frame
accepted at or before the sample's cycle, so a frame's own samples count from
sample 0 on. That ``RX_EN`` holds through idle gaps and after ``ENABLE`` is
cleared, and no receiver is enabled from a core reset until the first accepted
strobe. A sample of receiver *r* on the pins in cycle *c* sets the flag at the
end of cycle *c* + 2 + 2\ *r*, and the flag reads 1 from the next cycle.

A register write takes effect at the end of the core cycle in which the core
loads it. A strobe in that cycle still sees the old ``CTRL`` (section 7), and
a set of ``OVER_RANGE`` that falls in that cycle leaves the bit set.

6 Clocks and Resets
===================

6.1 Clocks
----------

``clk`` runs the whole datapath and the registers. ``pclk`` runs only the APB
completer. The two are asynchronous, and either may run faster. ``pclk`` may
stop at any time, and ``clk`` while ``BUSY`` is 0. A transfer in progress then
waits until both clocks run.

6.2 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, so the core leaves reset at the second rising edge of ``clk``
after ``rst_n`` rises. It must stay low for at least two ``pclk`` cycles. Its
effects are listed below.

=============================== ======================================================================
Item                            State during and after a core reset
=============================== ======================================================================
Frames, lanes, drain, stream    Idle; frames in progress and results not yet transferred are lost
``res_valid``                   Low from the assertion of ``rst_n``
CTRL, STATUS, FRAMES            Cleared; the bank bit returns to 0
SEQ                             Unchanged
``seq_frame``                   Ignored, since CTRL.ENABLE is 0 until written
APB transfer                    See below
=============================== ======================================================================

The APB completer keeps a copy of the core reset, which is set asynchronously
when ``rst_n`` falls, clears the completer's request at once and is cleared at
the second rising edge of ``pclk`` after ``rst_n`` rises. In C0 the transfer
control of the completer sees the core reset through a two-flop synchronizer
of its own on ``pclk``, from the first rising edge of ``pclk`` after ``rst_n``
falls until the second rising edge after ``rst_n`` rises. In A0, A1 and B0 it
sees the copy at once (Integration Guide, section 8.5). When ``rst_n`` rises
close to a ``pclk`` edge, the copy and the synchronizer of the transfer
control can each take that edge or the next as the first, so they can leave
reset a cycle apart. A transfer that the transfer control starts while the
copy is still set then raises its request a cycle later. A transfer that would
complete while the transfer control sees the core reset, or whose handshake
was cut by the core reset, completes with ``PSLVERR`` and reads zero. A transfer
whose ``PREADY`` is already high when ``rst_n`` falls completes normally. In C0
a transfer that the core had acknowledged can also complete normally at the
first rising edge of ``pclk`` after ``rst_n`` falls, and it took effect before
the reset. A transfer whose setup phase is sampled at the second edge after
``rst_n`` rises or later is carried out normally, and one whose setup phase is
sampled earlier completes with ``PSLVERR``.

A write cut by a core reset either lands whole or not at all, so a ``SEQ``
register then holds either its old or its new word. A cut ``CTRL`` write never
lands after the reset, so it leaves ``CTRL`` cleared, except in test mode in
A0, A1 and B0 (Integration Guide, section 8.5). A cut ``SEQ`` write never
lands after a core reset that lasts at least two ``pclk`` cycles and meets a
rising edge of ``clk``. If ``clk`` has no rising edge while ``rst_n`` is low, a
``SEQ`` write whose load the core had already begun lands at the first ``clk``
edge after the reset, and a ``SEQ`` register that a later transfer addresses
before that edge takes the later transfer's write data. After such a reset, no
transfer to a ``SEQ`` register may start until ``clk`` has run for a cycle.

After a core reset, the first frame can start in the cycle after the
completion cycle of the ``CTRL`` write that sets ``ENABLE`` (that is, when
``PREADY`` has been seen high, the setting is already in force).

6.3 APB reset
-------------

``presetn`` is asserted asynchronously and released through a two-flop
synchronizer on ``pclk``, and must stay low for at least one ``pclk`` cycle.
While it is asserted the completer holds ``PREADY`` and ``PSLVERR`` low, and a
transfer in progress is abandoned. The core registers, the frames and the
result stream are not affected. A transfer may start in the first ``pclk``
cycle after ``presetn`` rises: it is held in wait states until the completer is
out of reset and the core side of the handshake is idle, and is then carried
out normally.

6.4 Test mode
-------------

With ``test_mode`` high the reset synchronizers are bypassed, except the
synchronizer through which C0's transfer control sees the core reset, so the
window of section 6.2 also holds in test mode. ``rst_n`` and ``presetn`` reach
every other reset directly, and every clock gate is open. In B0
and C0 every SEQ word loads through a clock gate, so while ``test_mode`` is high
each SEQ word takes the write data of the latest APB transfer in every ``clk``
cycle, and SEQ must be written again afterwards. In scan shift (``test_mode``
and ``scan_en`` high) both clocks run at 20 MHz in phase and the eight chains
shift.

Revision A0 supports scan shift only, and no capture patterns are provided.
Capture patterns must pulse either ``clk`` or ``pclk`` in each capture cycle,
never both, and hold the other clock low. The ``pclk`` tree is small and the
``clk`` tree spans the 4.9 mm block, so a capture with both clocks pulsed
would race between the two trees, and no sign-off mode times it.

7 Shared Resources
==================

Where requests can meet on one resource the outcome is as follows.

=========================================== =====================================================================
Case                                        Outcome
=========================================== =====================================================================
STATUS write of 1 and hardware set, same    The bit stays set
cycle
APB read of SEQ while chips are generated   Both proceed; the read returns the register's word
APB write of SEQ while chips are generated  Not possible: ENABLE is 1, so the write completes with PSLVERR
CTRL write in the cycle of a strobe         The strobe uses the RX_EN and ENABLE in force before the write
RMW read and drain read on one bank         Never in the same cycle: the drain of a bank starts after the last
                                            read-modify-write of its frame, and stops (overrun) before frame
                                            f + 2 reads the bank
Drain and accumulation of frame f + 2 on    Overrun rule of section 4.2
one bank
Core reset and APB transfer                 Section 6.2
APB reset and core handshake in flight      The core finishes its side; the completer waits for it to go idle
=========================================== =====================================================================
