Implementation run of release 1.2 (release_1_2)
===============================================

Release 1.2 carries two RTL repairs into a new layout: the estimate FIFO pairs by 16-bit beat
numbers, and a write cut by ``hresetn`` no longer stores HWDATA sampled after the fall. The tree
also holds the software abort of revision 1.1 in its RTL, bench and model, so the run builds the
base from synthesis and the kit-update successor from the base, and revision 1.1's gate-level
ECO is no longer built.

Run release_1_2 is clone r8 of main with its build folder a link to /var/cache, started from
an empty folder with ``make run-log finish ROUTE_LOCK=/var/cache/thornback/dr.lock`` at the
thread counts that make pins (THREADS=4, ROUTE_THREADS=8, KIT_ROUTE_THREADS=11). The times
below are UTC on 2026-12-26, on an AMD EPYC machine with 15 cores and 47 GB.

Synthesis and placement
-----------------------

At 61c4fda synthesis gave 112,311 cells and 11,790 um2 without the macros, against 106,193
cells for revision 1.1's patched copy. The 16-bit numbers add 320 entry flops and 100 push-line
flops to the FIFO, with two 16-bit compares per entry, and ``ahb_if`` gains the 32-bit held
write word. Placement ended at 54.5% of the core by the floorplan check (19,525 um2 in the
placer's own line, which rounds it to 55%), inside the outline fixed at RTL freeze, with these
scan chains::

    scan chain 0: 1563 flops, ends on u_canceller.basis_unit.m2_high_carry\[7\]_reg
    ...
    scan chain 6: 1562 flops, ends on u_canceller.fifo.entry_est\[1356\]_reg
    scan chain 7: 137 flops, ends on ahb_hrdata\[12\]_reg

The worst setup slack after detailed placement was -28.7 ps (TNS -1,494.5 ps). The floorplan
check and ``signoff run --early`` on this placement passed.

Tree stage: the accumulator banks' read paths
---------------------------------------------

The first tree stage (one BUFx4 ahead of the 33 word registers' clock pins, as in release 1.1)
ended at -35.4 ps on the read path from ``u_acc_bank_p1_s0_b`` into ``u_solver.word[21]_reg``,
and the route stage's global-route repair at -21.9 ps on 35 endpoints, all read paths into the
word registers. Release 1.1's base had -9.0 ps there after its tree stage and met at the global
route. The launching macro branch arrives at 465.7 ps and the word registers' leaves at 408.5
ps, and the path after the macro's 240 ps clock-to-output is about 640 ps of selection logic.
The route stage was stopped before its detailed route.

On that tree, one and two more BUFx4 stages in series ahead of the same pins (``probe``
sessions on ``5_cts.odb``, placement estimate) gave:

================== ================== ======================= ========================
Buffers in series  Read paths into    Paths that the word     Hold into the word
                   the word registers registers launch        registers, FF
================== ================== ======================= ========================
1                  -35.4 ps           +107.9 ps               +25.4 ps
2                  -12.6 ps           +104.9 ps               +25.5 ps
3                  +10.1 ps           +85.3 ps                +13.6 ps
================== ================== ======================= ========================

With three (SKEW_STAGES, ca1ae89) the tree stage ended at -14.2 ps on the read path into
``u_solver.issuing_reg``, which captures the same read data without a skew buffer. The paths
that it launches had 611.5 ps to spare and its hold 49.0 ps, so it joined the word registers
behind the buffers (bda7a4d). The third tree stage ended at -7.1 ps (TNS -39.4 ps) on
``u_solver.abort_reg``, with no port register outside 30 ps of its bank's mean, and the route
stage's global-route repair met every path at SS (worst +17.7 ps in its own table).

Route, repair on the routed wires, finish
-----------------------------------------

The route stage of the third tree ran from 21:35 to 22:55 (79.2 min, 26.2 GB peak). Its global
route read -73.3 ps before repair, and the repair met every path at both corners with 126 hold
buffers. The detailed route on 8 threads ended clean after 7 iterations::

    29,481 / 5,150 / 4,315 / 172 / 7 / 1 / 1 / 0 violations

6_eco found -12.9 ps at SS on the flow's extraction of the routed wires (one endpoint, into
``u_acc_bank_p0_s1_a``'s write data) and resized 34 cells to +14.2 ps on its own estimate, added
330 hold buffers at FF (from -1.2 ps) and none at TT, and routed every signal net again
(29,596 / 5,288 / 4,392 / 149 / 2 / 1 / 1 / 0 violations, 73.7 min). The finish and stream
stages ended at 00:18.

================== ============== =========== ============
Stage              Time           Length      Peak memory
================== ============== =========== ============
synthesis          20:18 - 20:20  1.8 min     0.7 GB
floorplan, grid    20:20 - 20:20  0.5 min     0.9 GB
placement          20:20 - 20:29  8.2 min     1.5 GB
tree (three runs)  20:29 - 21:35  13.4, 11.6  2.7 GB
                                  and 11.1
                                  min
route              21:35 - 22:55  79.2 min    26.2 GB
6_eco repair       22:55 - 23:03  8.3 min     2.6 GB
6_eco reroute      23:03 - 00:17  73.7 min    24.6 GB
finish and stream  00:17 - 00:18  0.7 min     1.5 GB
================== ============== =========== ============

The stage times come from ``build/run/stage_times.txt``. The first two route stages were stopped
by hand and wrote no line there.

Sign-off of the base
--------------------

``make signoff SIGNOFF_ARGS=--release`` started at 00:25 in the same clone at 456f18b, after the
final database was built (a first start at 00:24 was stopped after 30 s because the clone had no
``../shared`` beside it and signoff reported the lock as not applicable; a link to the shared
folder was made, and ``signoff lock`` passed). The base's ``--release`` ran 1,602 s with a peak
of 8.7 GB and ended::

    FAIL  gatesim      22 of 24 items passed
            fail synth/test=singular: fails from seed3: BENCH FAIL singular: copy edge: the stimulus does not tell the four LAMBDA and floor pairs apart
            fail final/test=singular: fails from seed3: ...
    FAIL  record       16 of 20 items passed
            fail listed: 3 figures are not in runs/signoff.csv (--record writes them): bench_abort_depth_db, bench_abort_idle_cycles, bench_write_spacing_cycles
            fail cell_area_um2: 13190, recorded as 12492 (within 250)
            fail synth_cells: 1.123e+05, recorded as 1.0619e+05 (within 2.12e+03)
            fail timed_endpoints: 47088, recorded as 45268 (within 905)
    SIGNOFF FAIL thornback (not signed off): 27 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout check passed: setup +2.4 ps at SS (``coef_rd_en_reg`` into a coefficient bank's
address), +114.0 ps at TT and +156.5 ps at FF, hold +6.7 ps at FF, slew 0.3179 ns against 0.32,
fanout 32 of 32, port skew 30.0 ps at SS and 31.5 ps at FF against 47.15 ps, IR drop 2.09% VDD
and 2.35% VSS, 122.3 mW at TT. Coverage was 99.6% of lines and 98.7% of branches, and the
mutants 27 of 30 and 18 of 20, with the five survivors of runs/mutant_survivors.rst. Of the own
checks, scan shift (11,077 flops in 8 chains) and four-state passed, and ``make targets`` failed
its utilisation band (56.2% of the core against 54% +-2 points; SLVT share 4.5%, aspect 1.4993
and the port banks passed).

The record failed because runs/signoff.csv held release 1.1's base. ``--record`` runs of this
database with ``--only size,constrained,bench``, ``--only placement`` and ``--only
slack,power,routing`` renewed every base row (cc287b1), since a release compares with the
record and refuses to write it.

Bench stimulus that moved with the bus timing
---------------------------------------------

Two of the bench's runs judge figures of bursts that the bench draws at run time, and both
draws moved when writes gained two wait states, because the bus driver draws a filler HWDATA
word from the same generator in every wait cycle.

The ``swap`` run's depth after its fourth update fell below 25 dB at 6 of 120 clock phases
(``+verilator+seed`` 3, 16, 22, 43, 48 and 52, 11.2 to 24.9 dB) on the repaired RTL and at none
of 120 on 8dd8a92's. A probe copy of the bench and RTL printed the captured bursts of seed 43,
and the model solved both (8dd8a92's, 40.8 dB, and the repaired RTL's, 15.8 dB) to exactly the
coefficient words that the block read back, so the block followed the specification and the
figure moved with the signal. The signoff trial ``--only gatesim`` on the synthesised netlist
failed the run from its third random start (24.5 dB). 456f18b seeds the run's multitone and
injected PIM sets from the run's seed. Then 60 random starts (``+verilator+rand+reset+2``) gave
39.3 to 44.6 dB. Other seeds are other signals: ``+seed=5`` and ``+seed=24`` gave 24.4 and 19.1
dB of 24 seeds, and the specification's 25 dB covers the workload signal only.

The ``singular`` run's copy-edge test failed in gate simulation from seed 3 (above) because its
burst left no floor that tells four LAMBDA and floor pairs apart, so there was nothing to
measure. The same had happened on 8dd8a92's RTL at seeds 14, 25 and 27. 3245c15 lets each of
the test's two updates end such a capture unmeasured and try the next, four at most. From 60
random starts 58 passed; seeds 10 and 46 found no separating capture after the copy in four
tries and fail. The start of all ones passes.

Successor
---------

The make target built the successor from the base's ``6_eco.odb`` beside the base's first
sign-off, as before: 7,811 replacements chosen by slack and no barred cell left (00:25 - 00:27),
then repair one corner a session at the updated RC. At SS it started from -234.8 ps (TNS -61 ns,
1,094 slew pins), with the worst paths in the estimate FIFO's new compares, and ended met after
20.2 min; the word registers' launched paths had 18.3 ps, under the 60 ps that an extra skew
buffer needs, so none was added. FF started at -37.3 ps of hold and TT met. The repaired block
holds 132,227 cells, 68.79% of the core (release 1.1's successor: 123,823, 66.0%).

Sign-off of the successor
-------------------------

Its detailed route on 11 threads started at 00:58, when the base's first sign-off released the
route lock. The partial ``--record`` runs of the base ran beside it from 00:58 to 01:38 without
trouble. From 01:38 the base's second ``--release`` ran beside it too (the first had peaked at
8.7 GB), with the CI function tests of a clean clone at low priority. At 01:42, in the router's
third iteration (26,156 and 3,269 violations after the first two), the kernel ended the router
at 28.3 GB of its own::

    Out of memory: Killed process 4843 (openroad.bin) total-vm:29688864kB, anon-rss:28981564kB
    run: 5.41 hours from the first step to the last; machine peak 46.4 GB

A detailed route needs the machine to itself apart from light jobs, as the README says; the
base's sign-off, its routing check's tiles and the tests together took the rest. The route was
started again alone at 02:04 (``make kit-eco`` with the same stamps).

The second route ran alone from 02:04 to 03:04 (59.5 min, 28.3 GB) and ended clean::

    26,156 / 3,269 / 2,414 / 103 / 7 / 4 / 4 / 0 violations

On the routed wires at the updated rules the swap stage found -13.4 ps at SS (TNS -94.6 ps) and
mended it with 45 threshold swaps to +10.1 ps, and -4.2 ps of hold at FF, mended with 101 swaps
to +3.0 ps; TT had +5.7 ps of hold. The final database and stream were written at 03:12, and
``make kit-eco-check`` passed on them (no barred instance; outline, macros, 320 pin lines and
147,026 supply lines as in the base).

The run's own table (``build/run/stage_report.txt``, times from the first step)::

    thornback/6_route                      1:17     79.2      26.3        30.2      0
    thornback/6_eco                        2:45     73.7      24.7        34.5      0
    signoff_thornback                      4:06     26.7       8.7        26.9      1
    thornback_eco/2_repair_SS              4:08     20.2       3.7        26.9      0
    thornback_eco/3_route                  4:39     44.7      27.8        46.4    137
    thornback_eco/3_route                  5:45     59.5      28.3        none      0
    thornback_eco/7_stream                 6:52      0.3       0.9        none      0
    run: 6.89 hours from the first step to the last; machine peak 46.4 GB

The columns are start, minutes, peak GB of the step and of the machine, and exit status. The
memory log ended with the first ``make signoff``, so later steps have no machine figure.

``signoff run signoff/thornback_eco.toml --record`` on the successor's final database (03:13 -
03:40, beside its views) ended::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS thornback_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup +10.1 ps at SS (``set_reg`` into ``u_acc_bank_p0_s1_a``'s write data), +135.9 ps at TT
and +172.7 ps at FF, hold +3.0 ps at FF, slew 0.3184 ns against 0.32, port skew 28.7 ps at SS
and 30.3 ps at FF, IR drop 2.09% VDD and 2.36% VSS, 129.7 mW at TT, 132,229 placed cells (68.8%
of the core). It wrote the successor's rows of runs/signoff.csv. ``tests/scan_shift.sh`` on
its final database then passed: "scan shift: PASS (8 chains, 11077 scan flops)".

Release runs at 2259270
-----------------------

In the next session the same clone and build folder were still on the machine, at commit
2259270, whose tree differs from cc287b1 only in documents and run records (runs/signoff.csv
gained the successor's rows). ``signoff run signoff/thornback_eco.toml --release -j 12`` (04:25 -
04:58) ended::

    PASS  frozen       8 of 8 items passed
    PASS  faults       1 of 1 items passed, 43 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS thornback_eco: 31 passed; not applicable: antenna, rebuilt, levels

with the figures of the ``--record`` run above (setup +10.1 ps at SS, hold +3.0 ps at FF,
129.71 mW). Its fault case, the successor's database damaged by
``tests/faults/eco_kit_damage.tcl``, made ``make kit-eco-check`` say FAIL. Then ``signoff run
signoff/thornback.toml --release -j 12`` (04:59 - 05:31) on the base gave "SIGNOFF PASS
thornback: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults", with the
figures of its first ``--release`` run. Both drew the mutants 0, 8, 19, 98 and 109 as survivors.

``flow/checks/targets.sh`` on the successor's final database, with ``TARGETS_UTILISATION=report``
and the release run's SPEF, as ``make abort-checks`` runs it on revision 1.1, ended::

    slvt_share             5.4% (7118 of 132229 cells)        at most 35%                    PASS
    utilisation            68.8% of 35793.6 um2               reported, ECO outline          REPORTED
    die_aspect             1.4993 (height over width)         1.5 +-2%                       PASS
    port_banks             292 registers, figures above       measured at slow and fast      PASS
    targets PASS

The successor's west bank reads 30.3 ps at FF there, 0.3 ps over the plan's 30 ps, as in the
sign-off figures above.
