Kit-update ECO (kit_trial to kit_eco_r6)
========================================

The kit's late update bars every cell with a drive below x1, in every threshold flavour, and
the SLVT sequential cells. It also adds 10% of wire capacitance on M1 to M4 and 6% on M5 to M7.
The ECO successor must hold no barred instance, with the macros, pins and supply grid where the
base has them. This record covers the scripts of ``make kit-eco``, their trials on databases
of the base before it was signed off (closure_2 and earlier stages, then closure_3 and run c6's
global route), the ECO on the signed-off base of run closure_5 (kit_eco_c5), which gave
SIGNOFF PASS for ``thornback_eco``, and the successor of release 1.0 (kit_eco_r6), built and
judged by the clean-checkout ``make signoff`` of bb48e0e with the same layout. The last
section lists what is still open.

Technology of the updated kit
-----------------------------

Three scripts under flow/tech/ read the installed platform and write into
build/thornback_eco/kit/ at build time (``make kit-tech``):

================ ========================================= =========================================
Script           Reads                                     Writes
================ ========================================= =========================================
exclusion.py     every Liberty file of the SS corner       exclusion.txt, remap.tcl, families.txt
layer_rc.py      the platform's setRC.tcl                  setRC.tcl for set_layer_rc
rcx_rules.py     the platform's rcx_patterns.rules         rcx_patterns.rules for extraction
================ ========================================= =========================================

The exclusion list holds 286 of the kit's 835 masters: every cell with an output whose size
token is below x1 (xp2 to xp75) and every SLVT cell with a flip-flop, latch or clock-gating
group. Physical cells (fill, taps, decaps) have no output and so no drive. Of the 84
combinational LVT families, 35 exist only below x1, and the same holds for SLVT and RVT.

For each barred master remap.tcl names its replacement, chosen in this order: the smallest
allowed size of the same family; another allowed cell with the same pins and function (a
buffer for the HB delay cells); the allowed complement followed by an INVx1 (MAJI, NAND4, NOR4,
AOI31, OAI211 and the like); or a two-level decomposition written out in exclusion.py (AOI311,
AOI321, OAI311, OAI32, OAI321, OAI322, A2O1A1I, A2O1A1O1I, O2A1O1I, and HA as NAND2 and XNOR2).
SLVT sequential cells take the LVT cell of the same name. Every replacement is simulated over
all inputs against the barred cell's Liberty function, and the script stops when one differs
or when a barred master has no replacement.

The layer RC scales the capacitance of M1 to M7 in setRC.tcl and keeps resistances and vias.
The single signal and clock wire figures take the M2 to M4 factor, 1.10, because most signal
wire runs there. The extraction rules scale the coupling and fringe columns of every pattern of
M1 to M7 (2,005 rows) and leave the RESOVER tables, which hold distances and resistance only.
signoff/thornback_eco.toml points each corner's ``rcx`` at that file.

Barred instances of the base
----------------------------

``flow/scripts/eco_kit_census.tcl`` counts the barred instances by master and family. The
databases are the placed and clock-tree stages of the main build and the global route of the
clean-checkout run ``closure_2`` (commit 6c92800); the stages up to the tree are the same
scripts in both.

=============== ========== ========== ========== ==========================================
Family          place      tree       grt        Replacement
=============== ========== ========== ========== ==========================================
XNOR2           16,507     16,505     16,460     XNOR2x1
NOR2            7,370      7,362      7,357      NOR2x1
OAI21           6,938      6,937      6,933      OAI21x1
NAND2           6,567      6,554      6,547      NAND2x1
AOI21           6,296      6,294      6,288      AOI21x1
MAJI            4,830      4,830      4,830      MAJx2 and INVx1
INV             4,807      4,810      4,799      INVx1
NOR3            4,784      4,784      4,781      NOR3x1
XOR2            4,390      4,390      4,371      XOR2x1
O2A1O1I         2,709      2,709      2,709      OR2x2 and AOI21x1
HB1, HB3, HB4   8          2,528      2,635      BUFx2
A2O1A1I         2,005      2,005      2,005      AO21x1 and NAND2x1
OAI22           1,491      1,491      1,490      OAI22x1
NAND3           717        716        715        NAND3x1
OAI211          627        627        627        OA211x2 and INVx1
AOI211          607        607        607        AOI211x1
NOR4            534        534        534        OR4x1 and INVx1
OAI31           432        432        432        OA31x2 and INVx1
OAI221          421        421        421        OA221x2 and INVx1
A2O1A1O1I       395        395        395        AO21x1 and AOI21x1
AOI22           277        277        277        AOI22x1
AOI31           271        271        271        AO31x2 and INVx1
NOR5            143        143        143        OR5x1 and INVx1
AOI221          140        140        140        AOI221x1
NAND5           123        123        123        AND5x1 and INVx1
NAND4           219        219        219        AND4x1 and INVx1
9 others        239        239        239        two to four cells each
total           73,847     76,343     76,348
of all cells    101,979    105,281    105,691
=============== ========== ========== ========== ==========================================

The 9 others are OAI311 (58), AOI32 (55), OAI321 (36), OAI222 (33), AOI311 (27), OAI32 (15),
AOI321 (12), AOI33 (2) and OAI33 (1). Each family counts both flavours, LVT and SLVT. No SLVT
sequential cell is in any of these databases, because the flow's repair may not use SDF or
ICG cells in any flavour, so the flip-flop rule changes nothing here. The HB
cells are the hold buffers of the tree and route stages.

About 72% of the cells are barred, and about 13,000 of them need a replacement of two or more
cells. The ECO is therefore close to a new mapping of the block, not a patch.

The ECO stage
-------------

``make kit-eco`` runs in build/thornback_eco/ on build/thornback/6_eco.odb, the base's final
routed database before fill (``KIT_ECO_BASE`` names another database for a trial):

1. ``1_remap``: the base is timed at SS at the updated RC, every barred instance is swapped or
   replaced in place (by slack where there is a choice, see below), the new and resized cells
   are legalised with every other cell locked, supply pins are connected again and the block
   is routed globally.
2. ``2_repair``: one session a corner (SS, then FF, then TT) repairs at the updated layer RC with
   the exclusion list as don't-use, on the global route's parasitics. The SDC is read after the
   parasitics, so the port budgets' reference register is the one at that corner. SS first
   delays the clock of the solver's word registers, then repairs slew, capacitance, fanout,
   setup (every violating endpoint, 10 ps margin) and hold. FF loads SS as well and repairs
   hold against SS setup, TT repairs hold. SS and FF repair again after each legalisation and
   global route, up to two rounds.
3. ``3_route``: detailed route on 11 threads (``KIT_ROUTE_THREADS``), under the lock that
   ``KIT_ROUTE_LOCK`` names, if any.
4. ``3_swap``: the routed wires are extracted with the updated rules, and the last hold and slew
   misses are mended by threshold swaps that keep every wire (see the run of record below).
5. ``7_final``: fill, DEF and GDS, as the base's finish stage does.

Each stage reruns when the content of its inputs or its settings change, through md5 stamps in
the ECO's folder, as the base stages do. ``make kit-eco-base-report`` times the base extracted
with the platform's rules and with the updated ones, and ``make kit-eco-report`` times the
successor, each mode and corner in a session of its own. ``make kit-eco-estimate-report`` does
the same on global-route estimates, and ``make kit-eco-repair-report`` on the repaired
successor alone.

The route step
--------------

The plan was an incremental route: ``global_route -start_incremental`` before the edits, the
wires of every net whose pins changed or moved removed, ``global_route -end_incremental``,
then ``detailed_route``. The census already rules it out in practice. On the global route of
closure_2, 113,306 of 119,960 signal nets (94%) touch a changed cell, so nearly every wire goes.

It also proved unsound in two trials. After the replacement session's incremental route, 25,812
of the 113,079 nets on changed cells of the tree database had no guide at all (3,217 of them
with four or more pins spread over 3 um). In a second repair round the incremental router
stopped with::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (234, 177) usage=65535 limit=3300

The stage therefore removes every signal wire (``KIT_ECO_REROUTE = all``, the default), routes
the block globally again after each session's edits, and gives the detailed router the guides
of that global route. Before the detailed route a check counts nets with neither wires nor
guides and routes globally once more if it finds one. It found none in the trials. The
incremental path is still there under ``KIT_ECO_REROUTE = touched``, for a smaller change.

On closure_2's routed database the replacement session removed the wires of 106,943 nets,
legalised 89,332 new or resized cells (0.1 um on average, 4.5 um at most, HPWL +3%) and routed
the block globally without overflow: 805,411 um, with M2 at 43.8%, M3 47.4%, M4 20.8% and M5
20.4% of capacity (745,310 um for the base at global route in run closure_1). The whole session
took about a minute. With the incremental router left in, its ``-end_incremental`` ran over
nine minutes on one thread on the same database before it was stopped.

Against its start, signoff's ``[frozen]`` check passed on the repaired database (ports, pins,
pin order, outline, and V7, M8, V8 and M9 unchanged) and counted cells_added 15,445,
cells_removed 9, cells_resized 76,974, cells_moved 43,375 and nets_rerouted 106,940. Added
cells include the hold and repair buffers, and a replaced cell that keeps its name counts as
resized.

Checks of the repaired database
-------------------------------

Before its detailed route, the repaired successor was given to ``signoff`` through a scratch
copy of signoff/thornback_eco.toml that pointed at it and at closure_2's synthesised netlist
and routed database. equiv proved it equal to the synthesised netlist with scan_en at 0 (99
outputs, 10,622 registers' next states, clocks and resets, 1,848 macro inputs), so the
replacements keep the function. structure, crossings, placement, macros and grid passed too.
corners accepted the scaled rules at SS, TT and FF and then failed, as it must on a database
without routed nets, when extraction found none.

Timing
------

The base was extracted with the platform's rules and with the updated ones
(``make kit-eco-base-report``), and each mode and corner was timed in a session of its own with
the SDC read after the parasitics. The successor is not routed, so its figures are the flow's
global-route estimates at the updated layer RC (``make kit-eco-estimate-report``), after the
three repair sessions. Macro paths rest on the typical-only SRAM views under a 10% derate, so
every figure is an estimate.

============ ======== ================ ================ =================
Mode, corner Check    base, old rules  base, new rules  ECO, estimate
============ ======== ================ ================ =================
func SS      setup    1.9              -7.9 (16)        -64.8 (35)
func SS      hold     16.0             17.3             14.0
func TT      setup    96.1             92.7             120.6
func TT      hold     1.6              2.3              8.6
func FF      setup    142.9            141.0            163.9
func FF      hold     -9.5 (1)         -9.4 (1)         -2.7 (4)
shift SS     setup    400.2            392.8            348.5
shift SS     hold     24.3             24.6             27.6
shift TT     setup    538.2            533.1            500.8
shift TT     hold     13.0             13.2             12.4
shift FF     setup    614.2            610.1            584.3
shift FF     hold     6.3              6.5              4.8
============ ======== ================ ================ =================

Slack is in ps, with the number of violating endpoints in parentheses. The added wire
capacitance alone takes 9.8 ps from the base at SS and leaves 16 endpoints failing. The base's
one FF hold miss (u_capture.tx_next[5]_reg/SI from a lane register, -9.5 ps) is in the flow's
extraction at both rules. The SS slew misses of the successor (30 pins, against 2 on the base
at the new rules) appeared when the last global route moved the parasitics after SS had
repaired them.

The replacement costs far more than the wires. The SS session began at -217.2 ps (TNS
-64.3 ns, 1,155 slew misses) and its repair reached -73.8 ps. The worst path runs from an
accumulator bank's read port into the solver (``u_solver.word[30]_reg``). On the tree trial,
12 of its 27 stages were replacement cells, each complement-and-inverter pair adding an
inverter of 10 to 15 ps, with the path already all SLVT::

  37.1  893.7 ^ _154079__kit0/Y (AND5x1_ASAP7_75t_SL)
  10.1  903.8 v _154079_/Y (INVx1_ASAP7_75t_SL)
  34.4  938.1 v _154080__kit0/Y (OR4x1_ASAP7_75t_SL)
  15.3  953.4 ^ _154080_/Y (INVx1_ASAP7_75t_SL)

All 35 failing endpoints of the successor are in the solver (33 bits of ``u_solver.word``,
``issuing_reg`` and ``abort_reg``), and their worst paths hold 5.6 two-cell replacements each
on average. Sizing and threshold swaps cannot take those stages out. The next step is to map the cones of
the failing endpoints again with the exclusion list as don't-use, so that inversions are
absorbed into the gates, rather than to repair them further. The global-route estimate was
12 ps pessimistic against the routed figure in run closure_1, which does not close the gap.

On closure_2's global route (estimates only, timed the same way) the base read -7.7 ps at SS
with the platform's layer RC and -13.8 ps with the updated one, and a trial ECO on that
database reached -67.2 ps, close to the figures above.

Utilisation and threshold share
-------------------------------

=============================== ============ ============ ==============
Point                           cells        utilisation  SLVT share
=============================== ============ ============ ==============
base, routed (closure_2)        105,691      54.13%       3.83%
after replacement               118,675      64.37%       3.95%
after repair at three corners   121,127      64.95%       4.41%
=============================== ============ ============ ==============

Utilisation counts cells, taps and macros over the core of 35,793.6 um2, with no fill. The
replacement adds 12,984 cells and repair another 2,452, eleven points of utilisation in all,
and the outline absorbed them without global-route overflow. The SLVT share stays far below
35%.

Own check
---------

``make kit-eco-check`` (flow/checks/eco_kit.sh) lists each database in a fresh session and
compares the successor with the base: no barred instance, and the outline, the macros (name,
master, place, orientation, status), every block pin shape and every supply wire and via the
same. On the repaired successor it passed against closure_2's routed database with 0 barred
instances, 12 macros, 320 pin shapes and 147,026 supply shapes unchanged. It failed, as it must, on the base itself (76,343 barred
instances) and on a damaged copy made by tests/faults/eco_kit_damage.tcl::

  barred     1 barred instances                             FAIL
  macro      12 in the base, 2 lines differ                 FAIL
  pin        320 in the base, 2 lines differ                FAIL
  supply     147026 in the base, 73821 lines differ         FAIL

The same damage is the ``[[fault]]`` of the ECO's sign-off configuration. With the scratch
configuration described above, ``signoff``'s faults check passed on it: the own check passed
on the clean copy and failed on the damaged one (exit 2 from make, FAIL printed).

Run on the repaired base (kit_eco_c3)
-------------------------------------

``make kit-eco`` ran in a clean clone of commit 455ed06 whose build folder held a copy of run
closure_3's stages, so it started from closure_3's ``6_eco.odb``: the base repaired on its
routed wires, the last base database finished before this run. It is not the signed-off base,
since no base has signed off (closure_3 missed setup by 23.4 ps, closure_4 by 11.8 ps). The
stage's own lines (global-route parasitics, updated RC)::

  base cells 105873 utilisation 54.18% of 35793.6 um2
  kit eco: 89508 cells new or resized, 12948 removed, 25932 added, 0 flavour swaps in place
  kit eco barred left 0
  kit eco SS start setup wns -217.0 tns -65085.6
  kit eco SS start hold wns -37.8 tns -3256.4
  kit eco SS start max slew violations 1181
  kit eco SS repaired setup wns -68.8 tns -1881.2
  kit eco SS repaired max slew violations 20
  kit eco FF start hold wns -34.9 tns -6775.0
  kit eco FF repaired hold wns -1.0 tns -1.0
  kit eco FF cells 121316 utilisation 64.99% of 35793.6 um2
  kit eco FF flavour SL      5275  4.35%

TT changed nothing. The figures follow the trial on closure_2's global route: the replacement
costs about 210 ps at SS before repair and 65 to 70 ps after it, on the solver's paths from the
accumulator banks. The FF session here loads the FF corner alone, so its 1,614 hold buffers
were not held against SS setup, the fault that run closure_3 of the base showed. The detailed
route of this run started once the route lock was free, on 9 threads, and was stopped after
about 35 minutes, 40% into its second iteration, to free the cores
for a check of CI before the landing. Its first iteration ended with 22,512 violations, against
27,213 for the base's full reroute in closure_3, and the second stood at 16,721 at 40%.

Second attempt: replacement by slack and useful skew (kit_eco_c6)
------------------------------------------------------------------

The first runs stopped about 70 ps short at SS after repair. On run c5's global-route database
(old tree, without the base's skew buffer) the old scripts began the SS session at -211.1 ps
and their repair ended at -73.3 ps, with 35 failing endpoints, 33 of them bits of
``u_solver.word``. The worst path starts at the read port of ``u_acc_bank_p1_s1_b``, whose clock
arrives 69 ps after the word registers' own, so after the macro's 240 ps clock-to-output the
logic has about 580 ps. Seven of its stages were two-cell replacements::

  34.1  865.0 ^ _154062_/Y (AND4x1_ASAP7_75t_SL)
  35.0  900.2 ^ _154079__kit0/Y (AND5x1_ASAP7_75t_SL)
  10.1  910.4 v _154079_/Y (INVx1_ASAP7_75t_SL)
  32.9  943.4 v _154080__kit0/Y (OR4x1_ASAP7_75t_SL)
  16.1  959.6 ^ _154080_/Y (INVx1_ASAP7_75t_SL)
  ...
  38.1 1148.6 v _154202__kit0/Y (OA221x2_ASAP7_75t_SL)
   8.0 1156.8 ^ _154202_/Y (INVx2_ASAP7_75t_SL)
  ...
  30.0 1383.9 v _192752__kit0/Y (OR3x1_ASAP7_75t_SL)
  21.0 1405.0 ^ _192752_/Y (NAND3x1_ASAP7_75t_SL)
  -73.3 slack (VIOLATED)

We read two causes from it. The default replacement of a barred NAND4, NOR4, NAND5, OAI221 and
the like adds a stage on every input, the late one included, and a cell of the same family
upsized by repair cannot take that stage out again. And the word registers capture late data
while the paths that they launch had 80 to 95 ps to spare at the updated RC.

Three changes followed, all in the ECO's own scripts:

1. Replacement by slack. exclusion.py now also writes choices.tcl: for each family whose default
   needs two cells, alternatives that keep some inputs one gate from the output (the full
   adder's CON for MAJI, NAND3 or NAND2 behind an AND for NAND4 and NAND5, NOR3 or NOR2 behind
   an OR for NOR4 and NOR5, AOI21, AOI22, AOI211, AOI221, OAI21 and OAI22 forms for the
   three-input AOI and OAI cells, OAI211, OAI221, AOI222 and OAI222, and one AOI221 for
   O2A1O1I), in every input order that keeps the function. Each is checked against Liberty
   like the defaults and costed per input from the SS delay tables at a 30 ps slew and 2 fF
   load, plus 5 ps per fF of input capacitance and 0.3 ps per ps of output slew. The remap
   stage times the base at SS at the updated RC on placement parasitics, and a barred cell
   whose output has less than 150 ps of slack (``KIT_REMAP_SLACK``) takes the option with the
   best worst input, or the smaller of two within 1 ps.
2. Useful skew. Before repair, the SS session puts a BUFx4 ahead of the ``u_solver.word[*]_reg``
   clock pins on each leaf net, on top of the base tree's own buffer, when those registers'
   captured paths fail and the paths that they launch keep more than 60 ps.
3. Repair after legalisation. Setup is repaired with a 10 ps margin. After the legalisation and
   the new global route, SS and FF repair slew, setup and hold again, up to two rounds while a
   round gains, and FF loads SS as well, so its hold buffers are held against SS setup, as in
   the base's own repair on its routed wires.

The stage lines on run c6's global-route database (the new tree with the base's skew buffer)::

  kit eco: 7059 replacements chosen by slack
  kit eco: 91872 cells new or resized, 12948 removed, 28441 added, 0 flavour swaps in place
  kit eco SS start setup wns -154.6 tns -31635.7
  kit eco SS word registers: launched paths 94.2 ps, captured paths -18.5 ps
  kit eco SS skew buffers 5: launched paths 87.2 ps, captured paths 4.7 ps
  kit eco SS repaired setup wns 0.0 tns 0.0
  kit eco FF round 1 hold wns -7.7 tns -7.7
  kit eco FF round 1 max slew violations 29
  kit eco FF repaired slow setup wns 0.0 tns 0.0
  kit eco FF repaired fast hold wns 0.0 tns 0.0

The table gives the estimates of ``make kit-eco-estimate-report`` and
``make kit-eco-repair-report``, each mode and corner in a session of its own on the global
route's parasitics, for run c6's global-route database as base. All are estimates, on the
typical-only SRAM views and before any detailed route.

============ ======== ============ ============ ============= =============
Mode, corner Check    base, old RC base, new RC old scripts   new scripts
============ ======== ============ ============ ============= =============
func SS      setup    12.8         3.4          -34.7 (33)    20.4
func SS      hold     19.0         18.8         13.6          13.6
func TT      setup    106.8        102.7        115.9         117.9
func TT      hold     13.3         13.3         8.6           8.4
func FF      setup    151.4        149.7        158.6         162.0
func FF      hold     4.7          6.0          0.6           1.2
shift SS     setup    359.8        348.9        349.5         349.3
shift SS     hold     28.2         28.7         24.0          21.1
shift TT     setup    507.7        501.1        501.6         501.8
shift TT     hold     16.9         17.2         10.9          8.4
shift FF     setup    590.0        584.1        585.3         585.1
shift FF     hold     9.7          9.7          4.9           2.5
============ ======== ============ ============ ============= =============

Slack is in ps, with the number of violating endpoints in parentheses. Neither successor has a
slew or capacitance violation in any mode or corner. The old scripts' 33 failing endpoints are
bits of ``u_solver.word``. The new successor's five worst SS setup paths (20.4 to
24.1 ps) end in the canceller's adder tree (``u_canceller.re_total``) and a lane's basis unit,
no longer in the solver.

How much each change gave, from the SS sessions' own lines:

======================================== ================== ==================
Step                                     run c5, grt        run c6, grt
======================================== ================== ==================
start, old remap                         -211.1 (-65.8 ns)  -179.3 (-61.2 ns)
start, remap by slack                    -169.5 (-36.8 ns)  -154.6 (-31.6 ns)
word registers' captured paths, skew     -67.4 to -33.4     -18.5 to +4.7
SS repaired, old scripts                 -73.3 (-2.23 ns)   -42.8 (-0.95 ns)
SS repaired, new scripts                 met                met
======================================== ================== ==================

Worst slack in ps, with TNS in parentheses. On run c5's database the new scripts ran the SS
session alone, before the 10 ps margin was added. The remap by slack gained 25 to 42 ps and halved
TNS before any repair, at 2,500 more cells. With it and the skew buffers, repair_timing
reached +0.2 ps before legalisation on run c5's database, where the old scripts stopped at
-72.8 ps. Legalisation and the new global route then cost 4.5 to 7.8 ps, which the rounds or
the 10 ps margin took back. An earlier run on run c6's database, without the margin and without
rounds at FF, reported -0.3 ps of SS setup (1 endpoint) and -2.6 ps of FF hold (3 endpoints,
``u_capture.tx_buffer.u_ram/wd_in``), and its FF session had read SS setup at -16.0 ps after its
hold buffers and new global route.

The successor has 123,441 cells at 65.93% utilisation against 121,093 at 64.94% with the old
scripts, and 4.44% SLVT. No barred instance is left.

Left out by the second attempt
------------------------------

When the second attempt landed, no successor had been detail-routed to the end, so there was
no routed or extracted figure for the ECO, no fill or GDS, and no
``signoff run signoff/thornback_eco.toml``. The run of record below has since done all of it. An earlier detailed route of the tree trial was stopped 4 minutes
into its first iteration (3,473 violations at 50%) to free the lock. The ECO had not run on the
signed-off base.

The second attempt ran on run c6's global-route database in place of its ``6_eco.odb``, the base
of record, which was not finished in time, so the figures above are those of the tree and cells
before the base's repair on its routed wires. It has no detailed route either, and the new
replacements had been checked against Liberty in exclusion.py only; signoff's equiv has since
passed on the successor of record. The skew buffers' check reads the worst path that the word
registers launch, which includes paths between word registers that the buffer does not change.

The ECO of record on the signed-off base (kit_eco_c5)
-----------------------------------------------------

``make kit-eco`` ran in clone c6 (commit 05e3106, the ECO scripts as in the second attempt) on
run closure_5's ``6_eco.odb``, the base that gave SIGNOFF PASS. Its detailed route ran on 11
threads while the base's clean-checkout run waited for the router. The routed successor then
missed hold and slew, and the swap stage was added (commit 6d5a038) and run on the same routed
database.

Barred instances of the base, by family (``flow/scripts/eco_kit_census.tcl`` on closure_5's
``6_eco.odb``): XNOR2 16,451, NOR2 7,359, OAI21 6,934, NAND2 6,549, AOI21 6,286, MAJI 4,830,
INV 4,801, NOR3 4,781, XOR2 4,369, HB1, HB3 and HB4 3,043, O2A1O1I 2,709, A2O1A1I 2,005, OAI22
1,489, NAND3 715, OAI211 627, AOI211 607, NOR4 534, OAI31 432, OAI221 421, A2O1A1O1I 395,
AOI22 277, AOI31 271, NAND4 219, NOR5 143, AOI221 140, NAND5 123 and 239 in nine other
families, 76,749 of 106,080 cells (72%). Of them 60,758 take an allowed size of their own
family, the 3,043 hold buffers take a BUFx2, and 12,948 are replaced by cells of other families.

The stage lines::

  kit eco: 7057 replacements chosen by slack
  kit eco: 92242 cells new or resized, 12948 removed, 28441 added, 0 flavour swaps in place
  kit eco: 116257 of 122858 signal nets on changed cells, 107332 wires removed (all)
  kit eco barred left 0
  kit eco SS start setup wns -151.5 tns -30903.2
  kit eco SS word registers: launched paths 93.7 ps, captured paths -17.6 ps
  kit eco SS skew buffers 5: launched paths 89.0 ps, captured paths 5.9 ps
  kit eco SS repaired setup wns -1.0 tns -1.0
  kit eco FF start hold wns -34.8 tns -6546.0
  kit eco FF round 1 setup wns -6.2 tns -16.4
  kit eco FF repaired slow setup wns 0.0 tns 0.0
  kit eco FF repaired fast hold wns 0.0 tns 0.0
  kit eco TT: no cell changed, the guides stand

Legalisation moved the new and resized cells by 0.2 um on average and 4.3 um at most (HPWL
+4%), and the global route had no overflow (M2 44.2%, M3 48.0%). The detailed route took 93
minutes on 11 threads (11 of them in pin access) and peaked at 27.6 GB. It ended with no
violation, 618,590 um of wire and 1,184,494 vias.

On the routed wires, extracted with the updated rules, setup met at every corner (+12.1 ps at
SS), but the estimate had hidden hold and slew misses: 45 endpoints at FF (worst -8.5 ps,
``singular[9]_reg/QN`` into ``s5[18]_reg/SI``) and 12 at TT, mostly scan inputs and macro
write-data and address pins, and 7 slew pins at SS on two nets (worst 0.3334 ns against 0.32).
``signoff run signoff/thornback_eco.toml`` on that successor agreed to the picosecond: SIGNOFF
FAIL on slack (hold, both modes, TT and FF) and electrical, with the other 28 checks passing.

A new detailed route would cost another 90 minutes and move every path again. An LVT cell and
its RVT or SLVT twin have the same footprint and pins, so stage ``3_swap`` mends these misses
with every wire kept. One session a corner reads the stage's SPEF: SS records each cell's
setup slack and gives the two slew nets' drivers their SLVT twins; FF and TT walk each hold path
under 3 ps from the endpoint back, and swap drivers outside the clock tree to RVT while their SS
setup slack is at least 50 ps; a last SS session applies every swap and writes the database.
A swapped flip-flop also needs more hold time at its own inputs, so the paths are taken again
in rounds until none is left. Run on this successor::

  kit swap SS slack start setup wns 12.1 tns 0.0
  kit swap SS slack start max slew violations 7
  kit swap: _125090_ to INVx1_ASAP7_75t_SL for the slew at _125090_/Y
  kit swap: place27707 to BUFx2_ASAP7_75t_SL for the slew at _137187_/B
  kit swap: _125089_ to INVx1_ASAP7_75t_SL for the slew at _125089_/Y
  kit swap FF hold start hold wns -8.5 tns -92.4
  kit swap FF hold round 1 endpoints under 3 ps: 180
  kit swap FF hold round 1 mended 180, left 0, 157 swaps
  kit swap FF hold round 2 endpoints under 3 ps: 0
  kit swap TT hold start hold wns 7.1 tns 0.0
  kit swap SS final start setup wns 12.1 tns 0.0
  kit swap SS final start hold wns 6.9 tns 0.0
  kit swap cells to flavour R: 154

The first try of the stage swapped clock buffers too, because a hold path's pins begin at the
clock source; the drivers are now taken only outside the clock network (``sta::is_clock``).

Timing in the flow, each mode and corner in a session of its own on extracted parasitics with
the SDC read after them (``make kit-eco-base-report`` and ``make kit-eco-report``):

============ ======== =============== =============== =============== ===============
Mode, corner Check    base, old rules base, new rules routed, no swap after swaps
============ ======== =============== =============== =============== ===============
func SS      setup    1.7             -2.5 (2)        12.1            12.1
func SS      hold     18.3            17.8            0.5             10.0
func TT      setup    97.7            92.2            133.5           133.5
func TT      hold     12.1            11.9            -6.1 (12)       7.1
func FF      setup    143.2           140.9           171.4           170.0
func FF      hold     3.8             7.2             -8.5 (45)       2.2
shift SS     setup    400.7           393.1           395.9           395.9
shift SS     hold     29.5            29.6            17.4            23.8
shift TT     setup    538.3           533.1           534.8           534.8
shift TT     hold     16.9            17.2            13.8            13.8
shift FF     setup    614.1           610.0           611.9           611.9
shift FF     hold     8.4             8.7             4.5             4.5
============ ======== =============== =============== =============== ===============

Slack is in ps, with the number of violating endpoints in parentheses. The updated wire
capacitance alone takes 4.2 ps from the base at SS (+1.7 to -2.5 ps, on ``rx_tdata[59]``) and
adds one slew pin. After the ECO the worst SS setup path runs from the solver's ``phase_reg`` into the write data
of accumulator bank ``u_acc_bank_p0_s0_a`` (+12.1 ps), and the receive input is at +62.2 ps.
Before the swaps, signoff read the same hold misses in the shift mode as in the functional
mode (-8.5 ps at FF on the same path), where the flow's shift session read +4.5 ps.

The flow's shift sessions read the kit's clock gate Liberty as installed. With ``scan_en`` held
high its open-gate condition disables the gate's rising arc, so every register behind the three
clock gates went untimed in shift, and the SDC's reference pin came from the other registers
alone (chip integration notes, Constraints). Sign-off reads a copy without that condition.
flow/scripts/report_timing.tcl now reads such a copy too (flow/lib/liberty.tcl). On the
successor's final database with the views' SPEF, one session each:

============ ======== ================ ================ ==========
Mode, corner Check    as installed     copy             signoff
============ ======== ================ ================ ==========
shift SS     setup    395.9            411.4            411.4
shift SS     hold     23.8             10.0             10.0
shift FF     setup    611.9            621.0            621.0
shift FF     hold     4.5              2.2              2.2
func SS      setup    12.1             12.1             12.1
func FF      hold     2.2              2.2              2.2
============ ======== ================ ================ ==========

The functional mode does not change, and the shift figures in the tables above are those of
the installed Liberty. TT was not run again.

``signoff run signoff/thornback_eco.toml --record`` in clone c6 on the successor after the swaps
(7_final built from ``3_swap.odb``) gave "SIGNOFF PASS thornback_eco: 30 passed; not
applicable: antenna, rebuilt, levels, record", in both modes at every corner with the updated
extraction rules:

==================== ====================================================================
Check                Figure
==================== ====================================================================
setup                +12.1 ps at SS (``u_solver.phase_reg`` into ``u_acc_bank_p0_s0_a``
                     write data); +133.5 ps at TT, +170.0 ps at FF; shift +411.4 ps at SS
hold                 +2.2 ps at FF (``scan_in[1]`` into a basis-unit scan input), +7.1 ps at
                     TT, +10.0 ps at SS
slew                 worst 0.3195 ns against 0.32 (``_141817_/A1`` at SS)
clocks               port registers within 30.9 ps of the mean at SS (limit 47.2 ps)
ir                   VDD 2.62%, VSS 2.36%
power                128.6 mW at TT on the workload (121.3 mW for the base)
frozen               ports, pins, pin order, outline, V7 to M9 unchanged
equiv                equal to the synthesised netlist with scan_en at 0
gatesim, bench       24 of 24 and 16 of 16
mutants, coverage    90% and 90%; 99.6% of lines, 98.3% of branches
drc, routing, lvs    pass, no router violation
==================== ====================================================================

``signoff run signoff/thornback_eco.toml --release`` on the same database, in the clone at
commit 77c94bc, gave "SIGNOFF PASS thornback_eco: 31 passed; not applicable: antenna,
rebuilt, levels", the record check passing against runs/signoff.csv. ``make kit-eco-check``
passed on it: 0 barred instances, and the outline, the 12 macros, the
320 pin shapes and the 147,026 supply shapes as in the base. The scan shift of
``tests/scan_shift.sh`` on the successor is given under the README's targets.

=============================== ============ ============ ==============
Point                           cells        utilisation  SLVT share
=============================== ============ ============ ==============
base (closure_5, 6_eco)         106,080      54.25%       4.06%
after repair at three corners   123,821      66.00%       4.32%
after swaps                     123,821      66.00%       4.33%
=============================== ============ ============ ==============

Utilisation counts cells, taps and macros over the core of 35,793.6 um2, with no fill. After
the swaps 157 cells are RVT (0.13%). runs/kit_eco.png shows the successor's final database,
drawn by flow/scripts/place_image.py as the README's picture of the base is. Against the base, signoff's ``[frozen]`` check counted
17,744 cells added, 3 removed, 77,246 resized, 42,747 moved and 123,402 nets rerouted. Added
cells include the replacements' second cells and the repair and hold buffers, and a replaced
cell that keeps its name counts as resized.

Setup walk in the swap stage (swap_m20)
---------------------------------------

After the run of record the swap stage's SS session gained a setup walk: endpoints under
KIT_SWAP_SETUP_MARGIN ps (10 by default) take SLVT twins of the logic and buffers on their worst
path, from the path's start, in rounds, before the slew swaps; the per-cell setup slack that
the hold walk reads is written after it. The kit update bars SLVT flip-flops, so no flop moves.
The same change set the swap margins ahead of the stage's content stamp, which had expanded
them empty, so a change of margin did not redo the stage before.

Trial ``swap_m20``: ``make build/thornback_eco/3_swap.odb KIT_SWAP_SETUP_MARGIN=20`` in a
clone of 1b1215f with this change, on kit_eco_c5's routed database and SPEF (4 threads, 8
minutes for the four sessions). The margin of 20 ps is above the successor's +12.1 ps, so that
the walk has work to do::

  kit swap SS setup round 1 endpoints under 20 ps: 5
  kit swap SS setup round 1 mended 5, left 0, 8 swaps
  kit swap SS setup swapped setup wns 20.2 tns 0.0
  kit swap SS slack swapped max slew violations 0
  kit swap FF hold round 1 endpoints under 3 ps: 180
  kit swap FF hold round 1 mended 180, left 0, 165 swaps
  kit swap FF hold swapped hold wns 3.0 tns 0.0
  kit swap TT hold start hold wns 7.1 tns 0.0
  kit swap SS final start setup wns 20.2 tns 0.0
  kit swap cells to flavour SL: 11
  kit swap cells to flavour R: 154

Eight SLVT swaps took SS setup from +12.1 to +20.2 ps. The FF hold walk then swapped the same
154 RVT cells as in the run of record and mended all 180 endpoints in one round, as it did
there, and TT started at +7.1 ps in both. The trial's database was not signed off. The successor of record is unchanged by
it; the next clean-checkout run builds the stage with the default margin of 10 ps.

The successor of the clean-checkout run (kit_eco_r6)
----------------------------------------------------

``make signoff`` at bb48e0e in clone r6 built the successor from the base of its own
clean-checkout run (closure_6, runs/closure_6.rst) and judged it. The remap and repair ran
beside the base's first sign-off run, the detailed route waited for the route lock and then ran
on 11 threads (75.4 minutes, peak 27.4 GB, clean, with kit_eco_c5's violation count at every
iteration: 21,844 / 2,542 / 1,833 / 79 / 18 / 13 / 13 / 0), and the extraction, swap stage and
finish ran beside the base's last sign-off run. The swap stage with the setup walk of 95ef3e7::

  kit swap SS setup round 1 endpoints under 10 ps: 0
  kit swap SS setup swapped setup wns 12.1 tns 0.0
  kit swap FF hold round 1 endpoints under 3 ps: 180
  kit swap FF hold round 1 mended 180, left 0, 157 swaps
  kit swap TT hold start hold wns 7.1 tns 0.0
  kit swap SS final start setup wns 12.1 tns 0.0
  kit swap cells to flavour R: 154

The walk had nothing to do at SS (+12.1 ps against its 10 ps margin), the slew swaps were the
same three SLVT drivers, and the hold walk swapped the same 154 cells to RVT. The final DEF has
the md5 of kit_eco_c5's (``e714a959...``), so every figure of the record above holds for it.
``signoff run signoff/thornback_eco.toml --record`` gave "SIGNOFF PASS thornback_eco: 30 passed;
not applicable: antenna, rebuilt, levels, record" (setup +12.06 ps at SS, hold +2.23 ps at FF,
power 128.56 mW), runs/signoff.csv was left unchanged, and ``make kit-eco-check`` passed (0
barred; outline, 12 macros, 320 pin shapes and 147,026 supply shapes as in the base).

Checks in the swap stage (swap_check)
-------------------------------------

The successor's FF hold (+2.2 ps) rests on the hold walk's rule that a cell goes to RVT only
where its SS setup slack before any swap is at least ``KIT_SWAP_SETUP_KEEP`` (50 ps). The rule
limits each swap, not their sum, and until now the stage only printed its figures. It now
fails (a Tcl error, so openroad and make exit non-zero) in two places:

- each hold session (FF, TT), when an endpoint of its own corner is still under 0 ps after
  the walk. Endpoints between 0 ps and the 3 ps margin still only print ``left``;
- the final SS session, with every swap in place, when setup WNS is negative or any max slew
  or max capacitance violation remains. It fails before the database is written.

The stage was run again with the checks, ``make build/thornback_eco/3_swap.odb`` in a clone
whose build folder held copies of kit_eco_r6's stages (6.6 minutes on 4 threads), and then
``make build/thornback_eco/7_final.odb`` (flow/scripts/finish.tcl). Every session printed the
same lines as kit_eco_r6's, the swap lists and the slack file are the same files, and the final
session added one line::

  kit swap SS final start setup wns 12.1 tns 0.0
  kit swap SS final start max slew violations 0
  kit swap SS final start max capacitance violations 0
  kit swap SS final: setup met, no slew or capacitance violation

``3_swap.odb`` has the md5 of kit_eco_r6's (``265feec9...``), and the final DEF is
``e714a959e9d1c220ce2c5776dfd89d68``, the released successor's, so the checks change nothing
that the stage writes.

Three bad inputs, on copies only:

===================================== ============================= =============================
Input                                 Stage lines                   Result
===================================== ============================= =============================
``KIT_SWAP_SETUP_KEEP=-1000``         FF: 180 endpoints mended,     passes, the same 154 RVT
                                      157 swaps; SS final +12.1 ps  cells
``KIT_SWAP_ROUNDS=0`` (no walk)       FF hold swapped hold wns      fails in the FF session,
                                      -8.5                          make exit 2
setup uncertainty 45 ps in place of   SS final start setup wns      fails in the final session,
30, setup walk off                    -2.9                          no database written
===================================== ============================= =============================

The first input shows that the rule did not bind on this successor: the 154 cells that the walk
swapped had at least 139.3 ps of SS setup slack before any swap (median 585 ps), so they are
chosen with or without it. The other two failed with::

  Error: eco_kit_swap.tcl, 311 kit swap FF hold: 45 endpoints under 0 ps after the hold walk, worst -8.5 ps at s5[18]_reg/SI
  make: *** [flow/eco.mk:138: build/thornback_eco/3_swap.odb] Error 1

  Error: eco_kit_swap.tcl, 345 kit swap SS final: setup wns -2.9 ps with 157 swaps in place

The third ran the recipe's four sessions by hand into a scratch folder with a copy of the
functional SDC, because ``SDC_FUNC`` on the make command line changes the stamps of every
stage. A first attempt through make did exactly that in a scratch copy of the build folder. It
started the floorplan and placement stages again there, and make ended on a termination signal
during placement. The copy was then deleted.

Open items
----------

FF hold in the successor is thin (+2.2 ps). The stage now fails when a hold session leaves a
miss at its corner or when SS setup, slew or capacitance fail after all swaps, so a successor
that breaks the swap rule's assumption no longer reaches the database. A swap of the TT session
is not timed at FF again; on this successor TT swapped nothing. The stage times the functional
mode only, and shift is left to sign-off. The touched route path (KIT_ECO_REROUTE=touched) has
not been tried on a small change.
