Clean-checkout run of the base (closure_6)
==========================================

Run closure_6 is ``make signoff SIGNOFF_ARGS=--record ROUTE_LOCK=/var/cache/thornback/dr.lock``
in a clone of commit 05e3106 under the project's parent folder, with an empty build folder
(a link to /var/cache), THREADS=4 and ROUTE_THREADS=8. It was meant to confirm run closure_5
with every stage built in one run. Its first two route stages were killed by the memory limit;
resumed in the next session, its base gave SIGNOFF PASS (last sections).

What it built
-------------

Synthesis, floorplan and grid came out byte for byte as in run c5 (the same md5 for
``1_synth.v``, ``2_floorplan.odb`` and ``3_pdn.odb``). Placement did not. Detailed placement's
mirroring step mirrored one cell fewer::

  c5          [INFO DPL-0020] Mirrored 37375 instances
              [INFO DPL-0022] HPWL after           487535.1 u
  closure_6   [INFO DPL-0020] Mirrored 37374 instances
              [INFO DPL-0022] HPWL after           487535.0 u

with the same content stamp for the stage's inputs, so placement is not repeatable bit for bit.
The first part of this record took it that the layout would then differ from closure_5's; the
resumed run below shows that the tree stage evened the difference out (its database, written
out as DEF, is the same as c5's). The cause in the placer
was not traced.

The tree stage ended at 04:57 and the route stage's global route and repair at 05:27. Its
detailed route was then held back (SIGSTOP) for 67 minutes while the kit-update successor's
detailed route ran, since two routes do not fit in memory together, and resumed at 06:34.

Why it stopped
--------------

At about 08:00, in the second detailed-route iteration (4,730 violations after the first), the
kernel's out-of-memory killer ended the router (``Killed process 15022 (openroad.bin)
... anon-rss:25357340kB``), and make stopped with ``Error 137``. Beside it ran the successor's
sign-off (about 9 GB) and the flow's timing reports of the successor (an extraction and three
timing sessions), which together passed the machine's 48 GB. Nothing in the design or the flow
caused it; the runs had been scheduled beside each other.

After the stop
--------------

The clone was fast-forwarded to 6d5a038, which changes no input of a base stage (make reported
no changed stamp), and ``make build/thornback/6_route.odb`` started the route stage again at
08:14, with the router's out-of-memory score raised so that a shortage would end it before the
successor's sign-off. Its global route and repair ran again, and its detailed route reached
its third iteration (``Start 2nd optimization iteration``). At about 09:48 the out-of-memory
killer ended it too (``Killed process 27089 ... anon-rss:25586060kB ... oom_score_adj:800``),
this time beside ``signoff run signoff/thornback_eco.toml --release``. A detailed route of this
block and a sign-off run together do not fit in the machine's memory, so the next clean run
must run its detailed routes with nothing beside them but light jobs.

The run resumed
---------------

The clone was fast-forwarded to 370b8de, which changes no input of a base stage (it adds the
lock of the base's sign-off run to ``make signoff`` and the setup walk of the successor's swap
stage), and ``make signoff SIGNOFF_ARGS=--record ROUTE_LOCK=/var/cache/thornback/dr.lock`` ran
again in the same clone with nothing else heavy beside the detailed routes. make kept the
stages up to the tree from the first part of the run (their content stamps had not changed)
and built the rest:

======================= ============== ===========================================================
Stage                   Time           What the log says
======================= ============== ===========================================================
route                   11:06 - 13:04  detailed route on 8 threads: 26,909 / 4,730 / 3,700 / 168 /
                                       8 / 3 / 1 / 1 / 0 violations, 85.8 min, peak 25.3 GB
6_eco                   13:04 - 14:44  SS 4 buffers (3 slew nets), FF 369 hold cells, TT none;
                                       detailed route clean after 7 iterations, 83.3 min, peak
                                       24.5 GB
finish and stream       14:44 - 14:45
sign-off                14:45 - 15:18  ``SIGNOFF PASS thornback: 28 passed``, 1,970 s
own checks              15:18 - 15:26  targets PASS, scan shift PASS (8 chains, 10,622 flops, no
                                       mismatch), four-state PASS
======================= ============== ===========================================================

The successor's build started beside the sign-off, as ``make signoff`` starts it; its remap
and its repair at three corners ran while the sign-off held the route lock, and its detailed
route started at 15:24, after the lock was released. A watcher held the lock for the sign-off
run by hand, since the clone's running make had read the Makefile before the lock was added.
The machine's used memory peaked at 27 GB with the sign-off and the successor's repair side by
side.

Figures
-------

Sign-off's figures are those of run closure_5 to the last digit: setup +1.711 ps at SS (func),
+97.7 ps at TT, +143.2 ps at FF, shift +414.1 ps at SS; hold +3.82 ps at FF, +12.1 ps at TT,
+18.3 ps at SS in both modes. ``--record`` wrote runs/signoff.csv again and left it unchanged.
The reason is that the layouts are the same: the final DEF of this run and that of closure_5
have the same md5 (``7a817a6c...``). Written out as DEF, the two placements differ in one line,
the orientation of one cell (``_177984_ XNOR2xp5_ASAP7_75t_L`` at (81864, 23220), FN in c5, N
here); written out the same way, the tree stage's databases are the same (md5 ``ff879fdb...``),
so the difference ends in the tree stage (which step undid it was not traced). From placement
on the database files differ at every stage, so the comparison is by DEF.

So the base of ``make signoff`` from a clean checkout, built in one clone from an empty build
folder across two sessions at stage boundaries, signs off, and it is closure_5's layout. The
successor of this run had not reached sign-off at the time of this record: its remap and
repair ran from 14:45 to 15:24, and its detailed route from 15:24 to 16:51 (75.4 min on 11
threads, peak 27.4 GB) ended clean with the violation counts of run kit_eco_c5 at every
iteration (21,844 / 2,542 / 1,833 / 79 / 18 / 13 / 13 / 0). Its extraction, swap stage, final
views and sign-off are still to run.

The successor's sign-off (bb48e0e)
----------------------------------

The clone was fast-forwarded to bb48e0e, which changes only records and documents after
370b8de. A ``make -n signoff`` meant to list stale stages ran the recipe instead, because its
lines call ``$(MAKE)``: the base's ``signoff run signoff/thornback.toml --record`` ran for real
(17:16 to 17:46, SIGNOFF PASS, runs/signoff.csv unchanged), the successor's sub-make inherited
``-n`` and only printed its commands (overwriting its ``make.log``), and the successor's
sign-off had started on the unfinished successor when it was stopped at 17:48. Nothing was
recorded from that pass.

``make signoff SIGNOFF_ARGS=--record ROUTE_LOCK=/var/cache/thornback/dr.lock`` then ran at
bb48e0e from 17:49 to 18:56, nothing else heavy beside it. make reported no changed stamp: it
kept every base stage and the successor's stages up to its detailed route, and built the rest.

======================= ============== ===========================================================
Step                    Time           What the log says
======================= ============== ===========================================================
base sign-off           17:49 - 18:16  ``SIGNOFF PASS thornback: 28 passed``, 1,594 s
own checks              18:16 - 18:22  targets PASS, scan shift PASS (8 chains, 10,622 flops),
                                       four-state PASS
successor extraction    17:49 - 17:51  updated rules, 962,366 wires
successor swap stage    17:51 - 18:00  SS setup walk: 0 endpoints under 10 ps; 3 SLVT drivers for
                                       slew; FF hold walk 180 endpoints in one round, 157 swaps
                                       (154 cells to RVT); TT none
successor finish        18:00 - 18:01  7_final and stream
successor sign-off      18:22 - 18:55  ``SIGNOFF PASS thornback_eco: 30 passed``, 1,981 s
kit-eco-check           18:55 - 18:56  0 barred; outline, 12 macros, 320 pin shapes and 147,026
                                       supply shapes as in the base
======================= ============== ===========================================================

The successor's final DEF has the md5 of run kit_eco_c5's (``e714a959...``), so its figures
are that run's: setup +12.06 ps at SS, hold +2.23 ps at FF, power 128.56 mW, cell area
16,699.7 um2. Both ``--record`` runs left runs/signoff.csv unchanged. The setup walk that
95ef3e7 added found no endpoint under its margin, which is why the layout did not change.

This is the first ``make signoff`` that built and judged base and successor together from a
clean checkout, and release 1.0 is named by its commit, bb48e0e (README).

