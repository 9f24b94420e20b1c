Mutant survivors and the continuity bounds
==========================================

Run ``fn`` is ``signoff run signoff/thornback.toml --only lock,design,bench,coverage,mutants``
on commit f7d836f, pinned to three cores. It caught 27 of 30 mutants and 18 of 20 in the
control draw, and listed five survivors::

    survivor 0 (all): rtl/update_ctrl.sv:78: u_update_ctrl.solver_enable stuck at 1
    survivor 7 (all): rtl/fp_to_fixed.sv:29: u_solver.fixed_converter_im.x[24] inverted in 'x[30:23] == 8'd0'
    survivor 19 (all): rtl/float_greater.sv:12: bit 24 of '~a' stuck at 1, in the logic of u_solver.first_compare.key_a
    survivor 98 (control): rtl/solver.sv:1698: the case match for 'CLOSE: begin' inverted ... u_solver.out_request_first
    survivor 109 (control): rtl/solver.sv:1679: bit 1 of the value after 'if (prepare_good) begin' stuck at 1 ... u_solver.limit

Mutant 14 of the earlier records (``write_slot == 5'(i)`` stuck at 0 in the estimate FIFO's
``same_base``) is caught in this draw by the ``stream`` run. Number 108 is now a different
mutant (the request history in ``regs``), caught by the ``registers`` run. The earlier 108, bit
1 of the solver's limit, is 109 here.

Mutant 14 survives again in run closure_4, whose bench also holds the checks of review rows
18 to 26 and the estimate FIFO's overwrite rule in its expected model. That run lists survivors
0, 7, 14 and 19, and 98 and 109 in control (26 of 30 caught, 86.7%). The next section traces
it, and run ``overrun_lead`` catches it with a new part of the ``stream`` run.

Mutant 14 and the lookup after a push
-------------------------------------

The mutant holds the compare of slot 20 at 0 in the line that forms ``number_valid``, so it
changes only the valid bit that the FIFO flags for its next lookup. In the cycle after a push
into slot 20, ``same_base[20]`` and ``same_step[20]`` carry the valid bit of the entry that the
push replaced, 32 entries earlier, in place of the new one. That cycle holds the lookup of a
receive beat sampled exactly 12 cycles after its transmit beat, the shortest lead at which the
specification corrects a beat. A port shows the mutant only when such a beat's entry lands in
slot 20 with a valid bit other than its predecessor's. When an overrun's entry replaces a
processed beat's, the overrun's partner leaves corrected and is not counted as unmatched. When
a processed beat's entry replaces an overrun's, its partner leaves uncorrected and is counted.
The specification's pairing rules and its latency table give the unmutated behaviour, and the
bench's replay follows them, so neither the expected model nor the RTL is at fault.

We found where the bench lost it with a monitor of slot 20 in a scratch copy of the FIFO,
outside the repository, on the unmutated RTL. With the bench of commit f7d836f the ``stream``
run writes an overrun entry (number 45) into slot 20 after a processed one at 25.4 us, and
the next lookup grants it to a receive beat. Its lead is 12 cycles, so it comes from the first
loop of overruns and not from the loop of one overrun every two beats, which runs at a lead of
24. With the bench of commit 1ec19aa slot 20 changes its valid bit twice (numbers 14 and 46,
at 57.5 and 57.6 us), both in the lead-24 loop, where older entries wait ahead of it and the
lookup grants another entry. The first loop's pattern repeats every four entries, and four
divides 32, so its overruns reach every fourth slot, chosen by the write pointer when the loop
starts. The
lagging-receive update that commit b2b46c4 placed ahead of the overruns moved that pointer.
The replay's overwrite rule matters only once more than 32 entries have landed, which these
short leads never reach.

The ``stream`` run now has 44 rounds of one overrun every two beats at the 12-cycle lead,
between the two existing overrun loops. This pattern repeats every three entries, so within
128 entries every slot takes a valid entry after an invalid one and an invalid entry after a
valid one, whatever the write pointer, and each is looked up in the cycle after it lands.

===================================== ========== =================== =========================
Bench and design                      ``stream`` UNMATCHED after the   Note
                                                 overruns
===================================== ========== =================== =========================
1ec19aa bench, RTL                    pass       3,498               scratch build
1ec19aa bench, mutant 14              pass       3,498               signoff's mutant build
new bench, RTL                        pass       3,542               scratch build and signoff
new bench, mutant 14                  fail       3,541               scratch copy of the RTL
                                                                     and signoff's build
===================================== ========== =================== =========================

In the scratch copy with the mutant, receive beats 14,096 and 14,192 (partners of overruns)
leave corrected and beat 14,128 leaves uncorrected, and no choice of the last enable edge
explains the stream. The scratch runs started from all ones and from all zeros, with the same
verdicts. Note that the bench's failure line on the mutant names a mismatch at cycle 40,115 in
the lagging-receive update. That line comes from the replay at the design latency of 11 cycles,
which fails there on the unmutated RTL too (the two traces agree up to cycle 60,954), and the
bench prints it whatever the replay at 12 cycles found. The three beats above were read from a
scratch copy of the bench that prints every trial.

Run ``overrun_lead`` is ``signoff run signoff/thornback.toml --only bench,mutants`` on commit
21890dd, pinned to three cores::

    PASS  bench        16 of 16 items passed, 319 s
    PASS  mutants      2 of 2 items passed, 1421 s
    figures: bench_update_cycles=17370 bench_rx_latency_cycles=2 bench_cycles_per_sample=2 bench_estimate_latency_cycles=12 bench_lane_cycles_per_sample=27

Mutant 14 is caught by the ``stream`` run. The survivors are 0, 7 and 19, and 98 and 109 in
control, each with a proof or a reason below.

=================================== =================== ===================
Figure                              1ec19aa (mutants)   ``overrun_lead``
=================================== =================== ===================
mutants caught                      26 of 30 (86.7%)    27 of 30 (90%)
control draw caught                 18 of 20            18 of 20
``stream`` run length               62,859 cycles       63,211 cycles
bench CPU, all twelve runs          not measured        27.1 s
=================================== =================== ===================

The before column is a ``--only mutants`` run of the same command on commit 1ec19aa, where the
bench check was not run. The unmutated ``stream`` run of each mutants check took 2.4 to 2.5 s
before and 2.3 to 3.5 s after, with other work loading the machine, so its time did not measure
the change. Coverage, gate simulation and the mutant proofs were not run, as the RTL did not
change.

Equivalence proofs
------------------

``make mutant-proofs`` runs ``tests/mutant_proofs.py``. For mutants 7 and 19 it builds a
miter of the module against a copy with the mutant's change. For 109 a miter of two solvers
(4,553 flops) was undecided after 400 s of ABC's pdr, because the mutated register differs in
value while its readers are idle, and no register correspondence holds until that is known. The script therefore builds one solver that keeps
the original register and the mutated one as a shadow, shares every other register, and
asserts that each reader of the register gets the same value from either. That is sound
because it first checks that the listed readers are the register's only uses in the source.
Every register starts at zero and every input is free, which covers every core reset and every
stimulus. ABC's pdr decides each case, and each proof has a control, the same proof on a change
that is not equivalent, which must fail.

=============== ======================================================= ========== ===========
Case            Change                                                  Result     Time
=============== ======================================================= ========== ===========
7               fp_to_fixed zero test on exponent 2                     proved     under 1 s
7-control       zero test on exponent 128                               frame 3    under 1 s
19              float_greater, bit 24 of ~a stuck at 1, a[31] = 0       proved     under 1 s
19-control      bit 24 of the positive key stuck at 1                   frame 0    under 1 s
98              out_request_first loaded in every state but CLOSE       proved     5 s
98-control      out_request_first loaded only in IDLE                   frame 20   6 s
109             bit 1 of the limit loaded at the end of PREPARE at 1    proved     6 s
109-control     program length 186 loaded as 6                          frame 19   5 s
=============== ======================================================= ========== ===========

The first control of 109 (bit 0 stuck at 1) was left undecided after 600 s, because the
program only reaches a limit of 187 after about 370 cycles. The control with a limit of 6 fails
in frame 19.

Mutant 19 is proved under one assumption, that the sign bit of the compare's first input is
clear. That input is G(0,0).re of the segment, a sum of at most 254 products of at most 2^23,
so it lies between 0 and 2^31 - 1. The argument rests on the widths of the accumulation, which
the model's wrap check and the ``tone`` run test at full scale. It is not itself proved.

Mutant 0 and the unreset ``out_last``
-------------------------------------

Mutant 0 keeps the solver's clock running while the solver is idle. Reading the RTL (this part
is not proved), every register that the extra clocks change is loaded before it is read, except
``out_last`` in the solver's output pipeline, which is left out of the reset. A core reset that comes while a coefficient word is in its last five cycles leaves a one
in it. With the clock gate, that stale write is issued at the next solver start. With the
mutant it is issued a few cycles after the reset ends. Both go to the shadow bank, which reads
back as zero until a swap, and the update rewrites every word before its swap, so no port shows
the data. The time of the write differs, and it can take one cycle of the shadow bank from a
readback, which the readback's stated wait allows for. No test within the specification can
therefore catch mutant 0, and it stays a survivor.

The stale write itself is a weakness of the RTL, left as it is. The case ``stale-write`` of the
proofs asserts that the unmutated solver never writes a word that it has not formed since the
last reset, for resets of at least 43 ``clk`` cycles (16 ``hclk`` cycles). ABC finds a
counterexample in frame 66: a word is formed, the reset comes in its last cycles and lasts 43
cycles or more, and the write follows. With ``out_last`` added to the reset in a scratch copy
(not in the repository), the same check is proved in 0.1 s. The specification's reset section
now says so.

Continuity bounds
-----------------

The ``continuity`` run checked segments 1 and 2 against 3% and segment 7 against 1% and 3% of
each term's size. These shares had no derivation. The specification's section on the error
bound of a tied segment now derives a bound for every term from the burst's own Gram matrix:
the fit's own error, the error inherited from the previous segment through the penalty, and the
pull that the penalty exerts on the rounded injected words, at four standard deviations, plus
one stored LSB per part. The bench computes it for segments 1 and 2 and for 6 and 7 (all six
terms, where it checked three or four before), and the model test
``test_tied_segments_stay_within_their_bounds`` checks it on 60 bursts a case.

===================================== ================================ =========================
Check                                 Largest error over its bound     Note
===================================== ================================ =========================
model test, segments 1 and 2          0.67                             30 seeds, both paths
model test, segments 6 and 7          0.53                             30 seeds, both paths
model test, receive noise of 20 LSB   below 1                          4 bursts
bench ``continuity``, seeds 1 to 6    0.45 (segments 1, 2), 0.44 (6,   0.32 and 0.25 from the
                                      7)                               all-ones start, seed 1
===================================== ================================ =========================

Both checks were seen to fail on a solver that penalises without moving the previous result to
the current scaling. In the model test (``test_bound_fails_a_solver_that_skips_the_rescaling``)
that is a patched model. In the bench it was a scratch RTL copy with the scale constant held at
1.0, where segment 2 term 0 came out at -0.036 - 0.018j against 0.12 + 0.06j, 587 times its
bound. An injected model 0.5% off in segment 7 term 0 did not fail the bench, because the
penalty at LAMBDA = 1e9 pulls that term back to segment 6.

Before and after
----------------

Run ``fn_after`` repeated the same command on commit 6dc231d, with the derived bounds in the
bench and the proofs in place. The mutant verdicts and the runs that catch each mutant are the
same as in ``fn``. The survivors cannot be caught by a test: four are proved equivalent, and
mutant 0 changes only the time of a write that the specification lets go unseen.

============================================ ============= ==============
Figure                                       ``fn``        ``fn_after``
============================================ ============= ==============
mutants caught                               27 of 30      27 of 30
control draw caught                          18 of 20      18 of 20
survivors proved equivalent (own proofs)     none          7, 19, 98, 109
survivors with a finding                     none          0
bench CPU, all twelve runs                   8.3 s         9.1 s
mutants check, wall time on three cores      1,163 s       1,484 s
============================================ ============= ==============

The longer mutant check in ``fn_after`` came with a machine load average of about 8 from other
work, and its runs' CPU time grew by less than a second. The random-start, four-state, gate
simulation and flow checks were not run, as neither the RTL nor the flow changed.

Bench notes
-----------

The bench computes the bound from LAMBDA as written and decodes the binary32 pattern itself.
Verilator 5.046 takes ``$bitstoshortreal`` for the 64-bit ``$bitstoreal`` (it warns that the
operator expects 64 bits), so in a four-line test 0x4E6E6B28, which is 1e9, read as 6.50e-315.
The ``continuity`` run takes 1.2 s of CPU against 0.95 s before.
