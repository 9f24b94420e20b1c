Continuity run from an all-ones start
=====================================

signoff's gate simulation runs every bench run from three random starts and
from all ones. A trial of ``gatesim`` on an earlier layout failed the
``continuity`` run from all ones, on the synthesised and the final netlists
alike, and the RTL failed the same way with ``+verilator+rand+reset+1``:

::

  BENCH FAIL continuity: continuous model at large LAMBDA: path 1 segment 6 term 3 is 0.00024, 0.00122j, model 0.00000, 0.00000j

The bound there was 3% of the size of the term in segment 7, 0.00121.

Cause
-----

Two things in the bench, and nothing in the design:

- The clocks were 4-state variables set to 0 by an ``initial`` block. From an
  all-ones start that assignment is a falling edge at time 0, so the stimulus
  process ran once more and every later random draw moved by one beat. The run
  then saw another burst.
- Segment 6 is the first valid segment and is solved without the penalty, so
  its coefficients are a plain least-squares fit. Term 3 lies along a poorly
  determined direction, and the receive rounding and the solver's fixed
  product roundings give it an rms error of about 0.00054. The 3% bound came
  from no derivation and sat at about 2.1 standard deviations: with the old
  bench the model failed it on 60 of 2,000 stimuli on path 1, and the RTL on
  one of 40 bench seeds from a zero start.

With zeros written into all twelve macro models the failure stayed, and
traces of all twelve runs from zeros and from all ones (clocks fixed) were the
same at every port from the third clock on, outside the values that are not
reset by design (held bus read data).

Fix
---

The clocks now start low from their declarations. Segment 6's terms 0 to 3 are
held to a bound derived from the captured burst: four standard deviations of
the fit's error (receive rounding and noise, and the product roundings after
the shifts of 10 and 12), plus half a stored LSB for the output rounding. The
bench rebuilds the segment's Gram matrix to compute it. Segment 7's checks (1%
and 3% of the term's size), which test the penalty, are unchanged.

============================================  ============  ============
Figure                                        before        after
============================================  ============  ============
continuity from all ones, bench seed 1        FAIL          PASS
continuity, bench seeds 1 to 60, zeros/ones   3 of 80 fail  0 of 120 fail
all twelve runs, zeros, ones, random 1 to 3   continuity    60 of 60 pass
                                              fails (ones)
segment 6 bound, path 1                       0.00121       0.00213 to 0.00275
============================================  ============  ============

The new check fails when the read-back term 3 is moved by 10 LSB (error
0.00269 against a bound of 0.00249) and passes at 9 LSB (0.00244).

Not covered: segment 7's bounds are still not derived, though the model never
came above 0.85 of them in 4,000 stimuli. The 3% bound for segments 1 and 2 in
the first part of the run, and the same figure in the model's solver test
(three fixed seeds), were not examined.
