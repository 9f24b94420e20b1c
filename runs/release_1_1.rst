Release run of revision 1.1 (release_1_1)
=========================================

Run release_1_1 is ``make signoff SIGNOFF_ARGS=--release ROUTE_LOCK=/var/cache/thornback/dr.lock``
in a fresh clone (r7) of commit b4d9f2e, from an empty build folder (a link to /var/cache), with
the thread counts that make pins (THREADS=4, ROUTE_THREADS=8, KIT_ROUTE_THREADS=11,
ABORT_ROUTE_THREADS=11). It builds the base, the kit-update successor from the base's
``6_eco.odb`` and revision 1.1 from the successor's ``3_swap.odb``, and judges each with
``signoff run --release`` and the own checks. b4d9f2e carries the gate patch whose NOR3 takes
the core reset from ``place30765`` (run abort_eco_2 failed fanout with the other reset net) and
the thornback_abort rows of runs/signoff.csv from run abort_eco_2.

The run shared the machine with two function-only jobs (the mutant runs of run record
mutants_seed2, four threads on cores 11 to 14) until 20:05, so its stage times are longer than
on a quiet machine. Every stage writes its time and peak memory to ``build/run/stage_times.txt``.

The base so far
---------------

==================== ============== =========== ============ =====================================
Stage                Time           Length      Peak memory  What the log says
==================== ============== =========== ============ =====================================
synthesis            16:06 - 16:09  2.7 min     0.8 GB
floorplan and grid   16:09 - 16:10  1.1 min     0.9 GB
placement            16:10 - 16:27  17.5 min    1.6 GB
tree                 16:27 - 16:43  15.7 min    2.8 GB
route                16:43 - 19:11  147.7 min   26.2 GB      detailed route on 8 threads: 26,909 /
                                                             4,730 / 3,700 / 168 / 8 / 3 / 1 / 1 /
                                                             0 violations, the counts of runs
                                                             closure_6 and release_1_0; 107.6 min
                                                             and 25.6 GB in the router's own line
6_eco repair, SS     19:11 - 19:16  5.1 min     2.1 GB
6_eco repair, FF     19:16 - 19:22  6.5 min     2.7 GB
6_eco repair, TT     19:22 - 19:26  4.1 min     2.0 GB
6_eco reroute        19:26 - 21:27  120.3 min   25.1 GB      detailed route on 8 threads: 27,101 /
                                                             4,813 / 3,851 / 154 / 2 / 1 / 1 / 0
                                                             violations, the counts of release_1_0
finish and stream    21:27 - 21:28  1.2 min     1.5 GB       final DEF md5 7a817a6c, the base of
                                                             release 1.0
==================== ============== =========== ============ =====================================

The base's ``--release`` started at 21:28, and the successor's remap ran from 21:28 to 21:32.
The sign-off and the successor's repair were running when this record was written (21:35).
Nothing after them had started: the base's own checks, the successor's detailed route (which
waits for the route lock until the base's sign-off ends) and swap stage, its ``--release`` and
kit-eco-check, and revision 1.1's patch, full reroute, swap stage, ``--release`` and own
checks.

A stop of the session ends the run. ``make signoff`` in the same clone and build folder then
takes up every stage whose stamp and output are in place, since the stamps hold the inputs'
content, and redoes the stage that was cut off. On this machine the rest needs about five hours
as make signoff orders it: the base's sign-off (about 40 min) beside the successor's repair, the
successor's route (about 85 min), its sign-off (about 40 min), revision 1.1's full reroute
(about 90 min, after that sign-off, since the two do not fit in memory together), its swap stage
and sign-off (about 55 min) and the checks.

What would cut it
-----------------

The three full detailed routes of the base and successor (route, 6_eco, the successor's own)
took about 5.5 of release_1_0's 7.8 hours as stages, and revision 1.1 adds a fourth. The
released layouts must not move, so the first three keep their scripts. Revision 1.1's route is
the one that can shrink: the routes of the touched nets alone stopped on DRT-1231 at pins of
untouched nets (runs/abort_eco.rst), and a route that only rebuilds a window around the seven
new cells has not been tried. After release, the first candidate for the base is an incremental
route in 6_eco, whose earlier failure in run closure_3 was never diagnosed.
