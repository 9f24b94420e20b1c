=============================
Thornback-PIMC specification
=============================

Design
======

Thornback-PIMC removes passive intermodulation (PIM) from the receive paths of an FDD radio
unit. Transmit energy that mixes in the antenna, cables and filters falls into the receive band
as third- and fifth-order products of the transmit signal. We model that leakage per receive
path as a short memory polynomial whose coefficients depend on the envelope level, estimate it
from every transmit sample, and subtract the estimate from the aligned receive sample. The
coefficients are learned in the background from captured bursts of transmit and receive data,
and a new set replaces the old one in a single clock edge.

One instance serves two antenna paths at 245.76 MS/s. The block is the top module
``thornback``, built flat on ASAP7 with the core clock ``clk`` at 943 ps at the SS corner
(0.63 V, 100 C) and an AHB-Lite clock ``hclk`` at 2.5 ns, asynchronous to the core. The ports,
registers and their timing are given in the interface specification.

Data flow
---------

Transmit beats enter on the west edge. For every sample the basis generator computes the
envelope, picks one of eight envelope segments and forms six complex basis terms (the third-
and fifth-order terms at taps n, n-1 and n-2). The canceller reads the six complex
coefficients of that segment from the active coefficient bank, forms the estimate, and pushes
it into a FIFO at the east edge. When the matching receive beat arrives on the east edge, the
estimate is subtracted and the cleaned beat leaves two cycles later.

An update runs beside this path when software sets CTRL.START. The capture unit stores 256
transmit beats and the 256 receive beats that pair with them. The accumulator lanes turn the
burst into one 6x6 Hermitian system per path and segment, the solver solves the sixteen
systems in order with a continuity penalty between neighbouring segments, and writes the
result into the shadow coefficient bank. The swap then makes the shadow bank active.

Units
-----

Every unit is one module. SRAM macros, clock gates and synchronizers sit behind their own
wrappers (``acc_bank``, ``coef_bank``, ``cap_buf``, ``clk_gate``, ``sync_bit``).

=============== ========= ==================================================================
Unit            Clock     Job
=============== ========= ==================================================================
``basis``       clk       Envelope, segment and the six scaled basis terms. The canceller and
                          the lanes use the same module, so they bin and scale identically.
``canceller``   clk       Beat counters, coefficient read, products, rounding, estimate FIFO,
                          subtract and saturate.
``capture``     clk gated Two 256-beat capture buffers (transmit and receive).
``acc_lane``    clk gated Read-modify-write of the accumulator banks with same-address
                          forwarding. ``ACC_LANES`` instances, only 1 built and verified.
``solver``      clk gated Floating-point LDL^H solve of the sixteen systems, with its
                          working values in the idle accumulator set.
``update_ctrl`` clk       Sequence of one update, set clearing, swap, guard and abort.
``coef_store``  clk       Active and shadow coefficient banks, active-bank pointer, access
                          priorities.
``regs``        clk       Registers and the core half of the AHB handshake.
``ahb_if``      hclk      AHB-Lite slave and the hclk half of the handshake.
=============== ========= ==================================================================

Number formats
==============

Samples are signed 16-bit I and Q with full scale 1.0 = 32768 (Q15). Two operators recur
below. ``rs(v, k)`` is an arithmetic right shift by k that rounds half up, that is
``(v + 2^(k-1)) >>> k``. ``sat(v, n)`` clamps v to the signed n-bit range, and ``usat16``
clamps to 0..65535.

Basis and binning
-----------------

For one sample x = xi + j xq of one path the basis generator computes::

    e   = xi*xi + xq*xq                   up to 2^31, unsigned
    m   = usat16(rs(e, 15))               |x|^2 in Q15, 16 bits unsigned
    seg = count of k in 0..6 with m >= THR[k]
    m2  = rs(m*m, 15)                     |x|^4, 17 bits unsigned, at most 131,068
    t3  = sat(rs(x*m, 15), 18)            x |x|^2, per part
    t5  = sat(rs(x*m2, 15), 18)           x |x|^4, per part

The segment is the number of thresholds that the envelope reaches, so it is always 0 to 7 and
the thresholds need not be sorted. The six terms of the basis vector phi are, in this order:

===== ======================== ===========================
Term  Value                    Scaling
===== ======================== ===========================
0     t3(n) << S3[seg(n)]      by segment, saturated to 18
1     t3(n-1)                  fixed
2     t3(n-2)                  fixed
3     t5(n) << S5[seg(n)]      by segment, saturated to 18
4     t5(n-1)                  fixed
5     t5(n-2)                  fixed
===== ======================== ===========================

S3[s] and S5[s] are 4-bit shifts per segment from the SHIFT3 and SHIFT5 registers. The shift is
applied to each real and imaginary part before the saturation to 18 bits. The history terms are
the unscaled t3 and t5 of the two previous samples of the same path, and the segment of a
sample is the segment of tap n alone.

The segment shift exists for precision. In segment 0 the envelope is small, so ``t3 = x |x|^2``
may use only a few of its 18 bits. For example at ``|x| = 1/16`` it is about 2^-12 of full scale,
eight LSBs of Q15, and the fixed shifts of the accumulation would round most of it away. A
shift of 8 restores those bits. Only the tap-n terms take it, because the delayed taps belong
to earlier samples that may sit in a higher segment. A sample in segment 0 right after a
full-scale one would otherwise shift a full-scale t3(n-1) by 8 and saturate it. The delayed
terms therefore keep one fixed scale in every segment, and their coefficients need no
conversion between segments.

Example: a full-scale real sample (xi = 32767, xq = 0) gives e = 1,073,676,289, m = 32766,
m2 = 32764, t3 = 32765 and t5 = 32763. The largest envelope, at xi = xq = -32768, saturates m at
65535 and gives t5 = -131,068 per part, which still fits 18 bits. The THR registers reset to
0xFFFF, which only a saturated envelope reaches, so after a core reset nearly every sample falls
in segment 0.

Canceller
=========

Estimate
--------

Each path's estimate is the complex dot product of the segment's six coefficients with phi::

    acc   = sum over k of c[k] * phi[k]      exact complex products
    est   = sat(rs(acc, 18), 16)             per part
    clean = sat(rx - est, 16)                per part

Coefficients are 20-bit signed real and imaginary parts in Q.18, so a part covers -2 to just
under 2 in units of its (scaled) term. The 18 fractional bits are chosen so that one
coefficient LSB times the largest term (2^17) shifts down to half an estimate LSB. The
quantization of the coefficients then stays below the rounding of the estimate itself. The
product sum needs 41 bits (twelve products of at most 2^36 each), and only the final
rounding and saturation narrow it.

The six coefficients of one path and segment form a 256-bit word at coefficient-bank address
{path, segment}. Coefficient k has its real part at bits 40k+19..40k and its imaginary part at
40k+39..40k+20, and bits 255..240 are zero. Addresses 16 to 63 of each bank are unused.

Pipeline
--------

Both paths share one basis generator and three complex multipliers. Path 1 enters the basis one
cycle after path 0, and the multipliers take one group of three terms per cycle in the order
path 0 terms 0 to 2, path 1 terms 0 to 2, path 0 terms 3 to 5, path 1 terms 3 to 5. The
canceller therefore takes one sample every two cycles and a beat every four. Edge 0 is the edge
at which the west input flop bank samples the transmit beat, and every later stage starts from
flops.

============= ============= ===============================================================
Edge, path 0  Edge, path 1  Work
============= ============= ===============================================================
0             0             input flop bank at the west edge, ENABLE, set-select and
                            COEF_VALID latched with the beat
1             2             I and Q squares registered in carry-save form
2             3             seven threshold flags registered (compared on the carry-save
                            pair, without a full sum), envelope registered
3             4             flags counted into the segment, which drives the coefficient
                            bank address, and the bank samples the read. t3 and m2
                            registered in carry-save form
4             5             coefficient word registered, terms 0 to 2 registered
5             6             terms 0 to 2 and their coefficients in the operand registers,
                            t5 registered in carry-save form
6             7             three products registered in carry-save form, terms 3 to 5
                            registered
7             8             partial sum with the rounding constant 2^17 registered, terms 3
                            to 5 and their coefficients in the operand registers
8             9             three products registered in carry-save form
9             10            full 41-bit sum registered
10            11            rounded and saturated to 16 bits. Path 0 is held at edge 10,
                            path 1 goes straight into the FIFO entry, which is written
                            with both estimates at edge 11
============= ============= ===============================================================

The FIFO looks up the entry for a receive beat in the cycle before the beat's sampling edge,
so an entry written at edge 11 serves a receive beat sampled at edge 12 or later. The estimate
latency is therefore 12 cycles, exactly the specification's limit, with nothing in hand. The
coefficient reads of one beat fall at edges 3 and 4, in consecutive cycles.

The tightest stages are the threshold compare into its flags and the count of the flags into
the coefficient bank's address pins, which have a cycle each. Their placed slack is watched in
every run.

The receive side is three flop banks at the east edge: the input bank samples the beat at its
edge 0, the subtract and saturate sit alone between the input and output banks, and the output
bank drives ``clean_tdata``. The cleaned beat appears two cycles after the receive beat, within
the four allowed.

Set select
----------

A set-select bit is latched with every beat at its edge 0 and travels with it down the
pipeline. It equals the active-bank pointer before that edge, and it selects both the
coefficient bank and that bank's threshold registers for the beat. The canceller keeps one copy
of the thresholds and shifts per coefficient bank, the threshold registers of that bank. A swap
therefore never splits a beat, or one sample of it, between two banks. A beat sampled at the
swap edge still uses the old bank and its threshold registers.

Beat counters and pairing
-------------------------

A transmit counter and a receive counter run from the end of a core reset until the next one.
The transmit counter counts every transmit beat taken, whether the canceller is enabled or not.
The receive counter starts with the first receive beat in the same cycle as, or after, the
first counted transmit beat, and then counts every receive beat. The first beat of each stream
is number 0. The same counters serve the canceller and the capture, so both pair beats in
exactly the same way.

The estimate of transmit beat k is subtracted from receive beat k + ALIGN (ALIGN = 0 to 31).
Because the counters ignore CTRL.ENABLE, one ALIGN value gives one alignment for the whole time
between core resets, however often the canceller is enabled. The phase of the two streams when
a core reset ends can move the start of the receive count by one beat, so ALIGN is calibrated
again after each core reset.

The FIFO has 32 entries of {transmit beat number, valid, estimate of both paths}, kept in push
order. The number is the transmit beat count, 16 bits wide. A processed beat pushes a valid
entry and an overrun beat pushes an invalid one, both 12 cycles after the beat is sampled. When
receive beat r arrives while the canceller is enabled, k = (r - ALIGN) mod 65,536. Entries are
discarded from the head while the head is older than k, which means that (k - number) mod 65,536
is 1 to 32,767. If the head then has number k and is valid, its estimate is subtracted and the
entry is popped. Otherwise the beat leaves uncorrected and the UNMATCHED counter increments. An
invalid head with number k stays in the FIFO, and the next receive beat discards it. One late
estimate or one overrun therefore costs one beat and never shifts later pairings. A receive beat
that arrives while enabled before the receive counter has started also leaves uncorrected and
counts as unmatched.

Pairing follows the rule that transmit beat k pairs with receive beat k + ALIGN exactly while
every waiting entry's number lies within 32,767 below or 32,768 above k. That covers a receive
stream that leads or trails its partners by up to 32,767 beats, for example after a pause of one
stream alone. A receive beat whose partner has not been processed yet, or has been dropped, then
finds no entry and leaves uncorrected. Beyond that range the 16-bit numbers wrap, so an entry can
look older or newer than it is.

Two more rules bound the FIFO. A push into a full FIFO overwrites the oldest entry, but a push
and a pop at one edge leave the number of entries unchanged, so nothing is dropped. Every cycle
with CTRL.ENABLE clear empties the entries that have landed, and an entry still in the pipeline
when ENABLE is set again lands normally.

FIFO depth example: with ALIGN = 31 receive beat r pairs with transmit beat r-31, and the
entries of transmit beats r-31 to r can all be waiting. Receive beat r arrives no earlier than
transmit beat r and less than one beat period (4.31 cycles) after it, so the entries of beats
r-1 and r are still inside the 12-cycle pipeline. At most 30 entries wait in the FIFO, which
leaves two entries for stream jitter.

Processing and overruns
-----------------------

A transmit beat is processed when CTRL.ENABLE is set in the cycle it is sampled and at least
four cycles have passed since the last processed beat. A beat that comes sooner is an overrun.
It is not processed, OVERRUN increments, and an invalid entry takes its number in the FIFO, so
its receive partner passes uncorrected. For example, beats sampled in cycles 0, 2 and 4 give a
processed beat, an overrun and a processed beat. The taps of the basis advance only with
processed beats. While the canceller is disabled nothing is processed, no overrun is counted
and every receive beat passes uncorrected without counting as unmatched.

Until the first swap after a core reset there are no coefficients (STATUS.COEF_VALID = 0). The
estimate is then zero, the entries are valid, and enabled receive beats are matched and leave
unchanged.

Adaptation
==========

Update sequence
---------------

A write of 1 to CTRL.START reaches the sequencer as a one-cycle pulse, one ``clk`` edge after the
core executes the write. The START takes effect at the edge that samples that pulse. It starts an
update when the sequencer was idle before that edge (STATUS.BUSY clear) and is ignored otherwise.
For an update that starts, that edge is called the START edge S below. BUSY sets and ABORTED
clears at S. The update runs these steps:

1. Snapshot of THR0 to THR6, SHIFT3 and SHIFT5 at S, used by the lanes, the solver and, after
   the swap, the canceller.
2. Capture, and in parallel the clearing of the ping-pong set that this update uses.
3. Accumulation of path 0 by the lane.
4. Solving of path 0 while the lane accumulates path 1. LAMBDA and PIVOT_FLOOR are sampled once,
   when this solve starts, and that one sample serves both paths.
5. Solving of path 1, once path 1 is accumulated and path 0 is solved.
6. Swap, then a guard of 15 cycles during which STATUS.BUSY stays set.

With one lane the overlap of step 4 with the accumulation of path 1 is what keeps the update
within its budget. The lane runs the 27 passes of path 0 and then the 27 passes of path 1 back to
back. It raises its path 0 signal in the cycle after the last sum of path 0 lands, and the
sequencer starts the solver at the next edge. The eight systems of path 0 take about 3,200
cycles, less than the 6,912 cycles of path 1's passes, so the solver then waits after path 0's
segment 7 until every lane is done.

The overlap never puts two users on one accumulator bank port. During it the lane reads and
writes only path 1's two banks of the set in use, the solver reads only path 0's two banks of
that set and keeps its working values in the four banks of the idle set, and the clearing has
ended before the first pass. The bank multiplexers are plain ORs of the users' requests, so
this separation is a rule of the sequencer and not of the multiplexers.

An update whose capture misses the start of its receive window is aborted in step 2 (see
Capture), and no later step runs. In revision 1.1 a write of 1 to CTRL.ABORT also ends step 2
in the same way (see Software abort). Revision 1.0 lacks that command.

The set alternates with each completed update and set 0 is the first after a core reset. Writes
to the thresholds and shifts that the core executes at S or later only affect a later update.
CTRL.ENABLE does not affect the update.

The solver copies LAMBDA and PIVOT_FLOOR at the first edge of its own clock, the edge after the
sequencer starts it, and uses the copies for all sixteen systems. Path 1 does not sample them
again. Let F be the edge that samples the last beat of the capture window at the pins (see
Capture). With one lane the capture ends at F + 2, the lane starts at F + 3, its last write of
path 0 lands at F + 6,929, the sequencer starts the solver at F + 6,930, and the copy is taken at
F + 6,931. A LAMBDA or PIVOT_FLOOR write that the core executes at F + 6,930 or earlier is used by
both paths of the running update. One that it executes at F + 6,931 or later is used by the next
update only. Measured from the sequencer's state changes, the copy came 7,986 cycles after S in
the testbench's ``workload`` run and 8,181 cycles after S in its ``worstcase`` run. The interface
specification gives the outcome as seen from AHB.

Capture
-------

The capture stores transmit beats k0 to k0+255 at addresses 0 to 255 of the transmit buffer and
receive beats k0+ALIGN to k0+ALIGN+255 at the same addresses of the receive buffer, with ALIGN
as it was at S. Transmit beat k0-1 is the first transmit beat that the pins sample at edge S+1
or later, so a beat sampled at S itself does not count, and k0 is the transmit beat after it.
Every beat counts, overruns included, and the capture waits as long as the streams are idle.
The two buffers hold one beat per address in the beat layout. Let E be the edge that samples
transmit beat k0-1 at the pins, and F the edge that samples the last of the 512 beats (the
later of transmit beat k0+255 and receive beat k0+ALIGN+255). The capture ends at F + 2.

The capture learns k0 from transmit beat k0-1, so the receive window can only be filled when
receive beat k0+ALIGN is sampled after E. In normal operation it comes at least ALIGN+1 beat
periods later. A receive stream that leads by more, for example after a wrong ALIGN, would miss
the start of the window. Without a check, a lead of d = 1 to 255 beats past k0+ALIGN would fill
addresses d to 255 and leave addresses 0 to d-1 with the previous burst, and the update would
complete on that mix. A larger lead would find no beat in the window until the 16-bit receive
count wraps, up to 65,536 beats (about 280,000 cycles) later, and then capture beats that have
nothing to do with the transmit burst.

The capture therefore tests the receive count against the window. Let R be the number of
receive beats counted at the pins up to and including edge E, which is also the number that the
next receive beat will carry. The update is aborted when::

    v = (R - k0 - ALIGN) mod 65536      is 1 to 32,767

that is, when receive beat k0+ALIGN was sampled at E or earlier and no more than 32,767 beats
ago. A receive beat k0+ALIGN sampled at E+1 or later gives v = 0 at the test and is stored at
address 0. The capture sees the counts of edge E through one register stage, so it raises its
abort pulse at E+2, and the sequencer returns to idle at E+3, the abort edge. The capture repeats
the comparison at every edge until the window starts, but only the first one can abort. From
v = 0, or from the lag half of the range, the count steps by one with every receive beat, and
beat k0+ALIGN is taken when it arrives.

With the trail T = (k0 + ALIGN - R) mod 65536, v = (65536 - T) mod 65536:

================= ================= ====================================================
v                 T                 Outcome
================= ================= ====================================================
0                 0                 the window starts with the next receive beat
1 to 32,767       65,535 to 32,769  abort
32,768            32,768            the capture waits for 32,768 more receive beats
32,769 to 65,535  32,767 to 1       the capture waits for T more receive beats
================= ================= ====================================================

A receive count that trails by 32,769 beats or more is thus taken as a lead and aborts, and a
trail of 32,768 does not.

The test compares two counts and nothing else. It cannot see a pause of the transmit stream
alone that leaves v at 0 or in the lag half, nor one that starts after E, and it sets no bound on
how long the capture waits. This is a known limitation of the block at this RTL freeze. The
interface specification lists those cases, their outcome and the recovery by software.

An abort ends the update at the abort edge. The sequencer returns to idle without accumulation,
solve, coefficient writes, swap or guard, the set is not toggled and UPDATES does not increment.
BUSY clears and the sticky STATUS.ABORTED bit sets at that one edge, and ABORTED clears at the
START edge of the next update or at a core reset. No register other than BUSY and ABORTED
changes. Two memories may have been written, neither visible at the ports: the clearing of the
set stops at the abort edge, and transmit beat k0 is stored at address 0 of the transmit buffer
when the pins sampled it at E+1. The next update clears its set and rewrites both buffers from
the start. A START that takes effect at the abort edge or before it is ignored, so ABORTED stays
set. A START that takes effect at E+4 or later starts the next update. The interface
specification gives the register timing as seen from AHB and the recovery by software.

Software abort
--------------

Revision 1.1 adds CTRL.ABORT so that software can end an update whose capture waits for a stream
that has stopped, without the core reset that revision 1.0 needs for it. A core reset clears
COEF_VALID, so the canceller would subtract nothing until the next swap, and ALIGN would have to
be calibrated again. The abort leaves both as they are.

A write of 1 to CTRL.ABORT reaches the capture as a one-cycle pulse, one ``clk`` edge after the
core executes the write, exactly as START reaches the sequencer. The edge that samples the pulse
is the ABORT edge A. When the capture is running before A, it stops at A and raises the same
abort pulse as for a missed window, and it raises no done pulse at that edge even when its last
beats have just been stored. The sequencer then returns to idle at A+1, the abort edge, as
above, with every consequence that the paragraph on aborts lists. The capture runs from the edge
after S until it ends at F + 2, so an ABORT stops the update when A lies between S + 2 and F + 2.
At any other edge the capture's clock is off or the capture is idle, and the pulse is lost. The
command cannot cut the accumulation, the solve, the coefficient writes, the swap or the guard.
None of them waits for the streams, so an update past its capture always ends by itself.

The ABORT acts only while the capture is busy. An abort pulse raised at an idle edge (F + 3, or
E + 3 after the capture's own abort, where the capture still has its clock) would be ignored by
the sequencer outside its capture step and then held by the stopped clock, and the next update
would abort one edge after its START. A missed window and an ABORT at the same edge give one
abort pulse. A START and an ABORT written together while BUSY is clear reach the block at the
same edge, S. The capture has not started there, so the ABORT is lost and the update runs. The
same write while the capture runs stops the update, since the START is ignored while BUSY is set.
The interface specification gives the register timing as seen from AHB.

The capture buffers may hold part of the burst after a software abort, and the clearing of the
set stops at the abort edge as for any abort. Neither is visible at the ports, and the next
update clears its set and rewrites both buffers from the start.

Accumulation
------------

For each path p the burst sample n is transmit beat n of path p (x) and receive beat n of
path p (y). Samples 0 and 1 only fill the taps, so samples 2 to 255 (254 per path) enter the
sums, each into segment s = seg(n) with the update's thresholds and shifts. Each segment has 27
complex entries:

============ ========================================== ========================
Entry        Product                                    Added
============ ========================================== ========================
0 to 20      G(i, j) = conj(phi_i) phi_j for i <= j,    rs(re, 12), rs(im, 12)
             row by row: (0,0) (0,1) .. (0,5) (1,1)
             .. (1,5) (2,2) .. (5,5)
21 to 26     p_i = conj(phi_i) y, i = 0 to 5            rs(re, 10), rs(im, 10)
============ ========================================== ========================

With a, b the real and imaginary parts of phi_i and c, d those of phi_j (or y), the product is
(ac + bd) + j(ad - bc). The estimate is phi^T c, so G c = p are the least-squares equations.
Solving with the plain outer product phi phi^H instead would fit the conjugate model.

Each part of an entry is a 32-bit two's-complement sum, and the word is {im[31:0], re[31:0]}.
The shifts are sized so that the sums can never wrap. A part of phi is at most 2^17 in
magnitude, so a real or imaginary part of a G product is at most 2^35 and at most 2^23 after the
shift by 12. With y at most 2^15, a p product part is at most 2^33, also 2^23 after the shift
by 10. The worst case, 254 products of 2^23 in one segment (a full-scale tone), sums to
2^31 - 2^24, inside the 32-bit range with 2^24 to spare. The model asserts on every partial
sum that none wraps. The shifts also fix the units: G entries are 2^18 times the Gram values of
the Q15 terms, and p entries 2^20 times.

Per path and set, bank A holds entries 0 to 13 at address {s, e} and bank B entries 14 to 26 at
{s, e-14}, both 7-bit addresses. Two paths, two sets and two banks give the eight accumulator
banks. Each update first writes zero to all 128 addresses of the four banks of its set, in
parallel, which takes 128 cycles under the capture. A set is therefore clean after power-up,
after scan shift and after a core reset that cut an update short.

A lane makes one pass over the burst per entry and adds that entry's product into address
{seg(n), e}. The lanes read both capture buffers every cycle and run in lockstep on one sample
index. Each lane has its own basis generator, whose history restarts with sample 0 of every
pass.

The read-modify-write is split in two cycles. In the cycle the bank word arrives, the low 16
bits of each part are added and registered with their carry. In the next cycle the high 16
bits are added with that carry and the whole word is written. Only the low adder follows the
bank's read data, so the loop through the macro is its clock to output, a mux and a 16-bit
adder into a flop. Neighbouring samples often share a segment, so a read can find two earlier
sums for its address still in flight: the one in its low half, and the one being written in
that cycle, for which the macro returns the old word. The lane forwards both, the newer one
first, which makes every sum equal to the sequential sum.

============= ================================================================ ============
ACC_LANES     Lane assignment                                                  Passes
============= ================================================================ ============
1 (built)     one lane does path 0, then path 1                                54
2             lane p does path p, bank A entries then bank B                   27
4             two lanes per path, one per bank                                 14
============= ================================================================ ============

A value of 3 brings no speed with this bank layout and is not used. The block is built with one
lane, because the first synthesis gave 98,226 cells with one lane, 117,389 with two and
155,877 with four. All three are far above the planned size of about 50,000 cells, so the
smallest was taken. A pass takes 256 cycles, so one lane needs 54 x 256 = 13,824 cycles for
the accumulation, twice the time of two lanes. The update cycle budget shows how the limit
follows the lane count and how the overlapped solve meets it.

Only ``ACC_LANES`` = 1 is built and verified, and only it is taken through sign-off. The
testbench, the mutants, synthesis and the flow all use it. The RTL still takes 2 and 4, but no run has checked either, and neither
would meet its update limit with the present sequencing (see Update cycle budget).

Solver number format
--------------------

The solver uses the IEEE binary32 layout with round to nearest even. A result whose magnitude
after rounding, with unbounded exponent, is below 2^-126 becomes +0, so no subnormal exists.
Overflow saturates to the largest finite value, and neither NaN nor infinity can arise. In the
steps below f() is that rounding of an exact result. The operations are add, subtract,
multiply, reciprocal f(1/x), integer to float f(n), and power-of-two scaling, which changes the
exponent exactly and then applies f for flush and saturation. The complex operations are::

    cmul(a, b)  = ( f(f(ar*br) - f(ai*bi)), f(f(ar*bi) + f(ai*br)) )
    cmulc(a, b) = a conj(b) = ( f(f(ar*br) + f(ai*bi)), f(f(ai*br) - f(ar*bi)) )
    csub(a, b)  = ( f(ar - br), f(ai - bi) )
    rmul(r, a)  = ( f(r*ar), f(r*ai) )

The RTL and the reference model agree bit for bit, so every rounding below happens exactly once
and in exactly this order.

Solving one segment
-------------------

Path 0 is solved first, then path 1, each for segments 0 to 7 in order. A path carries the
previous segment's result ``prev`` and a flag ``have_prev``, clear at the start of the path.
LAMBDA and PIVOT_FLOOR are binary32 values in G-entry units.

1. **Load.** Convert every part of the 27 entries of segment s from integer to float. A[i][j] is
   G(i, j) for i <= j, and b[i] is p_i. The diagonal keeps its real part only. If the
   unpenalised first entry A00.re is not above PIVOT_FLOOR, the segment is singular and steps
   2 to 4 are skipped. An empty segment has A00.re = 0, so it is singular here.

2. **Penalty.** Only when ``have_prev`` is set. First move ``prev`` to the scaling of segment s,
   giving c'::

       c'[k] = prev[k]                                  k = 1, 2, 4, 5
       c'[0] = prev[0] * 2^(S3[s-1] - S3[s])            per part
       c'[3] = prev[3] * 2^(S5[s-1] - S5[s])            per part

   Then add the penalty for the boundary at threshold THR[s-1]::

       T  = f(THR[s-1])
       w0 = T * 2^(S3[s] - 15)
       w3 = f(T*T) * 2^(S5[s] - 30)
       l0 = f(LAMBDA*w0)
       l3 = f(LAMBDA*w3)
       A00.re = f(A00.re + f(l0*w0))
       A03.re = f(A03.re + f(l0*w3))
       A33.re = f(A33.re + f(l3*w3))
       Akk.re = f(Akk.re + LAMBDA)                       k = 1, 2, 4, 5
       jr = f(f(w0*c'0.re) + f(w3*c'3.re))
       ji = f(f(w0*c'0.im) + f(w3*c'3.im))
       b0 = ( f(b0.re + f(l0*jr)), f(b0.im + f(l0*ji)) )
       b3 = ( f(b3.re + f(l3*jr)), f(b3.im + f(l3*ji)) )
       bk = ( f(bk.re + f(LAMBDA*c'k.re)), f(bk.im + f(LAMBDA*c'k.im)) )   k = 1, 2, 4, 5

   The lower triangle is then filled as the conjugate of the upper one, so A30 = conj(A03)
   includes the penalty.

3. **Factor.** LDL^H with V = L D, for j = 0 to 5::

       d = A[j][j].re
       for k = 0 .. j-1:  d = f(d - f(f(V[j][k].re*L[j][k].re) + f(V[j][k].im*L[j][k].im)))
       if not (d > PIVOT_FLOOR):
           if j == 0: the segment is singular, stop
           else:      R[j] = +0
       else:
           R[j] = f(1/d)
       for i = j+1 .. 5:
           v = A[i][j]
           for k = 0 .. j-1:  v = csub(v, cmulc(L[i][k], V[j][k]))
           V[i][j] = v
           L[i][j] = rmul(R[j], v)

4. **Substitute.** When the factorization completed::

       forward, i = 0 .. 5:
           z = b[i]
           for k = 0 .. i-1:  z = csub(z, cmul(L[i][k], Z[k]))
           Z[i] = z
       scale, i = 0 .. 5:
           Y[i] = rmul(R[i], Z[i])
       backward, i = 5 down to 0:
           c = Y[i]
           for k = i+1 .. 5:  c = csub(c, cmulc(C[k], L[k][i]))
           C[i] = c

   and the result of the segment is C.

   A weak pivot after the first (R[j] = +0) drops term j. Its column of L is zero, so C[j] = 0
   and the other terms are solved without it. The delayed fifth-order sums of a segment are
   often little more than rounding noise at normal signal levels, and failing the whole
   segment on them would throw away a good third-order model. Only the first pivot decides
   whether a segment is singular.

5. **Singular and empty segments.** A segment that fails the test of step 1, or whose
   penalised first pivot fails in step 3, sets its bit {p, s} in SINGULAR. Its result is c'
   when ``have_prev`` is set, and otherwise it stays open for the back-fill. The test of step 1
   comes before the penalty because the penalty alone would lift the first pivot of an empty
   segment above the floor, and the segment would then be solved from the penalty and lose its
   fifth-order tap-n term to a weak pivot.

6. **First valid segment.** When segment s is the first of the path with a result and s > 0,
   every earlier segment k takes that result moved to its own scaling (c[0] times
   2^(S3[s] - S3[k]), c[3] times 2^(S5[s] - S5[k]), the other terms unchanged). Whenever a
   segment has a result, ``prev`` becomes that result and ``have_prev`` is set. When no segment
   of the path has a result, all its coefficients are zero.

7. **Output.** Each part becomes q = sat(rne(c * 2^16), 20), with rne rounding half to even,
   and the word is written to address {p, s} of the shadow bank.

The factor 2^16 follows from the units. G entries carry 2^18 and p entries 2^20, so the float
result is 4 times the true coefficient, and the Q.18 part is that result times 2^16.

Continuity penalty
------------------

The penalty keeps the piecewise model continuous where the envelope crosses a threshold. At
envelope m = T (Q15) the two tap-n terms of segment s are x T 2^(S3[s]-15) and
x T^2 2^(S5[s]-30), so the jump of the estimate across the boundary is x (w0 dc0 + w3 dc3),
with dc the difference between the coefficients of the two segments in the scaling of segment s.
The penalty ``LAMBDA |w0 dc0 + w3 dc3|^2`` is the rank-one term LAMBDA w w^H on the tap-n pair, with
w = (w0, w3). A model that is exactly continuous at the threshold, for example (a, 0) below and
(a - bT, b) above, costs nothing however large LAMBDA is. The delayed taps see the same
coefficients in both segments when the model is continuous, so their penalty is the plain
identity.

Two details keep the penalty right. The previous segment's coefficients are moved to the
current segment's scaling first, because a tap-n coefficient stored with shift S3[s-1] means
2^(S3[s-1]-S3[s]) times as much in segment s. Without that step the penalty would pull toward
the wrong value and an empty segment would copy a wrongly scaled one. Also, the first valid
segment has no penalty. Penalizing it against zero would pull every later segment toward zero
through the chain, so the chain starts with the segment after it and the back-fill gives the
earlier empty or singular segments the first valid result.

Error bound of a tied segment
-----------------------------

The testbench and the model tests check the penalty by injecting PIM from known coefficients
and reading back what the solver made of one burst. The check needs a bound on each
coefficient's error that a wrong penalty exceeds and the rounding noise of a right one does not.
We derive it for the first valid segment of a path, which is a plain fit, and for the segment
after it, which the penalty ties to the first.

In the solver's float units the sums of segment s are p = G c* + v, where c* are the injected
coefficients (the Q.18 words times 2^-16). The error v collects the receive error of each sample,
with variance sigma^2 per part (1/12 for the rounding of the injected estimate to 16 bits, plus
any added noise), and the fixed shifts of 12 and 10 that round every G and p product (1/12 per
part and product). With n samples in the segment its covariance is at most::

    S = (2 sigma^2 / 256) G + (2 n / 12) (1 + |c*|^2) I

A plain fit has the error e = G^-1 v with covariance C = G^-1 S G^-1. A penalised segment solves
(G + P) c = p + P D c_prev, where D moves the previous result to the current scaling (2^(S3[s-1] -
S3[s]) on term 0, 2^(S5[s-1] - S5[s]) on term 3). With M = (G + P)^-1 and K = M P D its error is::

    e = M v + K e_prev + M P (D c*_prev - c*)

The first two terms come from different samples and are independent, so C = M S M + K C_prev
K^H. The last term is the pull of the penalty towards the previous segment. It vanishes for a
model that is exactly continuous at the threshold, but the injected words are rounded to 20 bits
in their own segment's scaling, which leaves a small jump. The bound on term k in natural units
is::

    ( |(M P (D c*_prev - c*))_k| + 4 sqrt(C_kk) ) 2^(shift - 2) + sqrt(2) 2^(shift - 18)

with shift the term's segment shift, or 0 for a delayed term. A circular complex Gaussian error
exceeds four standard deviations with probability e^-16, about 1e-7. The last part allows half a
stored LSB per part twice, for the injected word and for the solved one. The rounding inside the
binary32 solve is left out, and the seeded runs below show it to be small against the bound.

For the testbench's ``continuity`` cases at LAMBDA = 1e9 the bound of path 0 comes to the
following share of each term (model test, seed 0). The pull is about 1e-4 on term 0 of segment 2,
where the shifts 4 and 1 meet.

============================== ======= ======= ======= ======= ======= =======
Segment                        Term 0  Term 1  Term 2  Term 3  Term 4  Term 5
============================== ======= ======= ======= ======= ======= =======
1, first valid below THR1      0.39%   0.38%   1.3%    5.2%    3.0%    5.1%
2, tied to segment 1           0.24%   0.38%   1.3%    0.80%   3.0%    5.1%
7, tied to segment 6           0.41%   0.38%   1.3%    1.5%    3.0%    5.1%
============================== ======= ======= ======= ======= ======= =======

The tie lowers the bound of the tap-n terms, and the delayed terms, which the penalty holds to
the previous segment, keep that segment's bound. The model test
``test_tied_segments_stay_within_their_bounds`` solves both cases on 30 seeds and both path
models, 60 bursts a case, and the largest error was 0.67 of its bound for segments 1 and 2 and
0.53 for segments 6 and 7. The testbench's ``continuity`` run reached at most 0.45 on its seeds 1
to 6. The model test ``test_bound_fails_a_solver_that_skips_the_rescaling`` shows the bound
failing a solver that penalises without moving the previous result to the current scaling.

Solver program
--------------

The solver runs the steps above as a fixed program. Every slot of two cycles starts one complex
operation to two binary32 lanes, one for the real and one for the imaginary part. Each lane has
a multiplier and one adder, which forms the product sum in even cycles and the accumulation in
odd cycles, and a shared reciprocal unit serves the pivots. The program has 186 slots (372
cycles), and its last result is written 386 cycles after the first slot starts. It was placed by
a list scheduler that checks every read against the pipeline latencies, so the solver has no
scoreboard, and any change to a latency needs a new program. The scheduler and the script that
writes the program into ``rtl/solver.sv`` are in ``tools/solver_program``.

The working values (V, L, b, the previous result, the pivots, the reciprocals and the penalty
scalars) live in the four banks of the idle accumulator set, the set that the update being
solved did not use. Every write goes to all four banks, so they hold identical copies and give
four reads per cycle: two operands, the value being accumulated, and a pivot or an output word.
A read of the word being written in the same cycle returns the old data, and the program allows
for that. The accumulated sums are read from the set in use at the point where an operation
first needs them. Nothing else uses the idle set while the solver runs, and the next update
clears it before its lanes accumulate, because it becomes that update's set. The solver
therefore never clears or restores it. Its scratch and coefficient accesses are gated with its
clock enable at the top, because its outputs keep their last values while its clock is stopped.

A segment starts with seven cycles that convert its first entry for the singular test of step 1,
overlapped with the output of the previous segment's words. A segment that is solved runs the
whole program, and a failing first pivot ends it early while the operations already started
drain. A singular segment after a valid one runs only the two slots that convert c'. Each output
word takes six reads, the conversion to fixed point and one write, and the back-fill writes
every earlier word of the path in turn. A solved segment takes about 400 cycles, so sixteen
solved systems take about 6,400.

Swap
----

The swap takes place at one clock edge, the swap edge. At that edge the active-bank pointer
flips, the canceller loads the update's snapshot of thresholds and shifts into the threshold
registers of the new active bank, STATUS.COEF_VALID is set, STATUS.UPDATES increments and
STATUS.SET toggles. SET then names the ping-pong set of the next update. It starts at 0 and
toggles with ACTIVE_BANK, so once BUSY is clear the two are equal.

STATUS.BUSY stays set for the 15 cycles after the swap edge and clears at the 15th edge after
it. A START that takes effect at that edge or earlier is ignored, and the first START that can
start an update takes effect at the 16th edge after the swap edge. Every beat that carries the
old set-select leaves the canceller within 12 cycles of the swap, so it finishes with its own
bank and thresholds before the next update can change either, and the solver never writes a
bank that was active less than 16 cycles earlier.

Update cycle budget
-------------------

The update time runs from the START edge to the swap edge. The specification's limit of 13,999
cycles for one full two-path update assumes two lanes, which absorb one captured sample per
path every 28 cycles, so 256 x 28 = 7,168 cycles of it are accumulation. The specification lets
the update time follow the lane count. With one lane its 28 cycles per sample and path become
56 per sample, 256 x 56 = 14,336 cycles of accumulation, and the limit for the block as built is
13,999 - 7,168 + 14,336 = 21,167 cycles. The 28 cycles are the specification's figure and set
only the limit. The lane itself spends 27 cycles per sample and path (27 passes of 256 cycles),
6,912 cycles per path and 13,839 for both with 15 cycles of pipeline fill, 497 cycles inside
that allowance.

The limit is a bound for normal operation. It holds when the streams meet these conditions:

- From S until the capture ends, both streams run without a pause at the sample rate of
  245.76 MS/s or faster, one beat every 1.0604 GHz / 245.76 MHz = 4.315 cycles on average.
- Receive beat n is sampled at the pins no later than one beat period after transmit beat n.
  Both streams running without a pause of either since the end of the last core reset give
  this, because the receive count starts with the first receive beat at or after the first
  transmit beat.

The block does not bound the update time outside these conditions. Every beat by which the
receive stream trails further adds one beat period (4.315 cycles) to the capture, and a pause of
both streams during the capture adds its length. A receive stream that trails by about 665
beats more than the second condition allows takes the update past the limit. The capture
neither aborts nor times out by itself in these cases (revision 1.1 lets software stop it with
CTRL.ABORT), as the interface specification describes under Cases that the test does not catch.

The bound below is for one lane, ALIGN = 31 and all 16 systems solved, which is the worst case
under the conditions.

========================== ========================================== ============= =============
Step (one lane)            Basis of the bound                         Bound         ``worstcase``
                                                                                    run
========================== ========================================== ============= =============
capture, S to its end      up to 289 beat periods and 2 cycles        1,250         1,252
clearing                   128 writes, under the capture              hidden        hidden
lane start                 one cycle after the capture                1             1
path 0 accumulation, to    27 passes of 256 samples, 15 of fill       6,927         6,927
the solver start
path 1 accumulation,       27 passes of 256 samples, longer than      6,912         6,912
path 0 solved alongside    path 0's 8 systems of about 400 cycles
path 1 solve, to the swap  8 systems of about 400 cycles              about 3,200   3,200
edge
total                                                                 about 18,300  18,292
========================== ========================================== ============= =============

The capture bound counts at most one beat period from S to transmit beat k0-1, 256 + 31 more to
receive beat k0+286, less than one for the phase of the receive stream, and the two cycles from
F to the end of the capture. Without the overlap the path 0 solve would add its 3,200 cycles and
the total would be about 21,500, over the limit.

The ``worstcase`` run replays a model case with ALIGN = 31, beats 4 or 5 cycles apart (4.31 on
average), every receive beat in the cycle of its transmit beat, and all 16 systems solved. Its
step figures were taken from the sequencer's state changes. The testbench stops both streams
before it writes START and restarts them when the write completes, so transmit beat k0-1 came 12
cycles after S rather than within one beat period, which shows in the capture row.

The testbench's figure ``bench_max_update_cycles`` is the larger of the ``FIGURE update_cycles``
lines of its ``workload`` and ``worstcase`` runs. Both print it for their first update only, and
both meet the conditions above. The bench knows the START only to within its AHB transfer, so it
prints the upper end: 18,329 cycles in ``worstcase`` (18,292 by the sequencer) and 17,370 in
``workload`` (17,333), which leaves 2,838 cycles (13%) under the limit. The other updates of the
bench print no figure, and a run whose streams break the conditions must not print one either.

With two lanes both paths are accumulated after 27 x 256 + 15 = 6,927 cycles and the solve of 16
systems follows without overlap, so the worst case is about 14,600 cycles, over the two-lane
limit of 13,999. With four lanes the accumulation takes 14 x 256 + 15 = 3,599 cycles. The
same rule gives a four-lane limit of 13,999 - 7,168 + 14 x 256 = 10,415 cycles, and the update
takes about 1,250 + 3,599 + 6,400 = 11,250. In both cases the two paths finish accumulating in
the same cycle, so the solver has nothing to overlap. The sequencer starts the solver only when
every lane of path 0 has signalled (both lanes of path 0 with four) and moves to path 1 only
when every lane is done, so the ordering holds, but the time does not. Either lane count would
need a sequence that finishes path 0 first. One example is to let the lanes share path 0's
passes and then path 1's, about 11,650 cycles with two lanes. That needs lanes that reach the
banks of both paths, which the bank multiplexers fix at elaboration today, or else a faster
solve. It would also need its own synthesis, testbench runs and sign-off.

Throughput
==========

The canceller takes one sample every two cycles, so it processes a beat every four cycles.
The streams average one beat every 4.315 cycles, which leaves 7% of headroom. The workload run
of the testbench feeds beats exactly four cycles apart and measures 2.0 cycles per cleaned
sample. The single lane spends 54 cycles per captured beat, 27 for each path. The next update
can take effect 16 edges after the swap edge, and software must first see BUSY clear and write
START, a read of about 16 cycles and a write of about 21. Updates can therefore follow each other
about once per 18,350 cycles (17 us) in the worst case of the update cycle budget.

Cancellation depth
==================

The cancellation depth is the PIM power in the receive input over the PIM power left in the
cleaned output, with the receive noise taken out, after one update on the workload signal with
PIM injected from known coefficients. The specification requires at least 25 dB on each path
after one update. The figure holds for the workload signal below, which the model generates
from a seed, and is not claimed for other signals or settings.

=================== ===========================================================================
Item                Workload signal
=================== ===========================================================================
transmit            per path, nine equal tones with random phases on distinct random bins from
                    -40 to 40 of a 256-point grid over the sample rate (up to 38.4 MHz from the
                    carrier), so the stream repeats every 256 beats. Envelope peak -4 dBFS, mean
                    power -10 to -12.5 dBFS.
PIM                 x|x|^2 and x|x|^4 at taps n, n-1 and n-2, with x in full-scale units and
                    the coefficients below in every segment, 31 to 35 dB below the transmit
                    power
receive             PIM of transmit beat r - ALIGN plus complex Gaussian noise at -85 dBFS,
                    rounded to 16 bits
THR0 to THR6        envelope powers of -40, -35, -30, -25, -17, -12 and -8 dBFS (3, 10, 33,
                    104, 654, 2068 and 5193)
SHIFT3, SHIFT5      the largest shifts that never saturate a tap-n term, 0x157AEFFF and
                    0x08BFFFFF
LAMBDA, PIVOT_FLOOR 4.0 and 16.0
ALIGN               5
=================== ===========================================================================

======= ============== ============== ============== ============== ============== ======
Path    x|x|^2, n      x|x|^2, n-1    x|x|^2, n-2    x|x|^4, n      x|x|^4, n-1    x|x|^4,
                                                                                   n-2
======= ============== ============== ============== ============== ============== ======
0       0.12+0.06j     -0.018+0.012j  0.006-0.003j   -0.048+0.024j  0.003j         0
1       -0.09+0.12j    0.018+0.012j   -0.006j        0.036-0.018j   -0.003+0.0018j 0
======= ============== ============== ============== ============== ============== ======

The model test below draws the tones, phases and noise from seeds 1 to 8, and the testbench's
``workload`` case uses seed 1 with its capture starting at transmit beat 17.

=================================================== =================================
Measurement                                         Depth
=================================================== =================================
model test ``test_update_depth_on_the_workload``,   37.3 dB
smallest of eight seeds and both paths
model, on the bench case of the ``workload`` run    43.8 dB path 0, 48.4 dB path 1
testbench ``workload`` run, receive power over      39.4 dB path 0, 41.2 dB path 1
cleaned power
=================================================== =================================

The ``workload`` run replays the bench case and checks every cleaned beat against the model
bit for bit, so it reaches the model's depth. The testbench cannot take the noise out of that
case, so it checks the receive power over the cleaned power, a lower bound of the depth,
against 25 dB. The ``worstcase`` run does the same on its own case, and the ``stream``, ``swap``,
``core_reset``, ``singular`` and ``continuity`` runs check their own depth against 25 dB as well.

Clocks, resets and crossings
============================

Clocks
------

========== ======== ================================ ====================================
Clock      Period   Domain                           Notes
========== ======== ================================ ====================================
``clk``    943 ps   everything except ``ahb_if``     SS, 0.63 V, 100 C
``hclk``   2.5 ns   ``ahb_if``                       asynchronous to ``clk``
both       10 ns    scan shift mode ``shift``        ``scan_en`` high
========== ======== ================================ ====================================

``hclk`` runs at 2.5 ns. Other periods are outside this specification.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Every path between the two
clocks is limited to one core period (943 ps) of delay and carries no other exception.

The port budgets leave the following time inside the block, after 30 ps of uncertainty:

============================ =============== ======================================
Interface                    External delay  Left inside the block
============================ =============== ======================================
transmit in                  425 ps          488 ps to the west flop bank
receive in                   615 ps          298 ps to the east flop bank
cleaned receive out          615 ps          298 ps from the east flop bank
AHB in and out               1.25 ns         1,220 ps
============================ =============== ======================================

The receive and output budgets are about a third of a cycle, which is why the subtract and
saturate sit alone between flop banks right at the east edge. The port flop banks on each edge
are balanced to within 30 ps of their mean clock arrival.

AHB crossing
------------

Every register lives in the ``clk`` domain except those of ``ahb_if``. An AHB access crosses by
a four-phase request and acknowledge handshake. ``ahb_if`` holds the address, direction and write
data and raises ``req``. ``regs`` synchronizes ``req`` with two flops, acts on its rising edge,
executes the access, holds the read data and response, and raises ``ack``. ``ahb_if``
synchronizes ``ack`` with two flops, completes the transfer and drops ``req``, and ``regs`` drops
``ack`` when it sees ``req`` fall.

The held fields on both sides are never reset. They load only while request and acknowledge are
both low, so a reset on one side never changes a field while the other side may still be using
it. The history of the request edge detector resets high, so a request that is still high when a
core reset ends is not taken as a new one.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous at the pins. Each passes two flops in its own domain
and then acts as a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
``ahb_if`` also receives the core reset through two ``hclk`` flops.

A core reset alone returns every ``clk`` register to its reset value, clears the beat counters,
the FIFO and the canceller's taps, and abandons any update. The memories keep their contents.
One register breaks that rule. The last-term flag of the solver's output pipeline (``out_last``)
is left out of the reset and holds through it, and the solver's clock stops after it. A
coefficient word in its last five cycles when the reset comes is therefore still written once,
at the next solver start. The write goes to the shadow bank, which reads back as zero until a
swap has made it active, and the same update writes every word of that bank again before its
swap. At the ports it can only take one cycle of the shadow bank from a readback, which the
readback's wait of up to two ``clk`` cycles for its bank allows for. The mutant proofs
(``make mutant-proofs``) show the write as a counterexample after a reset of 43 cycles.
While it lasts, stream beats are ignored, ``clean_tvalid`` is low, and every AHB access ends with
ERROR. An AHB reset alone returns only ``ahb_if`` to its idle state, and the canceller, the
registers and a running update carry on. A write that it cuts short is executed whole or not at
all. The interface specification gives the cycles at which each reset ends and the outcome of
a transfer that a reset cuts.

Both resets have a minimum length of 16 ``hclk`` cycles (40 ns, 42 ``clk`` cycles) with both
clocks running. The longest chain that a core reset must clear is its crossing into ``hclk`` (up
to four ``clk`` and two ``hclk`` periods, 8.8 ns, with the pin path), the two-cycle ERROR of an
outstanding access, and the fall of ``req`` back through the core's synchronizer (up to three
``clk`` cycles, about one ``hclk`` cycle). That is about seven ``hclk`` cycles, and 16 leaves more
than twice that. The ``clk`` side of 42 cycles also covers the 12-cycle canceller pipeline.

No legal stimulus can therefore leave ``req`` high when the core leaves reset. After that chain
``req`` stays low for the rest of the reset, and the release reaches ``ahb_if`` two ``hclk`` flops
after the core, so the core is out of reset and has seen ``req`` low before a new request can
rise. The reset-high history of the request edge detector guards that case all the same. The
testbench reaches it only in its ``registers`` run, with a core reset of one ``clk`` cycle in the
middle of a write. That stimulus is outside the specification. The minimum-length resets in
each cycle of a write and a read are in the ``reset_ahb`` run.

Clock gates
-----------

The capture unit, the lanes and the solver each sit behind a ``clk_gate`` (ICGx1_ASAP7_75t_R).
The functional enable is the unit's running state OR the core reset, because a unit whose clock
is off would otherwise never see its synchronous reset at power-up. A unit also keeps its clock
for the cycle after its done or abort pulse, so that the pulse clears. The test enable of every gate is
``scan_en``. The SRAM macros run on the free ``clk``.

Memories
========

=========================== ================== ===== =============== ========= ===========
Use                         Macro              Count Size (um)       Area      Power, each
=========================== ================== ===== =============== ========= ===========
accumulator banks, 1R1W     fakeregfile_128x64 8     8.36 x 33.60    2,247 um2 2.5 mW
coefficient banks           fakeram7_64x256    2     33.25 x 46.80   3,112 um2 4.0 mW
capture buffers             fakeram_256x64     2     16.72 x 42.00   1,404 um2 2.5 mW
total                                          12                    6,764 um2 33 mW
=========================== ================== ===== =============== ========= ===========

Read data appears after the edge that samples the read and holds until the next read. A read
and a write of one address in the same cycle return the old data. The behavioural models carry
the kit's pin names, and the write mask of the accumulator banks is tied to all ones. The macros
have typical Liberty only, so they are timed with a 10% derate and every figure that rests on
them (access times, the accumulator loop, macro power and IR drop) is an estimate.

The macros have their pins on one vertical edge on M4 and block M1 to M4. A coefficient bank is
single ported. Per bank and cycle the canceller read (active bank) wins over the solver write
(shadow bank), which wins over an AHB readback. The canceller reads at most two of every four
cycles, and its two reads of a beat are in consecutive cycles, so a readback of the active
bank waits at most two cycles. The solver writes at most one word in six cycles, so a readback
of the shadow bank waits at most one.

Floorplan
=========

Core size
---------

The outline is a rectangle 1.5 times as tall as wide at 54% utilization, counting standard
cells, taps and macros over the core area. From the plan's first estimate:

============================================= =========== =========
Item                                          Count       Area
============================================= =========== =========
logic cells at 0.09 um2                       45,000      4,050 um2
scan flops at 0.36 um2 (SDFHx1)               7,000       2,520 um2
clock tree and repair, 20% of the above                   1,314 um2
standard cells                                            7,884 um2
macros                                        12          6,764 um2
taps, one per 25 um of row plus end caps                  160 um2
total                                                     14,808 um2
core at 54%                                               27,420 um2
============================================= =========== =========

With width W and height 1.5 W, W = sqrt(27,420 / 1.5) = 135.2 um, so the core is about
135 x 203 um. The repair share is large because every driven macro input needs about 55 ps of
hold. The accumulator banks have 80 driven inputs each (the mask is tied),
the coefficient banks 264 and the capture buffers 74, 1,316 in all, and at five BUFx2 each
(0.073 um2) that is 6,580 buffers and 480 um2. The figures here only set the first floorplans. Note that the first synthesis with one lane
gave about 10,100 um2 of logic, against the 6,570 um2 of logic cells and scan flops estimated
here, mostly because the multipliers take more cells than planned.

The outline was fixed at RTL freeze from the measured area of run full_head: 12,395 um2 of
standard cells (after routing, without fill and decap), 172 um2 of taps and 6,764 um2 of
macros, 19,331 um2 in all. At 54% the core takes 35,798 um2. The 1.5:1 ratio applies to the
die, which is the block's outline, and the core keeps a margin m = 2.16 um (eight rows) on every
side. With the die W wide, (W - 2m)(1.5 W - 2m) = 35,798 um2 gives W = 158.1 um. The core width
is rounded to the 0.054 um site and its height to the 0.27 um row:

======================= ====================== ====================
Item                    Core                   Die
======================= ====================== ====================
width                   153.792 um             158.112 um
height                  232.740 um (862 rows)  237.060 um
area                    35,794 um2             37,482 um2
======================= ====================== ====================

The die is 1.4993 times as tall as wide. The floorplan script computes these from the frozen
area, so the outline no longer follows the synthesized cell area.

Regions
-------

Data flows from west to east through the middle of the die, and the adaptation engine sits
above it.

============== =============================================================================
Region         Contents
============== =============================================================================
west, middle   transmit flop bank and the canceller's basis generator
centre         both coefficient banks side by side, pins facing the multipliers in a 27 um
               channel between them
east, middle   estimate FIFO, receive flop bank, subtract and saturate, output flop bank
north band     transmit capture buffer in the north-west corner and receive capture buffer in
               the north-east corner, pins facing inwards. Between them each path's four
               accumulator banks form two facing columns (bank A and bank B) around that
               path's lane, set 0 above set 1, with the two paths back to back in the middle
south band     ``regs``, ``ahb_if`` and the reset synchronizers, near the south pins
============== =============================================================================

Macros keep R0 or MY so their
M4 pins stay on a vertical edge, and they sit on the site grid in x and on the M4 track pitch in
y. The streams' pins occupy the middle third of the west and east edges, level with the
datapath.

Halos and channels
------------------

Every macro has a 1.5 um halo on all four sides, which keeps standard cells clear of the macro
edge and its pin access on M4. The halos take about 1,950 um2 (1,080 for the accumulator banks,
500 for the coefficient banks and 370 for the capture buffers). That leaves
27,420 - 6,764 - 1,950 = 18,700 um2 for 7,884 um2 of cells, a local density of about 42%.

The hold buffers sit just outside the halo on the pin side. A coefficient bank needs about
96 um2 of them along its 46.8 um pin edge, a band of about 4 um at 50% density, so the 27 um
channel between the two banks keeps about 16 um for the multipliers after both halos and
bands. An accumulator bank needs about 29 um2 along 33.6 um, a band of under 2 um.

The north band sets the narrowest core that works. Its width holds two capture buffers, four
accumulator bank columns and four equal channels, and each channel needs at least 14 um of
rows (narrower row pieces get no tap and are removed) plus two halos, 17 um. The core must
therefore be at least 2 x 16.72 + 4 x 8.36 + 4 x 17 = 134.9 um wide, just under the 135.2 um of
the estimate. A smaller measured area must not shrink the width below that, and the floorplan
stops with an error if it would. In height, the two rows of accumulator banks take 67.2 um from
the top, the coefficient banks (46.8 um) are centred in the 135 um below, and about 44 um
remain under them for the south band.

Pins
----

Transmit (65 pins) is on the west edge and receive and cleaned output (130 pins) on the east
edge, on M4. The AHB, clocks, resets and scan (111 pins) are on the south edge on M5. At the
48 nm pitch of M4 and M5 an edge has thousands of tracks, so pin density constrains nothing,
and the pins are ordered to match the flop banks behind them.

Power grid and IR drop
======================

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 rails, straps on M5, M6
and M7, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The macros' M4 power
straps are joined from M5 straps of their own.

================ ============ ======== ============================================================
Layer            Direction    Width    Pitch (one VDD and one VSS strap in each)
================ ============ ======== ============================================================
M1 rails         horizontal   0.018 um every row edge, VDD and VSS alternating
M5               vertical     0.12 um  5.4 um over the rows, 2.7 um over each macro from its origin,
                                       and a pair outside every macro halo that faces rows
M6               horizontal   0.288 um 2.7 um
M7               vertical     0.544 um 10.8 um
M8               horizontal   1.6 um   21.6 um
M9 (pins)        vertical     1.6 um   21.6 um
================ ============ ======== ============================================================

The static IR drop limit is 3% of the supply on each rail, about 19 mV at 0.63 V. Sign-off
reads it at the typical corner with typical power, where 3% of 0.7 V is 21 mV. The block is
built flat, so the whole budget belongs to it, from the M9 pins to the cells, and the chip level
carries its own share above the pins. The macro powers are the specification's: 2.5 mW per
accumulator bank and capture buffer and 4 mW per coefficient bank, 33 mW together (about 52 mA
at 0.63 V). Sign-off adds them to the macros' own Liberty power. The logic power comes from the
activity of the testbench's workload run.

The rows set the M5 pitch. In the workload of run full_head the logic drew 27 mW, 0.7 uW/um2
on average and 6.3 uW/um2 in the densest 5.4 um square, which is 9 uA/um2 at 0.7 V. A VDD rail
feeds the 0.54 um band of the two rows beside it, so it carries up to J = 4.9 uA per um of
length. Fed from straps at both ends, a rail drops J R P^2/8 midway between straps P apart,
with R = 70 ohm/um for the 18 nm rail, and the cuts of each strap's stack down to the rail (two
V1, two V2, two V3 and one V4 cut, 37 ohm) carry J P. At P = 5.4 um that is 1.3 mV along the
rail and 1.0 mV in the stack, a third of a percent. At 10.8 um it would be 5.0 + 2.0 mV, a
whole percent, so M5 stays at 5.4 um. Core straps stop at a macro's halo, which left row pieces
of up to 3.9 um fed from one end only, so each halo edge that faces rows gets its own strap
pair 0.2 um outside it (unless a core strap already stands within 0.6 um).

The accumulator banks set the grid above M5. Each draws 8.3 mW in sign-off's power, 11.9 mA on
281 um2, nearly five times the densest logic. Its current climbs through the cuts where M5
crosses its M4 straps and where M6 crosses M5. With M5 and M6 both at 5.4 um a bank had 12
crossings to M6 of two 11.8 ohm cuts each, 0.49 ohm and 5.8 mV on their own. With M5 at 2.7 um
over the macro and M6 at 2.7 um it has 36 crossings, 0.16 ohm and 2.0 mV. From M6 the current
runs along the strap to the next M7 strap and up M7 to the mesh. With M7 at 21.6 um that run
reached 10.8 um of M6 (1.3 ohm/um). Closer M7 straps gave the largest single gain in the trials,
so M7 is at 10.8 um, half the mesh pitch.

OpenROAD's solver, run on the grid rebuilt over the routed cells of full_head with their
workload power, reads 1.8% on VDD and 1.9% on VSS, against 4.0% and 5.3% on the old grid. On
the placed database of the present outline with a static power estimate it reads 2.0% on VDD
and 2.1% on VSS (run pdn_ir). Those figures rest on the macros' placeholder Liberty power and
are estimates.

Scan
====

Every flop is mapped to a type with a scan twin (DFFHQx4 is not used), then replaced by an SDFH
flop and stitched by location into eight chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``hclk`` flops of ``ahb_if`` and its two reset synchronizers. The placed design has
these lengths:

======== ======== ================
Chain    Clock    Flops
======== ======== ================
0 to 5   ``clk``  1,563 each
6        ``clk``  1,562
7        ``hclk`` 137
======== ======== ================

One load of the longest chain takes 1,563 shift cycles, 15.6 us at 100 MHz. No chain ends on
the first stage of a synchronizer. In shift mode both clocks run at 10 ns, ``scan_en`` is the test
enable of every clock gate, and ``scan_out`` is tied low in the RTL and connected by the flow.

Kit update and ECO readiness
============================

The late kit update bars every cell with a drive below x1 in every Vt, and the SLVT flops, and
adds 10% wire capacitance on M1 to M4 and 6% on M5 to M7. The base build uses the kit as it
stands, sub-x1 cells included, because the stock bar on them only eases congestion and this
floorplan's cell density is about 42%.

The ECO is a script on the frozen routed database. It derives the exclusion list and the scaled
RC and extraction rules from the installed kit at build time, resizes or replaces every barred
instance in place, repairs timing at the new RC, and reroutes incrementally. Macros, pins and
the grid stay where they are. The replacements grow the cell area and raise utilization from
54% to about 58%, which the whitespace above absorbs, so the outline is kept and the ECO
utilization is reported, not bound. The paths that the update hurts most are the east-edge
stages, with 298 ps of port budget and flops that may lose their SLVT option, and the edge 2
address stage, so the base build watches their slack.

Measured figures
================

The testbench prints these lines in its workload run, the update figure also in its
worstcase run, and the lane figure in its singular run. The specification's limits apply to
them.

====================================== ===================================== ======= ==========
Line                                   Meaning                               Limit   Measured
====================================== ===================================== ======= ==========
``FIGURE update_cycles N``             START edge to the swap edge, one      21,167  18,329
                                       full two-path update with one lane,           (worstcase)
                                       under the stream conditions of the            17,370
                                       update cycle budget                           (workload)
``FIGURE cycles_per_sample X``         cycles per cleaned sample with beats  2.0     2.00
                                       four cycles apart
``FIGURE estimate_latency_cycles N``   smallest distance from a transmit     12      12
                                       beat to its aligned receive beat, in
                                       cycles between sampling edges, at
                                       which both paths are corrected
``FIGURE rx_latency_cycles N``         ``rx_tvalid`` edge to                 4       2
                                       ``clean_tvalid`` edge
``FIGURE lane_cycles_per_sample X``    lane cycles per path and sample,      27      27.00
                                       from the LAMBDA copy at F + 6,931             (singular)
                                       less the 19 cycles around the
                                       passes, between the writes placed
                                       on either side of it
====================================== ===================================== ======= ==========

The measured values are from the RTL with one lane and the present sequencing, in which path
0's solve overlaps path 1's accumulation.
