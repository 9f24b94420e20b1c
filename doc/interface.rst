==============================
Thornback-PIMC interface
==============================

The block has three streams on the core clock ``clk`` and an AHB-Lite slave on ``hclk``, which
carries the configuration, the status counters and the coefficient readback.

This specification describes release 1.2 of the block. It has the command CTRL.ABORT of
revision 1.1, which stops an update that is still in its capture (see Software abort), so every
rule given here for revision 1.1 holds for release 1.2, and revision 1.0 lacks the command. Release
1.2 also pairs estimates by 16-bit beat numbers and passes a write to the core no earlier than the
third edge of its data phase (see Resets). Revisions 1.0 and 1.1 paired by beat numbers modulo
64 and passed a write at its first data-phase edge with the crossing idle, so their writes wait
two cycles less. The ports and the other registers are the same in all three.

Ports
=====

The top module is ``thornback`` with the parameter ``ACC_LANES``, the number of accumulator
lanes. Only the default of 1 is built and verified. Every input is sampled on the rising edge of
its clock and every output changes after it.

================== ==== ===== ===== ===== ==================================================
Port               Dir  Width Clock Edge  Function
================== ==== ===== ===== ===== ==================================================
``clk``            in   1           south core clock, 943 ps
``rst_n``          in   1           south core reset, active low, asynchronous at the pin
``hclk``           in   1           south AHB clock, 2.5 ns only, asynchronous to ``clk``
``hresetn``        in   1           south AHB reset, active low, asynchronous at the pin
``tx_tdata``       in   64    clk   west  transmit beat
``tx_tvalid``      in   1     clk   west  transmit beat valid
``rx_tdata``       in   64    clk   east  receive beat
``rx_tvalid``      in   1     clk   east  receive beat valid
``clean_tdata``    out  64    clk   east  cleaned receive beat
``clean_tvalid``   out  1     clk   east  cleaned receive beat valid
``ahb_hsel``       in   1     hclk  south slave select
``ahb_haddr``      in   16    hclk  south byte address
``ahb_htrans``     in   2     hclk  south transfer type
``ahb_hwrite``     in   1     hclk  south write
``ahb_hsize``      in   3     hclk  south transfer size, only 2 (word) is legal
``ahb_hwdata``     in   32    hclk  south write data
``ahb_hready``     in   1     hclk  south bus ready, qualifies the address phase
``ahb_hreadyout``  out  1     hclk  south slave ready
``ahb_hresp``      out  1     hclk  south 0 OKAY, 1 ERROR
``ahb_hrdata``     out  32    hclk  south read data
``scan_en``        in   1           south scan shift enable, test enable of every clock gate
``scan_in``        in   8           south chain inputs, chains 0 to 6 on ``clk``, 7 on ``hclk``
``scan_out``       out  8           south chain outputs, tied low in the RTL
================== ==== ===== ===== ===== ==================================================

The streams are AXI4-Stream with ``tvalid`` only. There is no ``tready``, so the block takes
every beat that is offered while its domain is out of reset.

Beat format
-----------

One 64-bit beat carries one sample of each path, all signed two's complement in Q15 (full
scale 1.0 = 32768). The same layout is used on all three streams and in the capture buffers.

======== ============
Bits     Field
======== ============
15:0     path 0 I
31:16    path 0 Q
47:32    path 1 I
63:48    path 1 Q
======== ============

Streams
=======

Transmit
--------

Transmit beats must be at least four cycles apart. A beat that arrives less than four cycles
after the last processed beat is an overrun while the canceller is enabled. It is not
processed, OVERRUN increments, and its receive partner leaves uncorrected and counts as
unmatched. It still counts as a beat, so the pairing of later beats is kept, and a capture
stores it like any other. For example, beats in cycles 0, 2 and 4 give a processed beat, an
overrun and a processed beat.

Beat numbers count from 0 at the end of a core reset and run whether or not the canceller is
enabled. The receive count starts with the first receive beat in the same cycle as, or after,
the first transmit beat. Transmit beat k pairs with receive beat k + ALIGN. ALIGN must be
calibrated after every core reset, because the phase of the two streams at that time can move
the start of the receive count by one beat. The rule holds for every lead or trail of the receive
stream within the range that the specification gives under Beat counters and pairing.

Receive and cleaned output
--------------------------

The receive side takes a beat in any cycle. Each receive beat gives one cleaned beat exactly two
cycles later: a beat driven in the cycle before edge 0 is sampled at edge 0, and ``clean_tvalid``
is high in the cycle after edge 1. ``clean_tdata`` has no meaning while ``clean_tvalid`` is low.

====================================================== =============================================
Receive beat r, canceller enabled                      ``clean_tdata``
====================================================== =============================================
entry of transmit beat r - ALIGN present, valid        sat16(rx - estimate), per part
no such entry (late, overrun, dropped, not processed)  rx unchanged, UNMATCHED + 1
before the receive count has started                   rx unchanged, UNMATCHED + 1
no coefficients yet (STATUS.COEF_VALID = 0)            rx unchanged (the estimate is zero), matched
====================================================== =============================================

While the canceller is disabled every receive beat leaves unchanged and UNMATCHED holds.

Latencies
---------

============================================================ ========== =========================
Latency                                                      Value      Specification's limit
============================================================ ========== =========================
``rx_tvalid`` edge to ``clean_tvalid`` edge                  2 cycles   4
smallest distance from a transmit beat to its receive        12 cycles  12
beat, in cycles between sampling edges, at which both
paths are corrected
AHB register read, isolated, wait states                     5 or 6
AHB coefficient readback, isolated, wait states              5 to 7
AHB read, not isolated, wait states added                    0 to 2
AHB write, isolated or not, wait states                      7 or 8
============================================================ ========== =========================

The AHB figures hold for any crossing delays that the constraints allow (see AHB-Lite behaviour).

A receive beat is corrected when it is sampled 12 or more cycles after its transmit partner, for
example a transmit beat sampled at edge 0 and its receive beat at edge 12. A receive beat
sampled sooner finds no entry for it. It leaves uncorrected in both paths and counts as
unmatched, the late entry is discarded by the next receive beat, and every later pairing is
unaffected.

Registers
=========

Only word accesses exist. Writes to reserved bits are ignored and reserved bits read 0. A write
takes effect in the core before the transfer completes, so a later access always sees it.

=============== ================ ====== =========== ========================================
Address         Name             Access Reset       Fields
=============== ================ ====== =========== ========================================
0x0000          CTRL             rw     0           [0] ENABLE, [1] START (write 1 to start an
                                                    update, reads 0), [2] ABORT (revision 1.1,
                                                    write 1 to stop an update in its capture,
                                                    reads 0)
0x0004          STATUS           ro     0           [0] BUSY, [1] COEF_VALID, [2] ACTIVE_BANK,
                                                    [3] SET (ping-pong set of the next
                                                    update, toggles at the swap edge),
                                                    [4] ABORTED (the last update started was
                                                    aborted),
                                                    [31:16] UPDATES (completed, wraps)
0x0008          ALIGN            rw     0           [4:0], ignored while ENABLE = 1
0x000C          LAMBDA           rw     0           binary32 penalty weight, G-entry units
0x0010          PIVOT_FLOOR      rw     0x3F800000  binary32 pivot floor (1.0), G-entry units
0x0014          SHIFT3           rw     0           shift of segment s at [4s+3:4s]
0x0018          SHIFT5           rw     0           shift of segment s at [4s+3:4s]
0x0020 + 4k     THR0 to THR6     rw     0x0000FFFF  [15:0] envelope threshold k, k = 0 to 6
0x0040          UNMATCHED        ro     0           [31:0] receive beats left uncorrected
                                                    while enabled, wraps
0x0044          OVERRUN          ro     0           [31:0] transmit overruns, wraps
0x0048          SINGULAR         ro     0           [8p+s] segment s of path p singular or
                                                    empty in the last update
0x1000 - 0x17FC COEF             ro     see below   coefficient readback window
=============== ================ ====== =========== ========================================

CTRL writes ENABLE, START and ABORT together, so software writes 3 to start an update and 5 to
stop one while the canceller stays enabled. In revision 1.0 bit 2 of CTRL is reserved, so a write
of 5 there only keeps the canceller enabled. SINGULAR is loaded one ``clk`` edge before the swap
edge. Its bit is set when the segment's first pivot fails, before or after the penalty (an empty
segment included). A weak later pivot drops its term without setting the bit.

LAMBDA and PIVOT_FLOOR must be finite. LAMBDA must not be subnormal, and PIVOT_FLOOR must not be
negative.

START and STATUS timing
-----------------------

A START write is executed in the core before its transfer completes, and it takes effect at the
next ``clk`` edge. It starts an update when BUSY was clear before that edge. That edge, the START
edge, sets BUSY and clears ABORTED. Otherwise the START is ignored with OKAY and changes
nothing. BUSY clears at the 15th ``clk`` edge after the swap edge of a completed update, or at the
abort edge of an aborted one. A START that takes effect at the edge at which BUSY clears is
still ignored, so the first START that can start the next update takes effect one edge later
(the 16th edge after the swap edge, or the edge after the abort edge).

A register read returns the register as it stood after one ``clk`` edge, the edge at which the
core takes the access, and the word crosses to ``hclk`` whole with the acknowledge. Fields that
change at one edge are therefore always seen together: ACTIVE_BANK, COEF_VALID, SET and UPDATES
at a swap edge, and BUSY and ABORTED at an abort edge. The core takes an access only after the
handshake of the previous one has returned to idle, which is long after a START write has taken
effect. A STATUS read whose address phase follows the START write, even back to back, therefore
shows the update started (BUSY = 1, ABORTED = 0). The one exception is an update that has
already aborted by then, which shows BUSY = 0 and ABORTED = 1 for its own abort. The earliest
abort is at the fourth edge after the START edge. In the testbench's ``worstcase`` run the read
that follows a START was taken 19 cycles after the START edge.

Aborted update
--------------

The capture of an update stores transmit beats k0 to k0+255 and receive beats k0+ALIGN to
k0+ALIGN+255, with ALIGN as it was at the START edge. Transmit beat k0-1 is the first transmit
beat that the pins sample after the START edge (a beat sampled at the START edge itself does not
count), and k0 is the transmit beat after it. Let E be the ``clk`` edge that samples transmit
beat k0-1 at the pins, and R the number of receive beats counted at edges up to and including E,
which is the number that the next receive beat will carry. The update is aborted when::

    v = (R - k0 - ALIGN) mod 65536      is 1 to 32,767

This formula is the whole of the test. In terms of beats, a receive beat k0+ALIGN sampled at E or
earlier (and no more than 32,767 beats before the count) aborts, and one sampled at E+1 or later
is stored at address 0 of the window. With the trail T = (k0 + ALIGN - R) mod 65536, a trail of
0 to 32,768 beats makes the capture wait for T more receive beats, and a trail of 32,769 beats or
more aborts.

=========== =========== ===================================================================
v           T           Outcome
=========== =========== ===================================================================
0           0           completes, receive beat k0+ALIGN is the next receive beat
1           65,535      aborted
32,767      32,769      aborted
32,768      32,768      completes after the capture has waited for 32,768 receive beats
65,535      1           completes after the capture has waited for one receive beat
=========== =========== ===================================================================

The abort takes effect at the abort edge E+3. At that edge BUSY clears without a guard and
ABORTED sets. No register other than BUSY and ABORTED changes: UPDATES, COEF_VALID, ACTIVE_BANK,
SET, SINGULAR and both coefficient banks keep their values, and the canceller goes on with the
coefficients it had. A STATUS read taken at E+2 or earlier shows BUSY = 1 and ABORTED = 0, and
one taken at E+3 or later shows BUSY = 0 and ABORTED = 1. A START that takes effect at E+3 or
earlier is ignored and leaves ABORTED set after E+3. One that takes effect at E+4 or later
starts the next update and clears ABORTED. ABORTED stays set until then, and a core reset clears
it. Writes to STATUS get ERROR.

Software recovers from an abort without a core reset:

1. Poll STATUS until BUSY is clear. ABORTED set and UPDATES unchanged mark the abort.
2. Correct the cause. For a wrong ALIGN, clear ENABLE, write ALIGN and set ENABLE again. A
   receive count that leads by L beats because the transmit stream paused alone is corrected the
   same way, by adding L to ALIGN when the result stays within 31. Otherwise a core reset
   restarts both beat counts, and ALIGN is calibrated again.
3. Write START again. A STATUS read after this write shows BUSY = 1 and ABORTED = 0, or BUSY = 0
   and ABORTED = 1 when the new update has aborted as well.

Software abort
--------------

Revision 1.1 only. An ABORT write is executed in the core before its transfer completes and
takes effect at the next ``clk`` edge, the ABORT edge A, in the same way as a START. It stops the
update when the capture is still running at A, which holds from S+2 up to and including F+2, the
edge at which the capture ends. F is the edge that samples the last beat of the capture window at
the pins, as in the specification's Capture section. The capture then ends with the same abort
pulse as for a missed receive window, and at A+1, the abort edge, BUSY clears and ABORTED sets.

From the abort edge on the block is exactly as after an aborted update (see Aborted update). No
register other than BUSY and ABORTED changes, the canceller goes on with the coefficients that it
had, and ENABLE, ALIGN, the beat counts and the configuration keep their values. STATUS does not
tell a software abort from a capture abort, and the recovery is the same.

At any other edge the ABORT bit is ignored and the write gets OKAY. ENABLE is written as with every
CTRL write, so a write of 4 still disables the canceller. Once the capture has ended, the rest of
the update no longer waits for any stream. Accumulation, solve and coefficient writes run to the
swap, about 17,000 cycles after F, and neither the swap nor the 15-cycle guard after it can be
cut.

================================= ================================== =============================
ABORT edge A                      State of the update at A           Outcome
================================= ================================== =============================
BUSY clear before A               idle, or A is the edge at which    ignored, ABORTED keeps its
                                  BUSY clears                        value
S                                 START edge, reached only by a      the update starts and the
                                  write of START and ABORT while     ABORT is ignored
                                  BUSY is clear
S+1                               the capture starts                 ignored
S+2 to F+2                        the capture waits for transmit     stopped, abort edge A+1
                                  beat k0-1, for the receive window
                                  or for more beats, or stores beats
E+2 with the capture's test       both end the capture at one edge   one abort, abort edge E+3
aborting at the same edge
F+3 up to the swap edge           accumulation, solve, coefficient   ignored, the update completes
                                  writes
after the swap edge, until BUSY   guard                              ignored
clears
================================= ================================== =============================

A write that sets START and ABORT together acts on the state at the edge that samples it. With
BUSY clear the update starts and the ABORT is lost. While the capture runs the START is ignored,
as every START while BUSY is set, and the ABORT stops the update. After the capture both are
ignored.

Two register writes take effect in the core at least 17 ``clk`` edges apart. Before the core
takes the next access, its acknowledge must cross to ``hclk`` (two flops), the request must fall
and cross back (two flops), the acknowledge must fall and cross to ``hclk`` again, and the new
request must cross (two flops) and pass the core's request edge and execute edges. A START and
an ABORT from separate writes therefore never meet at one edge or at neighbouring edges, and S+1
and the abort edge A+1 cannot be reached by any write.

A STATUS read whose address phase follows the ABORT write, even back to back, is taken at least
15 edges after A. It shows one of these words:

- BUSY = 0 and ABORTED = 1 when the ABORT stopped the update.
- BUSY = 1 and ABORTED = 0 when the update had passed its capture. It then swaps as usual, and
  the swap may already have taken place (UPDATES one higher, COEF_VALID, ACTIVE_BANK and SET
  changed with it).
- BUSY = 0, ABORTED = 0 and UPDATES one higher, with COEF_VALID, ACTIVE_BANK and SET changed as at
  a swap, when the update reached its swap and its guard ended before the read.
- BUSY = 0 with ABORTED and UPDATES as before when no update was running.

The revision cannot be read at the ports. CTRL bit 2 reads 0 in both revisions and a write of 5
gets OKAY in both, so software must learn the revision from the part that it runs on. In
revision 1.0 bit 2 is ignored in every row above, and an update whose stream has stopped keeps
BUSY set until a core reset.

Cases that the test does not catch
----------------------------------

The test sees only the difference of two beat counts at one edge, and the block has no other
check. At this RTL freeze the cases below are a known limitation. They complete, or wait, without
an abort. In the table the streams are otherwise in step, that is, receive beat n is sampled in
the cycle of transmit beat n or less than one beat period after it. A pause of the transmit
stream alone during which P receive beats arrive, and which ends before E, then gives v = P -
ALIGN, or v = P - ALIGN - 1 when receive beat k0-1 is sampled after E, with P taken modulo
65,536.

=============================================== ================================================
Case                                            Outcome
=============================================== ================================================
transmit pause alone with P up to ALIGN, or     Completes. From the pause on, the capture and
ALIGN + 1 when receive beat k0-1 comes after E  the canceller pair every receive beat with a
                                                transmit beat P beats away from the one whose
                                                PIM it carries, so the new coefficients are
                                                fitted to misaligned data.
transmit pause alone with P from ALIGN + 1 to   Aborted (v = 1 to 32,767).
ALIGN + 32,767, or from ALIGN + 2 to ALIGN +
32,768 when receive beat k0-1 comes after E
transmit pause alone with P of ALIGN + 32,768   Taken as a trail of T = 65,536 - v. The capture
or more (ALIGN + 32,769 when receive beat k0-1  waits for T receive beats, at most 32,768, then
comes after E)                                  completes on beats that do not pair with the
                                                transmit burst.
transmit pause alone that starts after E        Completes, on pairs that are misaligned from
                                                the pause on.
receive stream trailing by T up to 32,768 at E  Completes after the capture has waited for T
(a pause of the receive stream alone, or a      more receive beats. The pairs are right, and
late receive stream)                            only the update time grows.
receive stream trailing by 32,769 or more       Aborted, as a lead.
either stream stopped                           The capture waits and BUSY stays set for as
                                                long as the stream is stopped, or in revision
                                                1.1 until software writes ABORT.
=============================================== ================================================

While both streams run at the sample rate, the capture of such an update needs at most
T + 256 = 33,024 receive beats after E, about 142,500 ``clk`` cycles (134 us), and the swap
follows about 17,000 cycles after the capture ends, about 160,000 cycles (150 us) after E in
all. In revision 1.0 a stream that stops for good keeps BUSY set until a core reset.

Revision 1.0 has no command that stops an update. An update that is still busy 21,167 cycles
(about 20 us) after its START runs outside the stream conditions of the specification's update
cycle budget. Software then either waits, which ends within the bound above while both streams
run, or applies a core reset, which abandons the update at once. After a core reset COEF_VALID is
clear, the canceller subtracts nothing until the next swap, and ALIGN must be calibrated again.
In revision 1.1 software writes ABORT instead. An update whose capture is still waiting ends at
the abort edge, the canceller goes on with its coefficients and ALIGN stays, so software can
restart the update once the streams run (see Software abort). An update that has passed its
capture completes by itself.
After a transmit pause that the test missed, every later beat stays P beats off until software
moves ALIGN by P or resets the core. A system that can pause the transmit stream alone must
therefore treat such a pause as a loss of alignment and realign before it starts the next update.

Coefficient readback
--------------------

A word of the window reads one 20-bit part of one coefficient, sign-extended to 32 bits:

::

    address = 0x1000 + bank*0x400 + p*0x200 + s*0x40 + k*8 + part*4

with bank 0 or 1 (the physical bank, STATUS.ACTIVE_BANK says which is active), path p, segment
s, coefficient k = 0 to 5 and part 0 for real or 1 for imaginary. Offsets with k = 6 or 7 read 0.
A read returns the part as stored at the cycle the bank is read. A bank reads 0 everywhere
until a swap has made it active after the last core reset, so after a core reset both banks
read 0 until the first swap and bank 0 until the second.

AHB-Lite behaviour
==================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an
``hclk`` edge (NONSEQ and SEQ alike). IDLE and BUSY transfers get a zero-wait OKAY and do
nothing. Every taken transfer crosses into the core and back. The constraints allow each leg of
that crossing, the request into the core's synchronizer and the acknowledge into ``ahb_if``'s, up
to one core period (943 ps), and the figures here hold for any delays within that.
``ahb_hreadyout`` is low for five or six cycles of an isolated register read and five to seven of
an isolated readback (the readback waits up to two ``clk`` cycles for its bank). An access is
isolated when its address phase is sampled four or more ``hclk`` edges after the previous
transfer completed. A read that follows the previous access sooner waits up to two more cycles
for the handshake to return to idle. A write has seven or eight wait states whether it is
isolated or not. The block passes a write to the core no earlier than the third edge of its data
phase (see Resets), and those two extra edges also cover the handshake's return to idle. The
sixth cycle of a register read and the eighth of a write come only from crossing delays: with
ideal crossings a register read has five wait states and a write seven. While both clocks run
and neither domain is in reset, every access completes within 10 wait states.

``hclk`` may stop between transfers, after the cycle that completes one. The core and the streams
carry on, and the next access waits as one that follows the previous at once.

ERROR is the two-cycle response: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high,
then one with both high. ``ahb_hrdata`` is meaningful only in the completing cycle of an OKAY
read.

=================================================== ============ ===========================
Transfer                                            Response     Wait states before ERROR
=================================================== ============ ===========================
``ahb_hsize`` other than 2 (byte, halfword)         ERROR        none
``ahb_haddr[1:0]`` not 0                            ERROR        none
any access while the core is in reset               ERROR        none
address not in the register table                   ERROR        as an OKAY access
write to STATUS, UNMATCHED, OVERRUN, SINGULAR, COEF ERROR        as an OKAY write
write to ALIGN while ENABLE = 1                     OKAY,
                                                    ignored
=================================================== ============ ===========================

Resets
======

Both resets must be held low for at least 16 ``hclk`` cycles (40 ns) with both clocks running,
alone or together. Each is synchronized by two flops in its own domain.

================= ===============================================================================
Reset             Behaviour
================= ===============================================================================
``rst_n`` alone   Every ``clk`` register returns to its reset value, including ENABLE, the counters,
                  the beat counters, the FIFO, STATUS and the active-bank pointer (bank 0). An
                  update in progress is abandoned. Memories keep their contents. Beats sampled at
                  the third ``clk`` edge after ``rst_n`` falls may be taken or ignored. From the
                  fourth edge on beats are ignored and ``clean_tvalid`` is low, and beats still
                  inside the block are lost. Every AHB access ends with ERROR, including one
                  that was outstanding when the reset started, unless the core had already
                  executed it and its acknowledge reached ``hclk`` before the reset did. That
                  access completes with OKAY.
``hresetn`` alone ``ahb_if`` returns to idle, ``ahb_hreadyout`` is high, ``ahb_hresp`` low,
                  ``ahb_hrdata`` 0, and no transfer is taken. The core, its registers, the streams
                  and any update carry on. A transfer cut short is executed in the core whole
                  or not at all, as below.
both              Both of the above.
================= ===============================================================================

The path from each reset pin to its synchronizer may take up to one core period (943 ps), so a
synchronizer sees a change at its pin at the first edge after the change or at the second. After
``rst_n`` rises, beats sampled at the first two ``clk`` edges are ignored, beats at the third may
be ignored or taken, and beats from the fourth edge on are taken. The core reset reaches ``hclk``
through two more flops. An address phase at the first two ``hclk`` edges after ``rst_n`` rises
gets ERROR, one at the third or fourth gets ERROR or is taken, and one from the fifth on is
taken. An address phase sampled more than four ``clk`` periods plus two ``hclk`` periods (8.8 ns)
after ``rst_n`` falls gets ERROR without wait states. One sampled earlier may be taken, and then
ends as an outstanding access does.

The ``hclk`` reset ends at the second rising edge of ``hclk`` after ``hresetn`` rises, or at the
third when ``hresetn`` rises less than 943 ps before the first edge. The master must start no
transfer before then, so the first address phase that the block can take is sampled at the third
edge, or at the fourth in the late case. An address phase offered earlier is ignored with
``ahb_hreadyout`` high and OKAY.

A transfer whose data phase is cut by ``hresetn`` may or may not execute in the core, and
verification must accept both. The block samples a write's HWDATA at the first ``hclk`` edge of
its data phase. It passes the write to the core no earlier than the third data-phase edge, and
only while its synchronized bus reset is still clear, which shows that ``hresetn`` was high at the
first data-phase edge. A write cut by ``hresetn`` therefore either does not execute or stores, as
one whole word, the HWDATA that the master drove before ``hresetn`` fell. The one exception is a
fall of ``hresetn`` less than 943 ps before the first data-phase edge, which the synchronizer can
still sample high while the data flops already take some or all bits of a new value that the
master drives after the fall. That write executes with the word so sampled.

After a core reset the canceller is disabled and has no coefficients, ALIGN must be written
and calibrated, and an update must run before it cancels anything.

Where requests meet
===================

======================================= ==========================================================
Case                                    Outcome
======================================= ==========================================================
swap and the canceller's coefficient    A set-select bit is latched with each beat at its sampling
reads                                   edge and picks both the coefficient bank and that bank's
                                        threshold registers. Beats sampled at or before the swap
                                        edge use the old bank in both paths, later beats the new
                                        one. No beat mixes banks.
solver write and AHB readback on one    The solver write goes first. The readback takes the next
bank                                    free cycle and returns the word as stored then, which is
                                        the new word when the addresses match.
canceller read and AHB readback on the  The canceller read goes first. The readback waits at most
active bank                             two cycles and returns the stored word.
accumulator read of an address written  The lane forwards its own in-flight sum, so every sum
in the same or the previous cycles      equals the sequential sum. Not visible at the ports except
                                        through the coefficients.
transmit beats less than 4 cycles apart Overrun: see Transmit.
estimate later than its receive beat    The receive beat leaves uncorrected and counts as
                                        unmatched. Later pairings are unaffected.
receive stream leading or trailing its  Beats still pair by number, as under Transmit. A receive
partners (a pause of one stream alone)  beat whose partner is not yet processed, or was dropped,
                                        leaves uncorrected and counts as unmatched.
more than 32 estimates waiting          The oldest entry is dropped.
ALIGN write while ENABLE = 1            Ignored with OKAY.
ALIGN write while disabled              Used from the next enable, and by every capture that
                                        starts later, enabled or not.
ENABLE set                              Transmit beats are processed from the next sampling edge.
                                        Receive beats whose transmit partner came before it leave
                                        uncorrected and count as unmatched, which is about ALIGN
                                        beats. The taps resume from the last beats
                                        processed before the canceller was disabled.
ENABLE cleared                          From the next edge every receive beat leaves unchanged
                                        and uncounted, and every estimate that lands while
                                        ENABLE is clear is discarded. An estimate still in flight
                                        when ENABLE is set again lands and is used normally.
START while BUSY                        Ignored with OKAY.
START at the edge at which BUSY clears  Ignored, both at the abort edge (ABORTED stays set) and
                                        at the last edge of the guard (the 15th after the swap
                                        edge). A START that takes effect one edge later starts
                                        an update.
START while disabled                    The update runs and swaps as usual.
START while the streams are idle        The capture waits for beats, and BUSY stays set.
receive stream ahead of capture window  Aborted at E+3 when (R - k0 - ALIGN) mod 65536 is 1 to
                                        32,767, see Aborted update. Other misalignments are not
                                        caught, see Cases that the test does not catch.
START after an aborted update           Starts a new update as usual and clears ABORTED.
ABORT while BUSY is clear               Ignored with OKAY. This and every ABORT row below
                                        hold for revision 1.1.
START and ABORT in one write            With BUSY clear the update starts at S and the ABORT
                                        is ignored, and a second ABORT write stops it. While
                                        the capture runs the START is ignored and the ABORT
                                        stops the update. After the capture both are ignored.
ABORT while the capture runs            Stopped: BUSY clears and ABORTED sets at A+1, see
                                        Software abort.
ABORT and the capture's own abort at    One abort at E+3, with the same outcome.
one edge
ABORT after the capture has ended       Ignored. Accumulation, solve, coefficient writes, swap
                                        and guard run as usual.
ABORT at the swap edge or in the guard  Ignored. The swap is never cut.
START after a software abort            As after any aborted update: a START that takes effect
                                        at A+1 or earlier is ignored, and one at A+2 or later
                                        starts the next update.
ABORT with ENABLE                       CTRL sets ENABLE with every write. A write of 5 stops the
                                        update and keeps the canceller enabled, one of 4 also
                                        disables it from the next edge. ENABLE does not affect
                                        the update or the ABORT.
ABORT while the streams are idle        Stopped, as in any other state of the capture.
ABORT write outstanding when a core     The reset wins. The write ends with ERROR, or with OKAY
reset starts                            when the core had executed it and its acknowledge
                                        reached ``hclk`` before the reset did (see Resets).
                                        Either way the reset abandons the update and leaves
                                        BUSY and ABORTED clear.
ABORT in the first access after a core  The response follows the ``hclk`` edges given under
reset ends                              Resets. The ABORT changes nothing in any of them, since
                                        a core reset leaves no update running.
ABORT write cut by an ``hclk`` reset    Executed whole or not at all, so the update is either
                                        stopped or carries on. Verification accepts both.
ABORT in the first access after an      Executed as usual. An ``hclk`` reset does not touch the
``hclk`` reset ends                     update.
STATUS read around an abort             Taken before the abort edge (E+3 for the capture's
                                        own abort, A+1 for an ABORT): BUSY = 1, ABORTED = 0.
                                        Taken at the abort edge or later: BUSY = 0, ABORTED = 1.
                                        Every other field is unchanged in both, and no read
                                        shows any other word.
STATUS read after a START write         BUSY = 1 and ABORTED = 0, or BUSY = 0 and ABORTED = 1
                                        when the update that this START began has aborted
                                        already. Never the state from before the START.
THR, SHIFT3 or SHIFT5 written during an Not used by that update, which took a snapshot at its
update                                  START. Used from the swap of the next update that starts
                                        after the write.
LAMBDA or PIVOT_FLOOR written during an Both paths of an update use one copy, taken 6,931 edges
update                                  after F, the edge that samples the last beat of the
                                        capture window at the pins (the later of transmit beat
                                        k0+255 and receive beat k0+ALIGN+255). A write whose
                                        transfer completes before that edge is used by the
                                        running update. A write whose address phase is sampled
                                        after it is used by the next update. For a write in
                                        flight across that edge the order is free, and both
                                        paths still use one value. The copy is taken when the
                                        lane has finished path 0 and starts on path 1, with the
                                        one lane that is built.
core reset during an update             The update is abandoned, BUSY, COEF_VALID, SET and
                                        ABORTED clear, and the canceller uses zero coefficients
                                        until the next swap. The next update clears its set first, so no partial
                                        sums are reused.
readback during an update               Returns the stored part. The shadow bank changes word by
                                        word as the solver writes it, so a set read while BUSY is
                                        set may mix two updates. Read the shadow bank while BUSY
                                        is clear for one consistent set.
AHB access during a core reset          ERROR, as under Resets.
core reset or ``hclk`` reset during an  The access either takes effect completely or not at all.
AHB write                               After a core reset the registers hold their reset values
                                        in any case.
request still high when a core reset    Not executed again. The core acts only on a new rising
ends                                    edge of the request.
======================================= ==========================================================
