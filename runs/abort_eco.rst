Revision 1.1 on the successor: the software abort as a gate-level ECO (abort_eco)
==================================================================================

Run ``abort_eco`` builds revision 1.1 from the released successor of release 1.0. It started from
the successor's routed database before fill (``build/thornback_eco/3_swap.odb`` of run
``release_1_0``, whose final DEF has the md5 e714a959 of runs ``kit_eco_c5`` and ``kit_eco_r6``),
in clone ``main`` with copies of that run's build folders, on this machine alone apart from
short function runs.

The patch
---------

The RTL patch adds a one-cycle stop register for CTRL bit 2 beside START's and ends a busy capture
with its abort pulse instead of its done pulse. Synthesis of the patched copy gave 106,205 cells
and 10,623 flip-flops, one more than the base's 10,622: the stop register, which Yosys names
``u_capture.stop_reg``. Its data input is the NOR of the inverted write data bit 2 with the
OR5 of START's decode, and its QN output feeds the capture's busy, done and abort registers.
The gate-level patch (eco/abort/gates.tcl) was written by hand from that netlist and takes the
same decode from the successor, where START's OR5 already exists:

=========================== ==================== ============================ ==============
Cell                        Master               Job                          Placed at (um)
=========================== ==================== ============================ ==============
``abort_write_decode``      OR5x1_ASAP7_75t_L    decode of CTRL bit 2         47.682, 56.700
``abort_write_pulse``       INVx1_ASAP7_75t_L    stop register's data         47.898, 57.240
``u_capture.stop_reg``      DFFHQNx1_ASAP7_75t_L stop register, START's leaf  52.218, 56.160
``abort_busy_keep``         OA21x2_ASAP7_75t_L   busy cleared by a stop       113.616, 113.940
``abort_done_keep``         OA21x2_ASAP7_75t_L   no done pulse at a stop      113.238, 113.940
``abort_stop_seen``         NOR2x1_ASAP7_75t_L   stop while busy              112.752, 112.860
``abort_pulse``             OR2x2_ASAP7_75t_L    abort pulse on a stop        99.900, 115.020
=========================== ==================== ============================ ==============

The table is the first database's. In the later ones ``abort_stop_seen`` is a NOR3x1 that also
takes the core reset (below). Every master is allowed by the kit update's exclusion list, which
the patch stage checks. The stop register is not on a scan chain. Each new cell was put at the mean of the cells that it
connects to and legalised with every other cell locked. The patch touched 17 nets: the 7 new
ones and 10 that gained or lost a pin (the three data nets that now feed the new gates, the busy
register's output, the five decode inputs and the clock leaf of the register block).

Incremental route, and why it was left
--------------------------------------

The stage first routed only the touched nets, with every other wire kept and guides from an
incremental global route. OpenROAD's detailed router still walks the whole block in each
iteration and computes pin access for every instance (62,883 groups), and it stopped twice on a
pin of a net that the patch had not touched:

=========================================== ======================= ==============================
Attempt                                     Time, peak memory       Router's last lines
=========================================== ======================= ==============================
touched nets, 4 threads                     1 h 12 min, 25.0 GB     ``Completing 80% with 109
                                                                    violations``, then ``[ERROR
                                                                    DRT-1231] Pin _180382_/B does
                                                                    not have access point`` and
                                                                    the stage stopped at the end
                                                                    of the 0th iteration
touched nets and the net on ``_180382_/B``  about 45 min to the     0th iteration 16 min with 111
(``_019630_``), 11 threads                  error, 26.4 GB          violations, 1st iteration 134
                                                                    to 90, then in the 2nd
                                                                    ``[ERROR DRT-1231] Pin
                                                                    u_solver.g_adder\[0\].adder.
                                                                    padded\[28\]_reg/D does not
                                                                    have access point``; stopped
                                                                    by hand, since the same error
                                                                    had ended the first attempt
=========================================== ======================= ==============================

``_180382_`` is an XNOR2x1 at 83.3, 45.9 um, about 30 um from the nearest new cell, and its net
had kept its wires. In both attempts the router ripped up kept nets near its violations and then
found no access point on one of their pins among the kept wires, as the closing notes of the
sign-off command describe for ECO routes on routed blocks. Each attempt costs most of a full
route's time and all of its memory, and the failing pin is only known at the end. The stage
therefore falls back, as the successor's own route does, to removing every signal wire and
routing the whole block again on the kept guides (``ABORT_REROUTE = all``), followed by the
successor's threshold-swap stage for the last hold and slew misses.

Function checks of the patched copy
-----------------------------------

The patched bench keeps the released twelve runs and adds the ABORT cases to ``registers``,
``reset_ahb``, ``tone`` and ``continuity`` (doc/design_review.rst, rows 28 to 33). On the
patched RTL it passed every run, with 99.6% of lines and 98.3% of branches covered and 27 of 30
and 18 of 20 control mutants caught. The five survivors are the released design's (0, 7, 19, 98
and 109). A second draw (``--seed 2``) gave 27 of 30 and 16 of 20, and one of its survivors, a
SINGULAR register loaded in every cycle, led to SINGULAR reads during the solve; the draw's
other survivors lie in the released RTL (number 92 shows that no run changes SHIFT5 between
updates), and run record mutants_seed2 answers them. The figures that the patched configuration
holds as goals:

=============================== ======= ==========================================================
Figure                          Value   Goal
=============================== ======= ==========================================================
``bench_write_spacing_cycles``  18      at least 17, the interface's spacing of two writes
``bench_abort_idle_cycles``     21      at most 27, the read's own transfer of 10 ``hclk`` waits
``bench_abort_depth_db``        39.4    at least 25 dB, the specification's depth
=============================== ======= ==========================================================

``make abort-function`` in clone ``main`` then passed inside the patched copy: 47 model tests,
random starts (6 of 6), the lane order of ``workload``, ``worstcase`` and ``singular`` (27.00
lane cycles per path and sample), the four-state run and the mutant proofs.

Full reroute on the kept guides
-------------------------------

With ``ABORT_REROUTE = all`` the patch stage removed the wires of all 125,062 signal nets, found a
guide on every one, and the router (11 threads) routed the block in 1 h 35 min with a peak of
27.5 GB (``/usr/bin/time``), close to the successor's own route (82.4 min, 27.5 GB in run
``release_1_0``). It ended clean after eight iterations:

====================== ======== ======= ======= ===== ===== ===== ===== =====
Iteration              0        1       2       3     4     5     6     7
====================== ======== ======= ======= ===== ===== ===== ===== =====
violations             21,871   2,683   1,846   81    12    11    11    0
====================== ======== ======= ======= ===== ===== ===== ===== =====

The successor's threshold-swap stage then ran on the new wires with its checks, extracted at the
updated rules, one corner a session (8 minutes in all):

=================================== =========== =========== ============================
Session                             setup, SS   hold        swaps
=================================== =========== =========== ============================
routed, before swaps                +8.8 ps     +2.2 ps FF  13 slew misses at SS
SS setup walk and slew              +15.8 ps                1 SLVT cell for setup, 1 SLVT
                                                            driver mends the 13 slew misses
FF hold walk (3 ps margin)                      +2.8 ps FF  11 cells to RVT, one endpoint
                                                            left between 0 and 3 ps
TT hold walk                                    +4.2 ps TT  none
final SS session                    +13.1 ps    +6.3 ps SS  checks passed: setup met, no
                                                            slew or capacitance violation
=================================== =========== =========== ============================

The final database holds 123,828 cells at 66.01% of the core (118,301 LVT, 5,359 SLVT or 4.33%,
168 RVT), the seven new cells more than the successor's 123,821 counted by the same stage.
These are the flow's own figures; signoff's follow.

Sign-off, and the missing reset term
------------------------------------

``signoff run signoff/thornback_abort.toml`` on this database took 2,165 s beside the views and
the own checks:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 727 s
           fail registers: 1 of 10623 registers' next states differ from the synthesised netlist: capture_abort_reg
   FAIL  rtl          4 of 6 items passed, 1729 s
           fail registers: 498 of 10812 registers' next states differ from the RTL: capture_abort, solver_read_bank[0], ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for thornback_abort: run once with --record, and commit it
   SIGNOFF FAIL thornback_abort (not signed off): 28 passed; failed: equiv, rtl, record; not applicable: antenna, rebuilt, levels

Every other check passed, frozen among them (cells_added 7, cells_moved 0, cells_removed 0,
cells_resized 13, nets_rerouted 44,824 of 125,062), with setup +13.1 ps at SS, hold +2.8 ps at FF,
IR drop 2.62%, 128.6 mW at TT, 123,830 placed cells, the DRC deck clean beyond a stock block's
markers, and the goals (write spacing 18, abort idle 21, depth 39.4 dB).

The cause is in the gate patch, not in the RTL. The RTL's abort register takes
``!rst & !(start & !busy) & (rx_missed | (busy & stop))``. The patch ORed ``stop & busy`` into
the register's old next state, which already holds the reset, but left the reset out of the new
term. With the core reset high while the stop register holds 1 and the capture is busy, the
patched netlist loads 1 where the RTL loads 0. The ``rtl`` check's 498 registers start with the
same register; they were not analysed further. eco/abort/gates.tcl now builds the term with a
NOR3x1 whose third input is the core reset as buffered near the capture (the net on the B pin of
the AOI21 that drives busy's data, traced through four buffers to ``rst_n_sync_reg``).

The database with the fix was patched, routed, swapped and judged again in run ``abort_eco_2``
(below).

Own checks and views of this database
-------------------------------------

``make abort-kit-check``: no barred instance, and the outline, the 12 macros, the 320 pin
shapes and the 147,026 supply shapes the same as the base's. ``make targets`` (utilisation
reported): SLVT 4.3% (5,359 of 123,830 cells), die aspect 1.4993, port banks within their
bounds. The scan shift through the patched database passed (8 chains, 10,622 scan flops). It
first ran with the utilisation held to 54% and failed there, as it would on the successor,
which led to the report-only setting. ``make views-db`` wrote and read back the views: 308
pins, 195 setup, 193 hold and 107 clock-to-output arcs at each corner, 123,842 cells linked,
244,451 placements in the GDS, no loaded net unannotated, one SDC a mode and corner. The slowest
clock-to-output of the cleaned stream is 583.3, 431.5 and 346.5 ps at SS, TT and FF, within
0.2 ps of the successor's.

Second database: the reset in the stop term (abort_eco_2)
---------------------------------------------------------

Run ``abort_eco_2`` rebuilt the patched database with the NOR3 of commit 5984183, in clone
``main`` on the same copies of the successor, and judged it with ``signoff run
signoff/thornback_abort.toml --record``. The stages, with ``/usr/bin/time`` figures:

=========================== =========== ============ ==============================================
Stage                       Time        Peak memory  Result
=========================== =========== ============ ==============================================
gate patch                  50 s        2.5 GB       7 cells, the NOR3 at 111.240, 113.940 um
full reroute, 11 threads    89 min      27.5 GB      0 violations; the router's own peak 26.8 GB
extraction and swap stage   6.5 min     2.5 GB       3 cells to SLVT, 20 to RVT; final SS session:
                                                     setup met, no slew or capacitance violation
fill and stream             48 s        1.6 GB
``signoff run --record``    44 min      11.7 GB      see below; the machine held 28.2 GB at most
                                                     with the views written beside it
=========================== =========== ============ ==============================================

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 1096 s
           fail fanout/func/SS: 1 pins over; worst place30760/Y 33 (at most 32)
   FAIL  equiv        6 of 7 items passed, 491 s
           fail pending/*: nothing fails under the pending row thornback_abort:equiv: remove the row
   FAIL  rtl          6 of 7 items passed, 1689 s
           fail pending/*: nothing fails under the pending row thornback_abort:rtl: remove the row
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL thornback_abort (not signed off): 27 passed; failed: equiv, rtl, electrical, record;
   not applicable: antenna, rebuilt, levels

Equivalence with the patched copy's synthesis and the random runs against the patched RTL
passed, so the reset term was the whole cause of the first database's failures, and their
pending rows failed only because nothing failed under them. ``record`` failed only because the
configuration had no row yet; the run wrote its 21 rows to runs/signoff.csv. Every other check
passed: frozen (cells_added 7, cells_moved 0, cells_removed 0, cells_resized 23, nets_rerouted
44,997 of 125,062), setup +10.2 ps at SS (+130.7 TT, +169.5 FF, shift +411.5 SS), hold +3.0 ps
at FF (+7.8 TT, +16.2 SS), IR drop 2.62%, 128.6 mW at TT, 618,850 um of wire, port skew
31.4 ps, the DRC deck clean beyond a stock block's markers, mutants 27 of 30 and 18 of 20 with
the same five survivors, coverage 99.6% and 98.3%, and the goals (write spacing 18, abort idle
21, depth 39.4 dB). The slowest bench run took 38.5 s against signoff's 40 s, with the views
written beside it.

The fanout failure is again the gate patch's. The NOR3 took the reset from the net on the B pin
of the AOI21 that drives busy's data, which ``place30760`` (BUFx2) already drove to 32 loads,
so the 33rd broke signoff's fanout limit of 32 in every mode and corner. The reset tree holds
a buffer of the same polarity, ``place30765``, 0.3 um from the NOR3's first place, with 27
loads. eco/abort/gates.tcl now takes the reset from its net (commit b4d9f2e), and the patch
stage logs each touched net's loads: 28 on ``net30765`` in the patch of that commit, 21 at most
on the others. That database is built and judged by the release run, not yet in this clone.
The release run's fourth attempt (run record "Release run of revision 1.1 (release_1_1)") built
it and judged it with ``--release``: "SIGNOFF PASS thornback_abort: 31 passed", fanout 32 at
most.

Own checks and views of the second database: ``make abort-kit-check`` passed (no barred
instance; outline, 12 macros, 320 pin shapes and 147,026 supply shapes unchanged), the function
checks passed in the copy (47 model tests, 6 random starts, four-state, the mutant proofs),
``make targets`` reported SLVT 4.3% (5,360 of 123,830 cells) and passed, the scan shift passed
(8 chains, 10,622 scan flops), and ``make views-db`` wrote and read back its views (308 pins,
195 setup, 193 hold and 107 clock-to-output arcs at each corner, 123,842 cells linked, 244,450
placements in the GDS, slowest cleaned-stream clock-to-output 582.0, 430.4 and 345.5 ps at SS,
TT and FF).
