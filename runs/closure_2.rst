Closure run with margins at global route (closure_2)
=====================================================

Run closure_2 is ``make signoff SIGNOFF_ARGS=--record`` with THREADS=6 and ROUTE_THREADS=10 in a
fresh clone of commit 6c92800, starting from an empty build folder. It took 84 minutes from
synthesis to the last own check. The clone lay outside the folder that holds the locked
limits, so signoff's lock check was not applicable in this run (``there is no ../shared/lock``).

Cause and fix
-------------

Run closure_1 met its repair at global route but missed once routed: setup by 8.7 ps on the
register read paths (``u_regs.addr[2]_reg`` to ``ack_rdata[9]_reg``) and slew on one net. Three
trials from the same clock tree, each stopping before detailed routing, read the paths at
global route:

=============================================== ============ ============ =========== ==========
Trial (global-route estimate, SS)               worst setup  TNS          register    area
                                                                          read paths
=============================================== ============ ============ =========== ==========
e0: the route stage of closure_1                -21.1 ps     -307.7 ps    -2.0 ps     19,358 um2
e1: 10 ps margin, two rounds, slew/cap margins  -16.6 ps     -215.5 ps    +12.9 ps    19,370 um2
e2: 20 ps margin, two rounds, slew/cap margins  -15.2 ps     -269.2 ps    not read    19,376 um2
=============================================== ============ ============ =========== ==========

The register read paths read 2 ps short at global route and 8.7 ps short at sign-off, so the
estimate was 7 to 10 ps optimistic on them. The paths that stay short at global route are the
solver's from the accumulator banks (``u_acc_bank_p1_s1_b.u_ram`` to ``u_solver.word[22]_reg``,
all SLVT already, 240 ps of macro clock-to-output and 65 ps of clock skew against them), which
closure_1 read at least 12 ps better once routed. The route stage now repairs every path to a
20 ps margin in two rounds with legalisation between them, and repairs slew and capacitance to
margins of 20% and 10% (e2).

Results
-------

=================================== ============ ============ ===========================
Stage (SS unless noted)             Setup WNS    Setup TNS    Other
=================================== ============ ============ ===========================
placement, estimate                 -7.5 ps      -60.8 ps     SLVT 1.5%
tree, repaired                      -12.7 ps     -143.7 ps    2,521 hold buffers
global route                        -65.7 ps     -14,248 ps   zero overflow
global route, repaired              -15.2 ps     -269.2 ps    111 hold buffers, hold clean
routed, signoff                     +1.9 ps      0            hold FF -9.5 ps, one slew pin
=================================== ============ ============ ===========================

Detailed routing ended clean after six iterations (27,525, 4,541, 3,881, 186, 30, 0
violations) in 34 minutes on 10 threads, with a peak of 26.0 GB: 592,434 um of wire and
1,080,667 vias. Cells, taps and macros fill 19,376 um2 (54.1% of the core).

``signoff`` gave SIGNOFF FAIL with 25 checks passed:

::

  FAIL  slack        34 of 37 items passed, 341 s
        fail hold/func/FF: -0.009504 ns (at least 0), g_lane[0].u_lane.add_high_re[6]_reg/QN to
             u_capture.tx_next[5]_reg/SI; 1 of 22522 endpoints miss
        fail hold/shift/FF: the same endpoint
        fail pending/setup/func/SS: nothing fails under the pending row
  OPEN  electrical   17 of 19 items passed
        fail slew/func/SS: 1 pins over; worst _125027_/Y 0.3287 ns (at most 0.32)

IR (VDD 2.62%, VSS 2.35%), DRC, routing, clocks (port registers within 31.8 ps of the mean
at SS against 47.2 ps), LVS, equivalence, gate simulation, bench, coverage and mutants passed.
The own checks passed: targets (SLVT 3.8%, utilisation 54.1%), scan shift through the eight
chains and the four-state run.

The setup miss is gone. The hold miss is a scan input path that global route read at least
19.5 ps better than the routed wires (its hold margin there was 10 ps), and the slew pin lies
3% over the limit after its 20% margin at global route. Both call for the repair on the routed wires, which is run
closure_3.
