Release runs of release 1.0 (release_1_0)
=========================================

Run release_1_0 is ``make signoff SIGNOFF_ARGS=--release ROUTE_LOCK=/var/cache/thornback/dr.lock``
in clone r6 at commit bb48e0e, the commit that names release 1.0, from an empty build folder
(a link to /var/cache) with THREADS=4, ROUTE_THREADS=8 and KIT_ROUTE_THREADS=11. The machine
that held run closure_6's databases had been replaced, so every stage was built again. The
target runs ``signoff run signoff/thornback.toml --release`` on the base and, after the
successor is built from the base's ``6_eco.odb``, ``signoff run signoff/thornback_eco.toml
--release`` on the successor, each followed by the project's own checks. Nothing else heavy ran
on the machine.

The base
--------

======================= ============== ===========================================================
Stage                   Time           What the log says
======================= ============== ===========================================================
synthesis to placement  19:26 - 19:44
tree                    19:44 - 19:57  the tree stage's database, written out as DEF, has the md5
                                       of runs c5 and closure_6 (``ff879fdb...``)
route                   19:57 - 22:00  detailed route on 8 threads: 26,909 / 4,730 / 3,700 / 168 /
                                       8 / 3 / 1 / 1 / 0 violations, 92.5 min, peak 25.6 GB
6_eco                   22:00 - 23:59  detailed route on 8 threads: 27,101 / 4,813 / 3,851 / 154 /
                                       2 / 1 / 1 / 0 violations, 98.4 min, peak 24.4 GB
finish and stream       23:59 - 00:00
``--release``           00:00 - 00:37  ``SIGNOFF PASS thornback: 29 passed; not applicable:
                                       frozen, antenna, rebuilt, levels, faults``, 2,244 s
own checks              00:37 - 00:47  targets PASS, scan shift PASS (8 chains, 10,622 flops, no
                                       mismatch), four-state PASS
======================= ============== ===========================================================

The route stage's violation counts are those of run closure_6 at every iteration. The final DEF
has the md5 of runs closure_5 and closure_6 (``7a817a6c...``), so the release run judged the
same layout, and its figures are theirs: setup +1.711 ps at SS, hold +3.82 ps at FF, 45,268
timed endpoints, power 121.33 mW, cell area 12,492 um2, wire 590,120 um. The 29 checks that
passed are the 28 that passed in closure_5's run (whose verdict lists frozen, antenna, rebuilt,
levels, faults and record as not applicable) and ``record`` (20 of 20 items), which the release
run judges. runs/signoff.csv was unchanged after the run.

The successor
-------------

The successor's build started beside the base's release run, as ``make signoff`` starts it.

======================= ============== ===========================================================
Stage                   Time           What the log says
======================= ============== ===========================================================
remap                   00:00 - 00:04
repair at SS, FF, TT    00:04 - 00:44
detailed route          00:49 - 02:20  on 11 threads after the route lock was free: 21,844 /
                                       2,542 / 1,833 / 79 / 18 / 13 / 13 / 0 violations, the
                                       counts of runs kit_eco_c5 and kit_eco_r6; 82.4 min, peak
                                       27.5 GB
extraction, swap stage  02:20 - 02:30  SS setup walk: 0 endpoints under 10 ps; 3 SLVT drivers for
and finish                             slew; FF hold walk: 180 endpoints, 157 swaps, 154 cells
                                       to RVT; TT none
``--release``           02:30 - 03:12  see below; report written at 03:12
======================= ============== ===========================================================

The swap stage's SS session made the three SLVT slew swaps of run kit_eco_r6 (``_125090_`` and
``_125089_`` to ``INVx1_ASAP7_75t_SL``, ``place27707`` to ``BUFx2_ASAP7_75t_SL``), with SS setup
at +12.1 ps after them.

The successor's final DEF has the md5 of runs kit_eco_c5 and kit_eco_r6 (``e714a959...``).

Views
-----

``make views`` ran in clone v9 at 0189760 (which changes only the views recipe after bb48e0e, so
no stage stamp differed), on copies of this run's two build folders. The base's views had been
written there by ``make views-db`` with the recipe's own settings from 00:48 to 01:07; ``make
views`` found them up to date (no stage rebuilt) and wrote the successor's from 02:31 to 02:55,
with the kit update's extraction rules; the target passed, both guards included. The successor's
read-back: 308 pins and 195 setup, 193 hold and 107 clock-to-output arcs in each Liberty,
cleaned-stream clock-to-output 583.4 / 431.4 / 346.3 ps at SS / TT / FF, 123,835 cells in the
logical netlist, 244,441 in the physical one (120,606 fill, decap and taps) and in the GDS, no
loaded net without parasitics (101 drivers without loads), two clocks in each SDC. These are the
figures of the views that make views-db wrote from run kit_eco_c5's database. The base's
read-back gave the counts of the earlier runs: 308 pins and 195 setup, 193 hold and 107
clock-to-output arcs in each Liberty, cleaned-stream clock-to-output 571.6 / 422.9 / 339.3 ps at
SS / TT / FF, 106,094 cells in the logical netlist, 246,987 in the physical one (140,893 fill,
decap and taps) and in the GDS, no loaded net without parasitics (101 drivers without loads),
two clocks in each SDC.

The successor's release run ended: ``SIGNOFF PASS thornback_eco: 31 passed; not applicable: antenna, rebuilt, levels``.
The session stopped right after it, so the ``make kit-eco-check`` that the target runs next was
not seen in this run. It passed on the same successor layout (the same final DEF) in run
``kit_eco_r6``.
