=====================
Design review results
=====================

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. Each finding is a case that the plan failed, worked through step by step. The plan was
then changed, and the change to the architecture that followed was reviewed the same way.
Testbench runs are named by their ``+test`` value and model tests by their test function. "Not
yet covered" and "no test yet" mark a check that no existing test or run makes yet.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The three multipliers are busy every cycle, so path 1 runs behind path 0. With the first
       pipeline, path 1's estimate reached the FIFO at edge 13 or 14, past the limit of 12.
     - serious
     - Path 1 enters the basis one cycle after path 0, the coefficient reads of a beat fall at
       edges 3 and 4, and path 0's estimate is held until path 1's is ready. Both enter the
       FIFO at edge 11, and a receive beat sampled at edge 12 finds them, which meets the limit
       with nothing in hand.
     - Testbench run ``workload`` (transmit-to-receive distance swept from 8 to 14 cycles on
       both paths, prints ``FIGURE estimate_latency_cycles``, 12 measured) and model test
       ``test_estimate_latency``. Placed slack: run record "Placement of the current RTL from
       a clean clone" (WNS -11.8 ps over all paths at SS before the tree).
   * - 2
     - The estimate is phi^T c, so least squares needs conj(phi) phi^T. Solving with
       sum phi phi^H left a residual of 1.88 times the PIM for a carrier at +20 MHz.
     - serious
     - The lanes accumulate G = sum conj(phi) phi^T and p = sum conj(phi) y. The specification
       requires a depth of at least 25 dB after one update on the workload.
     - Model tests ``test_carrier_at_20_mhz_needs_the_conjugate_gram`` and
       ``test_update_depth_on_the_workload`` (37.3 dB at the least). Testbench run
       ``workload`` (the model's case bit for bit), and runs ``stream``, ``swap``,
       ``core_reset``, ``singular`` and ``continuity`` (PIM from known coefficients, depth
       checked against 25 dB).
   * - 3
     - A penalty on the coefficient distance charges a model that is exactly continuous at a
       threshold, such as (a, 0) below and (a - bT, b) above, and pulls it apart.
     - serious
     - The tap-n pair gets the penalty w w^H with w = (T, T^2) in the basis scaling, which
       measures the jump at the boundary. The delayed taps keep the identity.
     - Model tests ``test_continuous_piecewise_model_survives_large_lambda``,
       ``test_large_lambda_closes_a_jump`` and ``test_tied_segments_stay_within_their_bounds``.
       Testbench run ``continuity`` (a continuous model at LAMBDA = 1e9, every coefficient of
       the tied segments checked against the bound derived in the specification) and ``swap``
       (LAMBDA = 1000, depth checked).
   * - 4
     - A full-scale constant-envelope tone puts all 254 samples in segment 7. One p product
       reaches 2^31 and the sum about 2^39, which wraps a 32-bit part.
     - serious
     - Each product is rounded by a fixed right shift (12 for G, 10 for p), so 254 products of
       at most 2^23 fit. Tap-n terms are scaled per segment to keep precision in low segments.
     - Testbench runs ``tone`` and ``recapture`` (the full-scale case). Model tests
       ``test_full_scale_tone_in_segment_7_does_not_wrap``,
       ``test_extreme_corner_fills_but_does_not_wrap`` and
       ``test_wrap_check_fires_beyond_a_burst``.
   * - 5
     - The estimate FIFO paired beats by order. One late estimate, one dropped overrun beat, or
       an enable between a transmit beat and its receive beat slipped every later pairing.
     - serious
     - Entries carry the transmit beat number and a valid bit, an overrun still advances the
       count, and a receive beat discards older entries from the head and uses only a matching
       valid head.
     - Testbench run ``stream`` (enable at each phase of a beat, overruns, one-cycle-late
       estimates). Model tests ``test_overrun_keeps_later_pairs``,
       ``test_receive_count_starts_with_the_first_transmit_beat``,
       ``test_full_fifo_drops_its_oldest_entry`` and
       ``test_disable_passes_beats_and_flushes``.
   * - 6
     - Accumulator sets were cleared only at the end of an update. After power-up, scan shift,
       or a core reset in mid-accumulation, the next update added onto old or unknown sums.
     - serious
     - Each update first clears its set, under the capture. The solver's scratch values in the
       idle set are cleared the same way by the next update.
     - Testbench run ``core_reset`` (core reset in mid-update, then a full update and its
       depth). Gate-level simulation from random starts: not yet covered.
   * - 7
     - With every register reset synchronously, a reset cleared a crossing's held address, data
       or read data while the other side still saw the level that qualifies it, so a write
       with mixed bits or a read of cleared data could complete.
     - serious
     - Held fields are not reset and load only while request and acknowledge are both low. The
       core acts on a rising edge of the synchronized request, whose history resets high. A
       write cut by ``hresetn`` executes whole or not at all.
     - Testbench run ``reset_ahb`` (minimum-length resets of each domain, alone and together,
       in each cycle of a write and a read), and ``stream`` (``hclk`` reset in traffic, then a
       write and a read in the first cycle after it ends). The ``registers`` run holds a write
       request across a core reset of one ``clk`` cycle, a stimulus outside the specification,
       because no reset of the minimum length can leave the request high when the core leaves
       reset (see the resets section of the specification).
   * - 8
     - Every driven macro input needs 55 ps of hold, about five buffers each. The 1,316 inputs
       need about 6,600 buffers, 61% of the 12% allowance for tree and repair.
     - serious
     - The allowance is 20%, the core estimate is about 135 x 203 um, and halos and channels
       leave room for the hold buffers at the pin edges.
     - Placed and clock-tree runs with their hold buffer count and area: not yet covered.
   * - 9
     - The ECO replaces sub-x1 cells with larger ones on the frozen outline, raising
       utilization from 54% to about 58%.
     - serious as raised
     - None. The 54% target sizes the outline at RTL freeze, and the ECO must keep that
       outline, so its utilization is reported and not bound. The whitespace absorbs the
       growth.
     - The ECO run record with utilization before and after: not yet covered.
   * - 10
     - ``ahb_hreadyout`` was held high during a core reset while those accesses were to end
       with ERROR, which needs a cycle with it low.
     - minor
     - Accesses during a core reset get the two-cycle ERROR. Only an ``hclk`` reset holds
       ``ahb_hreadyout`` high.
     - Testbench runs ``registers`` and ``core_reset`` (accesses during a core reset and in
       the first cycle after it).
   * - 11
     - The swap was timed between two beats at the input, but thresholds and banks are used
       several cycles later, so a swap could split a beat's two paths between sets.
     - minor
     - A set-select bit travels with each beat and picks both thresholds and bank. The next
       update cannot start within 16 cycles of a swap.
     - Testbench run ``swap`` (four updates, the beat grid one cycle further against the swap
       each time, every cleaned beat checked). Model test
       ``test_swap_applies_from_the_next_beat``.
   * - 12
     - With one lane the accumulation doubles and the update runs well past the 13,999-cycle
       limit, which is fixed for two lanes.
     - minor
     - The first synthesis count chose one lane (98,226 cells, against 117,389 with two). The
       update then takes about 19,400 cycles and the limit, which assumes two lanes, is not
       met. It is listed as open.
     - Run record *Accumulator lane count from the first synthesis* in runs/. Testbench runs
       ``workload`` (``FIGURE update_cycles``, 19,404 measured with one lane) and ``worstcase``
       (ALIGN 31, beats 4 or 5 cycles apart at 4.31 on average, all 16 systems solved, every
       coefficient held to the model). Against the one-lane goal of 21,167, ``worstcase``
       measured 21,507 with both paths accumulated before the solve, and 18,329 with path 0
       solved during the accumulation of path 1 (``workload`` then 17,370).

Review of the changed plan
==========================

The five cases below were found in the changed plan, and every fix was part of the design from
the first RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 12 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 13
     - Segment s used c_(s-1) in the scaling of segment s-1. The penalty pulled toward the
       wrong value, and an empty segment copied a wrongly scaled value.
     - serious
     - c_(s-1) is converted by the ratio of the two scalings, an exponent change of
       S[s-1] - S[s], before the penalty or the copy. The back-fill converts the same way.
     - Built in. The model and the RTL agree bit for bit on the workload case.
     - Model test ``test_constant_model_over_segments_with_an_empty_one``. Testbench runs
       ``singular`` (copies and back-fill checked with their conversion) and ``workload``.
   * - 14
     - Pairing depended on the cycle in which the canceller was enabled, so one ALIGN value
       gave two alignments after a re-enable, and the capture could train one beat away from
       the canceller's pairing.
     - serious
     - One pair of beat counters runs from core reset, also while disabled, and serves both
       the canceller and the capture. ALIGN is calibrated after each core reset.
     - Built in.
     - Testbench runs ``stream`` (enable at each phase of a beat) and ``workload`` (capture
       start beat checked). Model test
       ``test_receive_count_starts_with_the_first_transmit_beat``.
   * - 15
     - The penalty on segment 0 against c_(-1) = 0 pulled all segments toward zero through the
       chain.
     - serious
     - The first valid segment has no penalty. The chain starts with the segment after it, and
       earlier empty or singular segments take its result.
     - Built in.
     - Model test ``test_first_valid_segment_is_free_of_the_penalty``. Testbench runs
       ``continuity`` (empty segment 0 at LAMBDA = 1e9), ``singular`` and ``tone``
       (back-fill of empty low segments).
   * - 16
     - Scaling by segment overflowed the delayed-tap terms: a low-segment sample after a
       full-scale one shifted the full-scale history term and saturated it.
     - serious
     - Only the tap-n terms are scaled by segment. The delayed terms keep one fixed scale.
     - Built in.
     - Model tests ``test_delayed_terms_of_a_full_scale_sample_do_not_overflow`` and
       ``test_shifts_never_saturate_tap_n_terms``. Testbench runs ``workload`` and ``swap``
       (shifts that differ by segment, every cleaned beat checked).
   * - 17
     - A clock-gated unit (capture, lanes, solver) whose gate was off at power-up never saw
       its synchronous reset.
     - serious
     - The core reset is ORed into every clock gate's functional enable.
     - Built in.
     - The random-start check ``tests/random_start.sh`` (workload and core_reset runs from
       random register and memory states, three seeds); with the reset taken out of the gate
       enables it fails five of six runs. Four-state simulation from power-up: not yet covered.

Review of the overlapped solve and the capture abort
====================================================

The change that solves path 0 while the lane accumulates path 1, and that aborts an update whose
capture missed the start of its receive window, was reviewed from the requirements and the
changed sections alone. The RTL was frozen when the ten cases below were found, so every fix is
to the specification and the interface, which now state what the RTL does. Testbench runs are
named only where they check the stated outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - A receive stream that trails by about 665 beats more than normal (ALIGN = 31) is not
       aborted, and the update takes more than 21,167 cycles, while the budget called its
       18,300 cycles the worst case and the bench figure was the worst over all runs.
     - serious
     - No RTL change at the freeze. The update cycle budget now states the stream conditions
       of the limit (both streams without a pause at the sample rate from the START to the end
       of the capture, receive beat n at most one beat period after transmit beat n) and what
       each beat of extra lag costs. The figure is taken only from the first update of
       ``workload`` and ``worstcase``, which meet them.
     - Testbench runs ``worstcase`` (18,329 cycles) and ``workload`` (17,370) for the figure.
       Testbench run ``stream``: an update with the receive stream about 1,000 beats late (a
       trail of 999 beats at E), which prints no figure. It must complete without an abort,
       its swap must come after the lane's 13,839 cycles from F + 3 and within 4,000 cycles
       more (the testbench's bound on path 1's solve, which the specification puts at about
       3,200), and once the receive stream has caught up the cleaned stream must match the
       replay and the new coefficients must reach 25 dB. Measured: 21,303 to 21,356 cycles
       from the START, the swap 15,873 to 15,909 cycles after F, 37.3 dB. The replay now
       applies the stated overwrite of the oldest entry of a full estimate FIFO, which no
       earlier run reached. Seen to fail with either bound moved in a scratch copy (lane
       bound 3,000 cycles higher, solve bound 1,000).
   * - 19
     - A transmit pause alone of fewer than ALIGN + 1 beats, of ALIGN + 32,768 beats or more,
       or one that starts after transmit beat k0-1 is not aborted, although the interface said
       such pauses abort. The update then swaps in coefficients fitted to misaligned data, or
       waits up to 32,768 receive beats first.
     - serious
     - No RTL change at the freeze, and the missed cases stay a known limitation. The interface
       defines the abort by its formula alone, lists each missed case with its outcome, bounds
       the wait (about 160,000 cycles after beat k0-1 while both streams run) and gives the
       recovery (wait, move ALIGN by the pause, or a core reset).
     - Testbench run ``worstcase``: a transmit pause of one receive beat (v = 1, aborted), and at
       ALIGN = 31 with the streams otherwise in step a pause of 20 beats (completes, swap and
       STATUS checked), of 32 beats (aborted, 20 times) and of 20 beats after transmit beat
       k0-1 (completes). The coefficients fitted to misaligned data are not judged. Pauses of
       40,000 beats and more: no test yet (too long for the bench's time).
   * - 20
     - "Trails by more than 32,767 beats also aborts" is off by one. A trail of 32,768 gives
       v = 32,768 and does not abort.
     - minor
     - Both documents define the trail T = (k0 + ALIGN - R) mod 65536 and give a table: T of 0
       to 32,768 waits, 32,769 or more aborts.
     - Testbench run ``worstcase`` for v = 1 (aborted), v = 0 (completes) and v = 65,535
       (not aborted, still busy 400 cycles after E, then ended by a core reset). v = 32,767
       and 32,768: no test yet (a lead of 32,767 receive beats).
   * - 21
     - The two documents placed the test at different points, so a receive beat k0+ALIGN at
       the pin edge after transmit beat k0-1 was aborted in one reading and captured in the
       other. Whether a transmit beat at the START edge counts was open.
     - minor
     - Both documents use the edge E that samples transmit beat k0-1 at the pins, with R
       counting receive beats up to and including E. Beat k0+ALIGN at E or earlier aborts, at
       E+1 or later is stored at address 0. A transmit beat sampled at the START edge does not
       count.
     - Testbench run ``worstcase``: beat k0+ALIGN stepped from E-1 to E+2 at ALIGN = 0 and 31,
       with transmit beat k0-1 and the receive beat placed alone (E-1 and E aborted, E+1 and E+2
       still busy 400 cycles after E, then ended by a core reset, so the store at address 0 is
       not checked there), and beat k0+ALIGN-1 at E (completes). The START stepped across a
       transmit beat: no test yet.
   * - 22
     - A START at the abort edge had no stated outcome.
     - minor
     - A START is accepted only when BUSY was clear before its edge. At the abort edge E+3 it
       is ignored and ABORTED stays set, and at the guard's last edge (the 15th after the swap
       edge) it is ignored as well. One edge later it starts an update.
     - Testbench run ``registers``. The bench cannot see the edge at which an AHB access acts
       in the core, so it places its accesses at one phase of ``hclk`` against ``clk``, at which
       the crossing takes a fixed number of edges in simulation, and measures that number: a
       START takes effect 8 edges after its address phase (found with the capture rule, with
       transmit beats in every cycle so that k0 and the abort test follow the START edge), and
       a STATUS read shows the register after the 6th edge (found against the abort edge E+3).
       Each is confirmed once more on both sides. STARTs at that phase take effect at E+2 and
       E+3 of an update that aborts at E+3 (ignored, BUSY = 0 and ABORTED = 1 at once and 200
       cycles later) and at E+4 (starts an update, BUSY = 1 and ABORTED = 0). Updates on an
       all-zero burst swap a fixed number of edges after F, 13,938, found by one read each at
       a chosen edge. A START at the 15th edge after the swap edge is then ignored (BUSY clear
       afterwards, UPDATES counted once), and one at the 16th starts an update. The
       measurements take the stated abort edge and capture rule as given, and the 8 and 6
       edges hold at the phase of this run only (7 and 5 at another seed's phase). Seen to
       fail with the START delay or the swap edge moved by one either way in a scratch copy.
   * - 23
     - BUSY clears and ABORTED sets at one edge with no stated crossing to ``hclk``, and a
       STATUS read just after the restarting START might show the old abort.
     - minor
     - None needed in the RTL. The interface now states that a read returns the register as it
       stood after one core edge, crossing as one word, so the two bits change together. A read
       whose address phase follows a START write is taken after the START edge and shows BUSY
       = 1 and ABORTED = 0, or BUSY = 0 and ABORTED = 1 only for an abort of the new update.
     - Testbench run ``worstcase`` (a read right after the restarting START shows BUSY = 1 and
       ABORTED = 0, and reads after the abort show BUSY = 0 and ABORTED = 1). The same run polls
       STATUS back to back through 20 aborts, with beat k0-1 stepped over one poll period, and
       from a restarting START: every word is one of the two stated words, in order, and a
       read whose window ends by E+2 shows no abort, one that starts at E+3 or later shows it.
       The window of a read spans the crossing, so the exact edge E+3 is not resolved.
   * - 24
     - The text did not say whether path 1 samples LAMBDA and PIVOT_FLOOR again, gave the
       sample time only as about 8,200 cycles, gave no outcome for a write near it, and the
       interface row was wrong for two or four lanes.
     - minor
     - One copy at edge F + 6,931 (F the pin edge of the last beat of the capture window) serves
       both paths. A write executed in the core at F + 6,930 or earlier is used, one at F + 6,931
       or later goes to the next update, and a write in flight across that edge may go either
       way. The interface row is for the one lane that is built.
     - Testbench run ``singular``: two more updates with the stream running and no shifts.
       The first gets LAMBDA = -1e30 and PIVOT_FLOOR = 2^5 in writes that complete by F +
       6,930, then LAMBDA = 4 and PIVOT_FLOOR = 16 in writes whose address phase is sampled
       at F + 6,931 or later. A negative LAMBDA fails the penalised first pivot of every
       segment after the first valid one, so each pair of values gives its own SINGULAR word,
       which the run checks. The first update must show the pair written before the edge
       (dfdf measured), the second the pair written after it (8f8f), and the segment fill of
       both is checked. Writes in flight across the edge are not made. Seen to fail with the
       copy edge taken as F + 6,900 or F + 6,960 in a scratch copy.
   * - 25
     - Two and four lanes both miss their limits (about 14,600 against 13,999 and about 11,250
       against 10,415), while the text described their sequencing as working.
     - minor
     - Only ``ACC_LANES`` = 1 is built and verified. The specification gives both figures and
       what either lane count would need (a sequence that finishes path 0 first, or a faster
       solve, and its own verification). The sequencer already waits for every lane of path 0.
     - Every testbench run uses one lane. ``tests/lane_order.sh``, run by ``make
       ci-function``, binds ``tests/lane_order_check.sv`` into the bench on the top's bank
       write and read selects and runs ``workload``, ``worstcase`` and ``singular`` (8
       updates): a lane write of a path in or after the cycle of the solver's first read of
       it in the same update is an error. The first read came 3 cycles after the last write
       of each path. The sign-off bench may not reach inside the design, so the assertion is
       not part of it. Seen to fail on scratch copies of ``update_ctrl`` that start the
       solver with the lane or let it take path 1 at once. Two and four lanes are not run.
   * - 26
     - The budget charged 28 cycles per path and sample, the lane table and the throughput text
       27, and the update rate left out the guard.
     - editorial
     - The 28 cycles are the specification's figure behind the limit, the lane spends 27. The
       update rate adds the 16 edges to the next possible START and the two AHB transfers.
     - Testbench run ``singular`` prints ``FIGURE lane_cycles_per_sample``: the LAMBDA copy of
       row 24 lies after the last write before it and no later than the first write after
       it, and less the 19 cycles of capture end, lane start, fill and copy that bounds the
       lane at 26.93 to 27.07 cycles per path and sample (27.00 printed). The check holds 27
       inside that range. ``tests/lane_order.sh`` finds path 1's last sum 6,912 cycles after
       path 0's (27.00 per sample) and checks it exactly. Both seen to fail with 28 expected
       in scratch copies. The update rate with the guard and the two AHB transfers is not
       measured.
   * - 27
     - "Changes nothing but BUSY and ABORTED" contradicted the cut-short clearing, the swap edge
       did not list SET, and "set" named both the accumulator set and the canceller's threshold
       registers.
     - editorial
     - "No register other than BUSY and ABORTED changes", with the memories that may be written
       named. SET toggles at the swap edge with the pointer, COEF_VALID and UPDATES. The
       canceller's copies are the threshold registers of a bank.
     - Every testbench run checks SET = ACTIVE_BANK = UPDATES mod 2 with BUSY clear after each
       update, and ``worstcase`` checks that an abort leaves SET, UPDATES and the banks alone.
       Every run also checks each STATUS poll during an update against the stated word, and the
       first poll that shows the new UPDATES for SET, ACTIVE_BANK and COEF_VALID changed with
       it. A poll taken exactly at the swap edge is not arranged.

Review of revision 1.1, the software abort
==========================================

CTRL.ABORT was specified first and reviewed against the specification and the interface before
any RTL was written, by a reviewer who had no part in it. The reviewer also ran the intended
change in a scratch copy of the RTL with a directed bench to check the stated edges. Rows 28 to
31 changed the text, rows 32 and 33 are wording. The implementation hazard at the end was
found the same way and is stated in the specification's Software abort section.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - A write of START and ABORT together was said to start the update and lose the ABORT. That
       holds only with BUSY clear. The same write while the capture runs (A = S + 149) ignores
       the START and stops the update, and after the capture both bits are ignored.
     - minor
     - The interface and the specification give the outcome by the state at the edge that
       samples the write.
     - Patched bench, run ``registers``: a write of 7 while idle starts an update, and a
       second write of 7 while the capture waits with both streams idle stops it; START with
       ABORT at the guard's last edge starts nothing. Run ``continuity`` ends with an update
       started by a write of 7 that matches the case's coefficients bit for bit.
   * - 29
     - The STATUS read that follows an ABORT write was given three possible words. An ABORT at
       the swap edge or in the guard, read back to back, shows BUSY = 0, ABORTED = 0 and UPDATES
       one higher (seen at swap + 2, + 7 and + 12), and a read with BUSY = 1 may already show
       the swap.
     - minor
     - The fourth word is listed, and the BUSY = 1 word says that the swap may have happened.
     - Patched bench: every ABORT write is followed at once by a STATUS read that must show
       one of the four words, and run ``tone`` fails unless all four occur. The swap edge and
       the guard's last edge are hit exactly. The other offsets around the swap are sampled
       every 7 cycles over five updates, not at every ``hclk`` offset.
   * - 30
     - An ABORT write outstanding when a core reset starts was said to end with ERROR. With the
       write executed at 142,072 ps and ``rst_n`` falling at 142,250 ps the acknowledge reached
       ``hclk`` before the reset did, and the transfer ended OKAY at 151,250 ps. The Resets
       table of revision 1.0 said the same for every access, while the ``reset_ahb`` run
       already accepted OKAY for an acknowledged write. The first access after a core reset had
       no response stated.
     - minor
     - Resets and the ABORT rows now allow OKAY for a write that the core executed and
       acknowledged before the reset reached ``hclk``. The first access after a core reset gets
       the response that Resets gives by ``hclk`` edge.
     - Patched bench, run ``reset_ahb``: core, ``hclk`` and both resets at nine ``hclk``
       offsets into an ABORT write during a waiting capture (OKAY or ERROR accepted after a core
       reset, STATUS then 0; executed whole or not at all after an ``hclk`` reset), and an
       ABORT as the first access at ``hclk`` edges 1 to 4 after a core reset and at edge 3
       after an ``hclk`` reset.
   * - 31
     - Nothing at the ports tells revision 1.0 from 1.1. CTRL bit 2 reads 0 in both, and a write
       of 5 gets OKAY in both, so software on revision 1.0 waits for a stop that never comes.
     - minor
     - No register is added, since the change is an ECO. The interface states that the
       revision cannot be read and must come from the part, and that revision 1.0 ignores bit
       2 in every case.
     - The released bench runs on revision 1.0 unchanged; the patched bench runs on revision
       1.1. No run gives one bench both revisions.
   * - 32
     - Unchanged text contradicted the change: the update cycle budget said that the capture
       never aborts and named the wrong section, Clock gates named only the done pulse, the
       "STATUS read around an abort" row gave only E + 2 and E + 3, and a table row used F for a
       capture that had aborted.
     - editorial
     - Each sentence is corrected, the abort pulse keeps its unit's clock like the done pulse,
       the row is given by the abort edge, and the row with F is removed.
     - Checked by reading.
   * - 33
     - "Ignored and changes nothing" overlooked that a write of 4 still clears ENABLE, "as every
       ABORT case below" read as if every row got OKAY, and the spacing of two writes (at least
       10 edges) was stated twice and derived nowhere. The true minimum is 17 edges.
     - editorial
     - ENABLE is named, the rows are worded apart, and the interface alone gives the spacing,
       17 edges, with its derivation.
     - Patched bench, run ``reset_ahb``: ``FIGURE write_spacing_cycles`` is the smallest
       gap over 24 back-to-back writes (18 measured), held to at least 17 as a goal of the
       patched configuration.

The hazard of the intended change was an ABORT acting while the capture is idle: the abort pulse
would then be held by the stopped clock, and every later update would abort one edge after its
START. The capture takes the stop only while busy. Run ``tone`` of the patched bench places
ABORTs at E + 1, E + 2 and E + 3 beside the capture's own abort at E + 2, and at F + 1, F + 3 and
F + 4, each followed by an update that must complete. Hand-made mutants of the new lines (the
stop acting while idle, the done pulse winning at F + 2, the stop one edge late, busy left set,
a done pulse beside the abort, and the stop ignored beside START) were each caught by the
patched bench.
