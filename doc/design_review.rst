=====================
Design review results
=====================

The plan was reviewed before any design work by reviewers who had only the requirements and the
plan. Each finding is a case that the plan failed, worked through step by step. The plan was
then changed, and the change to the architecture that followed was reviewed the same way.
Testbench runs are named by their ``+test`` value and model tests by their test function. "Not
yet covered" marks a check that no existing test or run makes yet.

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
     - Model tests ``test_continuous_piecewise_model_survives_large_lambda`` and
       ``test_large_lambda_closes_a_jump``. Testbench run ``continuity`` (a continuous model
       at LAMBDA = 1e9, coefficients checked against it) and ``swap`` (LAMBDA = 1000, depth
       checked).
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
