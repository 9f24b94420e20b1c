CI with the function and flow checks side by side (ci_split)
============================================================

``make ci`` ran its parts one after the other: the model tests, the random-start check, the
four-state run and signoff's function groups, then the flow through global placement with
``signoff run --early``. Its last run before this change, on commit 35c6a1b, took 47 minutes
against an aim of 20, with no core pinning. The file times of its build folder give the parts
below. Its function groups ended 1,112 s after they started (``PASS mutants 2 of 2 items
passed, 1112 s``), and only then did the flow start.

The two parts write no common file, so ``make ci`` now runs them side by side, each into its own
log under ``build/thornback/ci/``, prints both logs once both have ended, and fails when
either fails. ``.ci/run`` gives the flow two fifths of the cores that it may use, with as many
threads, and the function checks the rest. A stand-in for each part, failing in turn, showed
that either failure fails the target and that both logs are printed.

Run ci_split
------------

One ``.ci/run`` in a fresh clone of commit 66360d9 with an empty home folder, under
``taskset -c 10-14`` (five cores), so the flow ran on two cores with two threads and the
function checks on three:

::

  flow on cores 10,11 with 2 threads, function checks on cores 12,13,14
  PASS  mutants      2 of 2 items passed, 3340 s
  flow: exit 0 after 1763 s
  function: exit 0 after 3596 s
  Elapsed (wall clock) time (h:mm:ss or m:ss): 1:00:09

=========================================== ================== ============================
Part                                        35c6a1b, one       ci_split, five cores, side
                                            after the other    by side
=========================================== ================== ============================
setup (packages, virtual environment)       not recorded       13 s
model tests, random start, four-state run   3.2 min            4.2 min
signoff function groups                     18.5 min           55.7 min
function checks in all                      22 min             59.9 min
synthesis, floorplan, grid                  6.3 min            4.1 min
placement                                   14.7 min           17.6 min
floorplan check and ``signoff --early``     3.2 min            7.7 min
flow in all                                 24.2 min           29.4 min
whole run                                   47 min             60.2 min
=========================================== ================== ============================

On five cores the function checks are the long part, and signoff's mutant check dominates
them. Its last stretch is serial: after the last mutant's runs, the proofs of the surviving
mutants 98 and 108 took 3.4 and 2.6 minutes one after the other. The verdicts were those of the
earlier run (44 mutants caught, 6 surviving).

What was not measured
---------------------

The run shared the machine. Another job pinned to cores 7 to 10 used core 10 throughout, a
mutant proof ran on core 14 for part of the run, and the load average stayed between 13 and
25 on the 15 cores. The times above are therefore longer than those of an idle machine. CI's
own machine gives the split six cores for the flow and nine for the function checks, and no
run has been timed that way, so whether CI now meets 20 minutes is not known. The earlier run's
function checks alone took 22 minutes, so once the flow runs beside them the function checks,
and the mutant check's serial proofs of survivors in particular, set the CI time.

Run ci_check
------------

One ``.ci/run`` in a fresh clone of commit 4f7a050 with an empty home folder, on the whole
machine (flow on cores 0 to 5 with six threads, function checks on cores 6 to 14), after the
lane-order script and the mutant proofs joined the function checks. No other job ran on the
machine. It passed in 20 min 19 s::

  flow: exit 0 after 984 s
  function: exit 0 after 1212 s
  PASS  mutants      2 of 2 items passed, 670 s

The function checks are still the longer part, and the run sits 19 s over the 20-minute aim.
