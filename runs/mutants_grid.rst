Mutants: the grid run
=====================

``signoff run --only mutants`` caught 24 of 30 mutants, against 26 needed.
Three survivors (1, 2 and 5) change the solver only on data that no run
produced: an exact cancellation of imaginary products, a product that is an
exact rounding tie, and a carry-save bit that matters only within about
2^-10 ulp of a rounding midpoint.

The bench gained a twelfth run, ``grid``, from a new model case. Transmit
samples lie on the eight 45-degree directions and turn by 45 degrees a beat, so
neighbouring-tap Gram entries have equal real and imaginary magnitudes and some
imaginary sums cancel exactly (24 of them in the model). Every threshold is an
odd number from 4097 to 5791 times a power of two, so its square is a tie that
rounds to even. LAMBDA is 1e9, which carries a last-bit change of the penalty
weight into the coefficients. The data seed (53) was found by a search in which
a copy of the solver with mutant 5 differed from the model. The run compares
the cleaned stream with the model bit for bit and takes 0.9 s.

=====================  ============  ============
Figure                 before        after
=====================  ============  ============
mutants caught         24 of 30      27 of 30
control draw caught    18 of 20      18 of 20
bench runs             11            12
=====================  ============  ============

The surviving mutants change no port, by the following reasoning (not a proof):

- 0, the solver's clock enable stuck on: it adds clocks only while the solver
  is idle with an empty pipeline, when every bank enable, ``coef_wr_en`` and
  ``done`` are low, and every register without a reset is loaded before it is
  read.
- 7, the im fixed-point converter's zero test on exponent 2 instead of 0: for
  either exponent the shift is at most -117, so the result is 0 either way.
- 19, bit 24 of ``~a`` stuck in the first-pivot compare: ``a`` is G(0,0).re, a
  sum of squares below 2^31, so it is never negative and ``~a`` is never used.
- 98 (control), ``out_request_first`` loaded outside CLOSE: it is read only in
  the cycle after CLOSE, and its inputs are the same in the last DRAIN cycle.
- 108 (control), bit 1 of the new limit stuck at 1: the limit is read only
  while issuing, and then it is 186 or 2, which both have bit 1 set.

Weak points: the case for mutant 5 rests on seed 53, and any change to the
grid recipe, the shifts or LAMBDA needs the search again. The continuity run
fails when the bench starts from all ones (``+verilator+rand+reset+1``), on
the RTL as on the netlists: path 1 segment 6 term 3 is 0.00024 + 0.00122j
against a bound of 3% of the term's size (0.00121). That start also reseeds the bench's
random stimulus. Filling all twelve macros with zeros instead changed nothing,
so the memories are not the cause; whether the reseeded stimulus or a register
without a reset moves the estimate was not settled.

In run full_head, with the continuity run's derived bound and the clocks
starting low, signoff caught 26 of 30 (86.7%, against 85%) and 18 of 20 in
control. Mutant 14 (``write_slot == 5'(i)`` stuck at 0 in the estimate FIFO's
``same_base``) survived there, where the run above caught it. It has no
argument yet and needs a test of its own.
