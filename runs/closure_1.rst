First closure run on the frozen outline (closure_1)
===================================================

Run closure_1 is ``make eco`` in the main build folder from commit fdbc11a (the last RTL
change, merged at f8d2b81, the pitch-derived supply grid, the fanout limit and the clock-tree
changes), with THREADS=6 and ROUTE_THREADS=11, starting at the supply grid stage on the
floorplan of the frozen outline. The database was then finished (fill, DEF, GDS) and judged by
``signoff`` twice: once straight from detailed routing, before the repair on the routed wires
(``closure_1_route``), and once after it (``closure_1``).

Floorplan and placement
-----------------------

The die is 158.112 x 237.060 um (37,482 um2, 1.4993:1) with the core 153.792 x 232.740 um.
The twelve macros, the pin banks and the soft blockages were placed by the existing query-based
scripts without a change. The grid has 8 channel strap pairs beside the macros.

================================== ============ ============ ===========================
Stage (SS unless noted)            Setup WNS    Setup TNS    Other
================================== ============ ============ ===========================
placement, estimate                -7.5 ps      -60.8 ps     53% utilisation, SLVT 1.5%
tree, before repair                -87.4 ps     -6,652 ps    56 port registers late
tree, repaired                     -12.7 ps     -143.7 ps    2,521 hold buffers, hold clean
global route                       -65.7 ps     -14,248 ps   zero overflow, 745,310 um
global route, repaired             -21.1 ps     -307.7 ps    hold clean, no slew miss
routed, extracted (6_eco SS start) -8.7 ps      -40.7 ps     hold clean, 6 slew misses
after the repair on routed wires   >= 0         0            18 cells changed, 38 nets
================================== ============ ============ ===========================

Global routing used 40.8% of M2, 46.4% of M3, 18% of M4 and M5 and under 4% of M6 and M7.
Detailed routing ended clean in six iterations (27,324, 4,704, 3,641, 118, 14, 0 violations)
in 81.6 minutes on 11 threads, with a peak of 26.5 GB: 589,298 um of wire and 1,079,657 vias.
Cells, taps and macros fill 19,358 um2, 54% of the core, against the 19,331 um2 measured at
freeze.

Clock tree
----------

=================== =============== ============ ======================================
Point               Insertion SS    Skew SS      Port registers from mean (SS, FF)
=================== =============== ============ ======================================
full_head, signoff  421.5 ps        84.1 ps      20.2 ps
tree, repaired      458.3 ps        79.1 ps      3.9 to 28.7, 2.3 to 24.9 ps
global route        471.7 ps        80.4 ps      1.7 to 29.7, 0.4 to 27.8 ps
=================== =============== ============ ======================================

The tree figures are the flow's estimates; runs/cts_insertion.rst gives the settings tried.
Insertion did not come down: it is set by the depth of the gated trees and the balancing
buffers above them.

Repair on the routed wires
--------------------------

Stage 6_eco extracted the routed wires and repaired one corner a session, with the SDC read
after extraction (runs/timer_agreement.rst)::

  eco SS start setup wns -8.7 tns -40.7
  eco SS start hold wns 0.0 tns 0.0
  eco SS start max slew violations 6
  eco SS cells added 8
  eco SS repaired setup wns 0.0 tns 0.0
  eco FF cells added 7
  eco TT cells added 0
  eco: 18 cells added, resized or moved, 38 nets rerouted

FF added seven hold buffers for the 5 ps margin; no corner started with a hold miss.

Sign-off of the routed database (closure_1_route)
-------------------------------------------------

The routed database was finished outside the build folder (fill, DEF and GDS by the flow's
finish script and stream rule) and ``signoff`` ran every check on it through a scratch
configuration that differs from signoff/thornback.toml only in the two layout file paths.
``make finish`` and the project's own checks then ran on the same stage in the build folder.

============== ======= ===========================================================================
Check          Result  Figures and notes
============== ======= ===========================================================================
slack          FAIL    setup -8.7 ps func SS, 11 of 22,527 endpoints (u_regs.addr[2]_reg to
                       ack_rdata[9]_reg); 35 of 36 items pass, hold met in both modes at SS, TT, FF
electrical     FAIL    6 pins of one net over 0.32 ns at SS, up to 0.419 ns (_130632_/Y)
ir             PASS    VDD 2.62%, VSS 2.35% (full_head: 3.96%, 5.30%)
drc            PASS    no V1.S.3 marker; 77 of 384 windows drawn; 53,682 markers in 15 rules that
                       stock blocks break too
routing        PASS    no router marker, open or short
clocks         PASS    port registers within the limit at every corner
power          PASS
lvs            PASS    by tracing the metal to the cells' pins (the kit has no LVS deck)
equiv, rtl     PASS    compared with scan_en = 0
gatesim        PASS    24 of 24
bench          PASS    16 of 16
coverage       PASS
placement, macros, grid, size, structure, crossings, corners, parasitics, sdc, constrained,
exceptions     PASS
============== ======= ===========================================================================

Own checks on the finished stage: targets pass (SLVT 3.3%, utilisation 54.1%, die 1.4993:1,
port banks), scan shift passes through all eight chains (10,622 flops, no mismatch), and the
four-state run passes.

Two misses are left, both on routed wires that the global route underestimated, and both are
what stage 6_eco repaired in its own timer. Its route step is the open problem: after reading
the repaired database it started global routing incrementally, connected the changed cells'
pins again and removed the wires of 38 nets, and the detailed router then reported 1.9 million
violations at 60% of its first iteration (29 GB), so it was stopped. The earlier trial, which
repaired and routed in one session, left 325. The next step is to repair and route in one
session per corner set, or to reroute with the guides of an untouched global route.

Not run or not judged here: the mutants check of this signoff run was still running when this
record was written (the function checks on 4402e2e gave 90% and 90%); the flow's own
``make timing-report`` was not run on this database; the clean-checkout ``make signoff`` was not
repeated for this run (the stages ran in the working build folder from commit fdbc11a, with the
finish rule later pointed back at 6_route.odb).
