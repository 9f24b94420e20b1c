Function checks in three parts side by side (ci_function_parts)
===============================================================

``make ci-function`` ran its steps one after the other: the model tests, the random starts, the
lane-order bench, the four-state run, the mutant proofs, signoff's function groups, and then
revision 1.1's patched copy with its model tests and bench. The clean-checkout CI run of
7929daa took 28 min 20 s, and its function part (1,692 s) was the longer of the two
(runs/release_1_1.rst), over the 20-minute aim.

The steps fall into three parts that write no common file: the project's own tests (into
``random_start``, ``lane_order``, ``four_state`` and ``mutant_proofs`` under the build folder),
signoff's function groups (into ``signoff_function``), and revision 1.1's copy (into the
``thornback_abort`` folder and the successor's rules file). ``make ci-function`` now runs them as
the targets ``ci-function-tests``, ``ci-function-signoff`` and ``ci-function-abort`` with
``make -k -j3 -Otarget``: each part's output is printed in one piece when it ends, apart from
the lines of the recursive make that builds revision 1.1's copy, and a failing part lets the
others finish and fails the target. Each part prints its own length.

Run ci_function_parts
---------------------

Both runs below are ``make ci-function`` in a clone of main (e5a7ce6, the second with only the
Makefile changed) from an empty build folder, pinned with ``taskset -c 10-14`` to five cores,
on the machine of release_1_1's fourth attempt (AMD EPYC, 15 cores) while that run's base was in
its route stage (detailed route on eight threads). Both shared the machine in the same way, so
the two are comparable with each other but not with an idle machine.

=========================================== ===================== =====================
Step or part                                one after the other   three parts side by
                                                                  side
=========================================== ===================== =====================
model tests                                 4 s
random starts (6 runs)                      280 s
lane order (3 runs)                         363 s
four-state run                              25 s
mutant proofs                               68 s
own tests in all (``ci-function-tests``)    740 s                 796 s
signoff function groups                     1,029 s               1,108 s
(``ci-function-signoff``)
revision 1.1's copy (``ci-function-abort``) 77 s                  227 s
function part in all                        1,846 s               1,108 s
=========================================== ===================== =====================

Each part took longer side by side, as the five cores were shared three ways, but the function
part now ends with signoff's function groups, whose mutant check is most of it (1,105 s of
1,108 in the second run). Both runs passed every step.

A failing part
--------------

Two probes in a scratch clone with the new Makefile, on the same five cores:

- a model test that asserts False, added to ``tests/``: ``ci-function-tests`` stopped at
  pytest (``1 failed, 46 passed``, ``Error 1``), the other two parts ran to their ends and passed
  (``ci-function-abort: 133 s``, ``ci-function-signoff: 980 s``), and ``make ci-function`` ended
  with ``Error 2`` after 980 s;
- a hunk for a file that does not exist, added to ``eco/abort/bench.patch``: the copy's
  patch step failed (``1 out of 1 hunk ignored``, ``Error 2`` from ``ci-function-abort``), the
  other two parts ran to their ends and passed (``ci-function-tests: 577 s``,
  ``ci-function-signoff: 998 s``), and ``make ci-function`` ended with ``Error 2`` after 998 s.

Whole CI run
------------

``.ci/run`` in a fresh clone of 65f9cf9 (this change) with an empty HOME, pinned with
``taskset -c 8-14`` to seven cores as the CI run of 7929daa was, while release_1_1's fourth
attempt ran the base's ``--release`` and the successor's repair beside it:

::

  flow on cores 8,9,10 with 3 threads, function checks on cores 11,12,13,14
  ci-function-abort: 154 s
  ci-function-tests: 803 s
  ci-function-signoff: 1263 s
  function: exit 0 after 1263 s
  flow: exit 0 after 823 s
  rc 0 after 1268 s

It passed in 21 min 8 s, against 28 min 20 s for 7929daa. The two ran on different machines of
the same kind with different loads beside them, so the difference is not all this change's.

What was not measured
---------------------

``.ci/run`` on an idle machine, with its own split of six cores for the flow and nine for the
function checks, was not timed here. Its function part cannot end before signoff's function
groups, which took 17 to 21 minutes in the runs above.
