Release run of revision 1.1 (release_1_1)
=========================================

Run release_1_1 is ``make signoff SIGNOFF_ARGS=--release ROUTE_LOCK=/var/cache/thornback/dr.lock``
in a fresh clone (r7) of one commit, from an empty build folder (a link to /var/cache), with the
thread counts that make pins (THREADS=4, ROUTE_THREADS=8, KIT_ROUTE_THREADS=11,
ABORT_ROUTE_THREADS=11). It builds the base, the kit-update successor from the base's
``6_eco.odb`` and revision 1.1 from the successor's ``3_swap.odb``, and judges each with
``signoff run --release`` and the own checks. Every stage writes its time and peak memory to
``build/run/stage_times.txt``. A stop of the session or of the machine ends the run, and a
replaced machine starts with an empty /var/cache, so the run has been started four times. The
times below are UTC.

Attempt 1: commit b4d9f2e, first machine
----------------------------------------

b4d9f2e carries the gate patch whose NOR3 takes the core reset from ``place30765`` (run
abort_eco_2 failed fanout with the other reset net) and the thornback_abort rows of
runs/signoff.csv from run abort_eco_2. The run shared the machine with two function-only jobs
(the mutant runs of run record mutants_seed2, four threads on cores 11 to 14) until 20:05 on
2026-12-25, so its stage times are longer than on a quiet machine.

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

The base's ``--release`` started at 21:28, beside the successor's remap and repair. The session
ended before either finished, and the machine was replaced before the next, so nothing of this
attempt's build folder remained. In one of the successor's repair sessions of this attempt the
incremental global route of ``eco_kit_repair.tcl`` (``legalise_and_route``) stopped with
GRT-0228 (a usage underflow); run again on the same inputs it went through. The cause was not
found.

Attempt 2: commit 7929daa, second machine
-----------------------------------------

7929daa is main at the start of the attempt: b4d9f2e with the bench cases and the proof of the
second mutant draw (commits 672d9ff to add8adf, of which only ``eco/abort/bench.patch`` changes
what the run builds or judges) and these records. The machine was a replaced one (AMD EPYC,
15 cores, 47 GB) that ran stages about twice as fast as the first. Only the clean-checkout CI
run of 7929daa (below) shared it.

==================== =========== ============ =====================================
Stage                Length      Peak memory  What the log says
==================== =========== ============ =====================================
synthesis            1.6 min     0.7 GB       started 23:22 on 2026-12-25
floorplan            0.4 min
grid                 0.3 min
placement            9.1 min     1.5 GB
tree                 8.0 min     2.6 GB
route                68.1 min    25.2 GB      detailed route on 8 threads in 48 min
                                              15 s, 25.9 GB by the router's line:
                                              26,909 / 4,730 / 3,700 / 168 / 8 / 3 /
                                              1 / 1 / 0 violations, the counts of
                                              closure_6
6_eco repair, SS     2.7 min
6_eco repair, FF     2.7 min
6_eco repair, TT     1.7 min
6_eco reroute        53.6 min    24.0 GB      detailed route in 49 min 08 s, 24.6 GB
                                              by the router's line: 27,101 / 4,813 /
                                              3,851 / 154 / 2 / 1 / 1 / 0 violations,
                                              the counts of release_1_0
finish and stream    0.5 min                  ended 01:51; final DEF md5 7a817a6c,
                                              the base of release 1.0
successor remap      1.7 min     3.3 GB       01:51 - 01:53
successor repair, SS 13.3 min    3.4 GB       01:53 - 02:06
==================== =========== ============ =====================================

The base took 2 h 29 min from an empty folder to its final DEF. Its ``--release`` started at
01:51 and had passed every check up to and including ``ir`` (900 s on its own) at 02:09, when
the base's views were started beside it. A restart of the working environment at about 02:25
ended every run, and the machine was replaced again before the next session.

The clean-checkout CI run of 7929daa (``.ci/run`` in a fresh clone with an empty HOME, pinned
with ``taskset -c 8-14`` beside this attempt) passed: the flow part ended with exit 0 after
927 s on three threads, the function part with exit 0 after 1,692 s, and the whole run took
28 min 20 s, over the 20-minute aim.

Attempt 3: commit 7929daa, third machine
----------------------------------------

The same commit, on a third machine (Intel Xeon at 2.0 GHz, 15 cores, 47 GB), from an empty
folder, started at 02:39 on 2026-12-26 with nothing else on the machine. Synthesis took
2.0 min, between the two machines above.

==================== ============== =========== ============ =====================================
Stage                Time           Length      Peak memory  What the log says
==================== ============== =========== ============ =====================================
synthesis            02:39 - 02:41  2.0 min     0.7 GB
floorplan            02:41 - 02:41  0.4 min     0.8 GB
grid                 02:41 - 02:42  0.4 min     0.9 GB
placement            02:42 - 02:56  14.0 min    1.5 GB
tree                 02:56 - 03:08  12.2 min    2.6 GB
route                03:08 - 05:04  116.0 min   25.2 GB      detailed route on 8 threads in 1 h 28
                                                             min 08 s, 25.8 GB by the router's
                                                             line: 26,909 / 4,730 / 3,700 / 168 /
                                                             8 / 3 / 1 / 1 / 0 violations, the
                                                             counts of closure_6
6_eco repair, SS     05:04 - 05:07  3.2 min     2.0 GB
6_eco repair, FF     05:07 - 05:11  4.1 min     2.6 GB
6_eco repair, TT     05:11 - 05:14  2.5 min     1.9 GB
6_eco reroute        05:14 - 06:53  98.9 min    25.0 GB      detailed route in 1 h 30 min 39 s,
                                                             24.4 GB by the router's line: 27,101 /
                                                             4,813 / 3,851 / 154 / 2 / 1 / 1 / 0
                                                             violations, the counts of release_1_0
finish and stream    06:53 - 06:54  0.7 min     1.5 GB       final DEF md5 7a817a6c, the base of
                                                             release 1.0
base ``--release``   06:54 - 07:35  41.0 min    10.5 GB      ``SIGNOFF PASS thornback: 29 passed;
                                                             not applicable: frozen, antenna,
                                                             rebuilt, levels, faults``
base own checks      07:35 - 07:43                           targets PASS (SLVT 4.1%, utilisation
                                                             54.2%, aspect 1.4993, port banks),
                                                             scan shift PASS (8 chains, 10,622
                                                             scan flops), four-state PASS
successor remap      06:54 - 06:57  2.8 min     3.5 GB
successor repair, SS 06:57 - 07:18  21.5 min    3.7 GB
successor repair, FF 07:18 - 07:36  17.4 min    4.5 GB
successor repair, TT 07:36 - 07:39  3.1 min     3.2 GB
==================== ============== =========== ============ =====================================

The peak memory column is that of each step's largest process. The machine's memory in use,
sampled every 20 s, peaked at 26.2 GB (07:03) while the base's sign-off and the successor's
repair ran side by side, and at 26.2 GB during the route stage. The base took 4 h 15 min from
an empty folder to its final DEF, against 2 h 29 min in attempt 2.

The successor's route stage started at 07:39, after its repair, on 11 threads; its pin
access took 12 min 24 s. The session was stopped at its sixth hour, during that route,
which ended the run. Nothing after it had started: the successor's swap stage, ``--release``
and kit-eco-check, and revision 1.1's patch, route, swap stage, ``--release`` and own checks.
If the next session has the same machine, ``make signoff`` in the same clone and build folder
takes up every stage whose stamp and output are in place and starts again at the successor's
route stage, once the base's ``--release`` (41 min), which the target always runs, has given up
the route lock.

By the stage lengths of this attempt and of run release_1_0, the rest of a run from the
successor's route on this machine needs about four and a half to five hours: the successor's route
(about 85 min), its swap stage (about 10), its sign-off (about 41, with revision 1.1's patch
beside it), revision 1.1's full reroute (about 85 min, after that sign-off under the route
lock), its swap stage and sign-off (about 50) and the checks. A whole run from an empty folder
therefore takes about nine and a half hours here (five to the successor's route), more than one
session, and a resumed one about five and a half.


Attempt 4: commit 7929daa, fourth machine
-----------------------------------------

The same commit, on a fourth machine (AMD EPYC, 15 cores, 47 GB), from an empty folder,
started at 08:46:56 on 2026-12-26. Beside it ran the timing runs of record ci_function_parts
(five to seven cores, 09:00 to 11:15) and, from 11:15 to 11:24, the base's views
(``make views-db`` for the base's final database, two threads, ``nice 10``).

==================== ============== =========== ============ =====================================
Stage                Time           Length      Peak memory  What the log says
==================== ============== =========== ============ =====================================
synthesis            08:46 - 08:49  2.5 min     0.7 GB
floorplan            08:49 - 08:49  0.5 min     0.8 GB
grid                 08:49 - 08:50  0.4 min     0.9 GB
placement            08:50 - 09:02  12.2 min    1.5 GB
tree                 09:02 - 09:13  10.8 min    2.6 GB
route                09:13 - 10:07  54.4 min    24.9 GB      detailed route on 8 threads in 38 min
                                                             01 s, 25.5 GB by the router's line:
                                                             26,909 / 4,730 / 3,700 / 168 / 8 / 3 /
                                                             1 / 1 / 0 violations, the counts of
                                                             closure_6
6_eco repair, SS     10:07 - 10:09  1.6 min     2.0 GB
6_eco repair, FF     10:09 - 10:11  1.9 min     2.6 GB
6_eco repair, TT     10:11 - 10:12  1.2 min     1.9 GB
6_eco reroute        10:12 - 10:50  38.1 min    24.0 GB      detailed route in 35 min 17 s, 24.6 GB
                                                             by the router's line: 27,101 / 4,813 /
                                                             3,851 / 154 / 2 / 1 / 1 / 0
                                                             violations, the counts of release_1_0
finish and stream    10:50 - 10:51  0.5 min     1.5 GB       final DEF md5 7a817a6c, the base of
                                                             release 1.0
base ``--release``   10:51 - 11:09  18.7 min    10.1 GB      ``SIGNOFF PASS thornback: 29 passed;
                                                             not applicable: frozen, antenna,
                                                             rebuilt, levels, faults``
successor remap      10:51 - 10:53  1.7 min     3.4 GB
successor repair, SS 10:53 - 11:06  13.1 min    3.5 GB
successor repair, FF 11:06 - 11:12  6.4 min     4.3 GB
successor repair, TT 11:12 - 11:13  1.1 min     3.1 GB       no GRT-0228 in any repair session
==================== ============== =========== ============ =====================================

The base took 2 h 04 min from an empty folder to its final DEF, the shortest of the four
attempts, though synthesis, placement and the tree took longer than on the second machine: the
two detailed routes took 38 and 35 minutes, against 48 and 49 there. The base's own checks
after its ``--release`` passed: targets (SLVT 4.1%, utilisation 54.2%, aspect 1.4993, port
banks), scan shift (8 chains, 10,622 scan flops) and four-state.

The rest of the run, with the successor's and revision 1.1's stages:

==================== ============== =========== ============ =====================================
Stage                Time           Length      Peak memory  What the log says
==================== ============== =========== ============ =====================================
successor route      11:13 - 11:47  33.4 min    26.8 GB      detailed route on 11 threads in 28 min
                                                             37 s, 27.4 GB by the router's line:
                                                             21,844 / 2,542 / 1,833 / 79 / 18 / 13
                                                             / 13 / 0 violations
successor swap       11:47 - 11:50  3.6 min     2.4 GB       extraction, the SS, FF and TT swap
                                                             sessions and the final swap
successor finish     11:50 - 11:51  0.4 min     1.5 GB       final DEF md5 e714a959, the successor of
                                                             release 1.0
successor sign-off   11:51 - 12:08  16.9 min    12.0 GB      --release: "SIGNOFF PASS thornback_eco:
                                                             31 passed; not applicable: antenna,
                                                             rebuilt, levels"; kit-eco-check PASS
                                                             (0 barred instances; outline, macros,
                                                             320 pins and the supply as in the base)
rev. 1.1 patch       11:51 - 11:51  0.3 min     2.4 GB
rev. 1.1 route       12:08 - 12:40  32.9 min    26.3 GB      19 nets of the patch; every signal net
                                                             routed again on 11 threads, 29 min 07 s
                                                             and 27.0 GB by the router's line:
                                                             21,523 / 2,627 / 1,937 / 63 / 11 / 10 /
                                                             10 / 0 violations
rev. 1.1 swap        12:40 - 12:44  3.9 min     2.4 GB       swap sessions and finish; final DEF md5
                                                             9c6ae271
rev. 1.1 synthesis   12:44 - 12:45  1.1 min     0.7 GB       synthesis of the patched copy, for
                                                             signoff's equivalence and size checks
rev. 1.1 sign-off    12:45 - 13:03  17.7 min    12.2 GB      --release: "SIGNOFF PASS
                                                             thornback_abort: 31 passed; not
                                                             applicable: antenna, rebuilt, levels"
rev. 1.1 checks      13:03 - 13:12                           kit check PASS (0 barred instances;
                                                             outline, macros, pins and supply as in
                                                             the base); on the patched copy: model
                                                             tests 47 passed, random start 6 passed,
                                                             lane order 3 runs, four-state PASS,
                                                             mutant proofs PASS; targets PASS (SLVT
                                                             4.3%, utilisation 66.0% reported, aspect
                                                             1.4993, port banks); scan shift PASS (8
                                                             chains, 10,622 scan flops)
==================== ============== =========== ============ =====================================

``make signoff`` ended with exit 0 at 13:12:40, 4 h 26 min after it started; the run's own
table (``build/run/stage_report.txt``) gives 4.28 hours from its first step to its last and a
machine peak of 34.7 GB, during the base's route stage, when the function checks of record
ci_function_parts ran beside it. Its last lines:

::

  signoff_thornback                      2:04     18.7      10.1        33.5      0
  thornback_eco/3_route                  2:26     33.4      26.8        27.5      0
  signoff_thornback_eco                  3:04     16.9      12.0        26.0      0
  thornback_abort/2_route                3:21     32.9      26.3        28.7      0
  signoff_thornback_abort                3:59     17.7      12.2        27.7      0
  run: 4.28 hours from the first step to the last; machine peak 34.7 GB

Revision 1.1's figures in the run's ``--release`` (``build/signoff/thornback_abort/report.json``):
setup +14.9 ps at SS (``set_reg/QN`` to ``u_solver.word[30]_reg/D``), +132.8 ps at TT, +169.4 ps at
FF, shift mode +411.8 ps at SS; hold +3.0 ps at FF (``u_solver.coefficients[226]_reg`` into
coefficient bank 1's write data); worst slew 0.316 ns against 0.32; fanout 32 at most, against
32 (run abort_eco_2 had failed it with 33 at one reset buffer); port registers 30.5 ps from
their bank's mean at SS against signoff's 47.2 ps; IR drop 2.62% on VDD and 2.36% on VSS; power
128.6 mW at TT (estimate); coverage 99.6% of lines and 98.6% of branches; mutants 27 of 30 and
18 of 20 in control logic; frozen passed with no change to ports, pins, pin order, outline,
placement or V7 to M9, and counted cells_added 7, cells_removed 0, cells_resized 12,
cells_moved 0 and nets_rerouted 45,233. Its record check found every figure within 2% of runs/signoff.csv
(worst setup slack +14.9 ps against the recorded +10.2 ps, inside the 18.9 ps allowed).

Revision 1.1's targets check in the run estimated its parasitics from the global routes
(``parasitics: estimated from the global routes``, with over 1,000 EST-0026 warnings of pins
without a route), because flow/checks/targets.sh looked for sign-off's extraction only in the
base's sign-off folder. Its port-bank figures (south bank up to +29.3 ps at the slow corner)
were therefore estimates. After the run the script takes TARGETS_SIGNOFF_DIR, which
``abort-checks`` now sets to revision 1.1's sign-off folder, and ``make targets`` on the release
run's database with it read ``parasitics: slow from
build/signoff/thornback_abort/parasitics/SS.spef`` (and FF) and passed: the south bank's
registers lie +11.2 to +30.5 ps from the mean at the slow corner and +5.7 to +21.0 ps at the
fast, east -1.4 to +9.8 ps, west -1.4 to +28.9 ps, and SLVT 4.3%. The worst, +30.5 ps,
equals signoff's port skew (30.464 ps).

After the run, ``signoff run signoff/thornback_abort.toml --record`` on the same build folder
(13:14 to 13:30, its own output folder) renewed revision 1.1's rows of runs/signoff.csv from this
database, which until then held run abort_eco_2's: "SIGNOFF PASS thornback_abort: 30 passed;
not applicable: antenna, rebuilt, levels, record". Setup slack moved from 0.010247 to 0.014857
ns, hold from 0.003015 to 0.00302 ns, power from 128.563 to 128.561 mW and wire length from
618,850 to 618,828 um; the other rows are unchanged.

This attempt is the release run of revision 1.1: release 1.1 is 7929daa.

Views
-----

After each database was final, ``make views-db`` wrote its views in the same build folder, with
two threads and ``nice 10``, beside the next stage of the run: the base's from 11:15 to 11:24
(beside the successor's detailed route), the successor's from 12:14 to 12:24 (beside revision
1.1's detailed route) and revision 1.1's from 13:06 to 13:14 (beside its own checks), each with
the settings that ``make views`` gives it and make's ``-o`` on the database, so that no stage of
the running ``make signoff`` was looked at again. Each read-back passed (``checked.log``): 308
pins and 195 setup, 193 hold and 107 clock-to-output arcs in every corner's Liberty, every
loaded net annotated in each SPEF, both modes' constraints at each corner.

=============================== ================ ================ ================
Read-back                       Base             Successor        Revision 1.1
=============================== ================ ================ ================
clock-to-output of the cleaned  571.6 / 422.9 /  583.4 / 431.4 /  583.5 / 431.3 /
stream, SS / TT / FF (ps)       339.3            346.3            345.9
netlist cells linked            106,094          123,835          123,842
GDS cell placements             246,987          244,441          244,449
=============================== ================ ================ ================

After the run, ``make views`` in the same clone and folder at 7929daa found every stage and
every view up to date (nothing was built again) and passed its three tests that each
``checked.log`` is newer than its database.

The base's and the successor's read-back figures are those of release 1.0's views (run record
"Release runs of release 1.0 (release_1_0)", Views).

What would cut it
-----------------

Memory decides what may overlap. In attempt 3 a sign-off run's largest process peaked at
10.5 GB, and the machine at 26.2 GB while the base's sign-off and the successor's repair (3.7 GB
at most) ran side by side, so a sign-off run takes about 22 GB; a detailed route takes 24 to
27.5 GB. Two sign-off runs side by side (the successor's and revision 1.1's, after revision
1.1's route) would come to about 44 GB of the machine's 47, too close to run unattended, and
no sign-off fits beside a detailed route. The chain that memory forces is therefore the four
detailed routes and three sign-off runs one after the other, about 8.5 of the nine and a half
hours on the third machine. On the fourth, whose detailed routes were two to three times as
fast (29 to 38 minutes in the router), the four route stages and three sign-off runs made up
about 3 h 32 min (159 and 53 min) of the 4 h 26 min.

The three full detailed routes of the base and successor (route, 6_eco, the successor's own)
took about 5.5 of release_1_0's 7.8 hours as stages, and revision 1.1 adds a fourth. The
released layouts must not move, so the first three keep their scripts. Revision 1.1's route is
the one that can shrink: the routes of the touched nets alone stopped on DRT-1231 at pins of
untouched nets (runs/abort_eco.rst), and a route that only rebuilds a window around the seven
new cells has not been tried. After release, the first candidate for the base is an incremental
route in 6_eco, whose earlier failure in run closure_3 was never diagnosed.
