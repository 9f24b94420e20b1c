===============================
Thornback-PIMC chip integration
===============================

Thornback-PIMC is handed to the chip as the hardened block ``thornback``, built flat on ASAP7
with its own clock trees, scan chains and an M8 and M9 supply mesh. The chip sees signal pins on
the west, east and south edges, two supply nets on M9 straps, and the views that ``make views``
writes from the routed database. The function of every port is in the interface
specification, and the clocking, floorplan and power grid are in the specification.

Every figure below belongs to the base of release 1.0, commit bb48e0e, whose clean-checkout
``make signoff`` (run ``closure_6``, run record "Clean-checkout run of the base (closure_6)")
gave SIGNOFF PASS. Its final DEF is the same file as that of run ``closure_5`` (run record
"Useful skew at the solver's word registers and a reroute on kept guides (closure_5)"), in
which the figures were first read, so the text names ``closure_5`` where a figure was read
there. The views come from ``make views`` on these databases. The kit-update successor of the
same release, which the chip receives after the kit update, is described in its own section.

Outline and pins
================

The die is 158.112 x 237.060 um, the outline fixed at RTL freeze, with the core 2.16 um inside
it (153.792 x 232.740 um). Signal pins are 24 by 84 nm shapes on the die edge, and the stream
pins keep their bit order. Positions below are along the edge, from the south-west corner.

================================================ ===== ===== ==================
Ports                                            Edge  Layer Span (um)
================================================ ===== ===== ==================
``tx_tdata[63:0]``, ``tx_tvalid``                west  M4    y 111.36 to 126.72
``rx_tdata[63:0]``, ``rx_tvalid``                east  M4    y 79.20 to 94.56
``clean_tdata[63:0]``, ``clean_tvalid``          east  M4    y 94.80 to 110.16
``scan_in[7:0]``                                 south M5    x 0.96 to 2.64
``clk``                                          south M5    x 18.96
``scan_out[7:0]``                                south M5    x 65.52 to 67.20
AHB slave (``ahb_*``, 90 pins)                   south M5    x 67.92 to 90.00
``scan_en``, ``hresetn``, ``hclk``, ``rst_n``    south M5    x 68.16, 69.60, 75.36, 87.60
``VDD``                                          top   M9    x 8.56 + 21.6 k, k = 0 to 6
``VSS``                                          top   M9    x 5.36 + 21.6 k, k = 0 to 6
================================================ ===== ===== ==================

The AHB pins are interleaved with ``scan_en``, the resets and ``hclk``, except
``ahb_htrans[0]``, which the slave does not read and which sits apart at x 0.72 um. The south
pins sit on a 0.24 um pitch. Each supply strap is 1.6 um wide and runs from y 2.151 to
234.909 um.

Layers and blockages
--------------------

Signals are routed on M2 to M7 with pin access on M1, and M8 and M9 carry only the supply mesh.
The abstract therefore blocks M1 to M9 over the whole block (up to y 235.017 um, the top of
its shapes), so the chip routes nothing across it and reaches the signal pins from outside the
edge. The obstruction also covers the Vt implant layers, which the abstract writer adds and a
router ignores.

Clocks and resets
=================

============ ======== ================================================ ===============================
Port         Period   Domain                                           Insertion, min to max (ps)
============ ======== ================================================ ===============================
``clk``      943 ps   everything except the AHB slave                  SS 353 to 461, TT 263 to 350,
                                                                       FF 214 to 293
``hclk``     2.5 ns   AHB slave, asynchronous to ``clk``               SS 50 to 56, TT 38 to 43,
                                                                       FF 32 to 36
both         10 ns    scan shift, ``scan_en`` high                     as above
============ ======== ================================================ ===============================

The insertion delays are the rising clock tree paths of the timing views, measured from the
port without a driving cell. The port budgets below count from each clock's mean arrival at
the block's registers, so the block's insertion is part of every interface path, and the timing
views carry it. The port registers lie around that mean as follows.

=========== ========== =============================== ===============================
Clock       Port       Furthest from the clock's mean  Spread of each edge's bank, SS
            registers  (``signoff``)                   and FF (``make targets``)
=========== ========== =============================== ===============================
``clk``     210        30.4 ps (SS), 26.4 ps (TT),     west 24.6 and 29.1 ps, east 8.2
                       28.1 ps (FF)                    and 8.9 ps, south 17.0 and
                                                       14.0 ps
``hclk``    81         1.1 ps (SS), 1.2 ps (TT),       south 2.1 and 2.4 ps
                       1.3 ps (FF)
=========== ========== =============================== ===============================

The ``clk`` register furthest from the mean is ``u_canceller.fifo.entry_est[579]_reg``, the
last flop of scan chain 6, which drives ``scan_out[6]`` and sits 30.4 ps late at SS. That is
0.4 ps over the specification's 30 ps for the port flop banks and inside sign-off's limit of
47.2 ps.

``rst_n`` and ``hresetn`` are active low and asynchronous at the pins. Each enters a two-flop
synchronizer in its own domain and then acts as a synchronous reset. Both must be held low for
at least 16 ``hclk`` cycles (40 ns, 42 ``clk`` cycles) with both clocks running, alone or
together. The interface specification (section Resets) gives the edges at which each reset
ends and what happens to a transfer that it cuts. The constraints give both reset pins one
core period (943 ps) from the pin to the synchronizer and no hold check.

I/O budgets
===========

The functional SDC leaves the chip the external delays below. They count from the mean clock
arrival at the block's registers, so the SDC of each corner names the register clock pin
nearest that corner's mean as the ``-reference_pin`` of every budget (Constraints, under
Views). Every input is driven by ``BUFx2_ASAP7_75t_R``, every
output sees 5 fF, and both clocks carry 30 ps of setup and 8 ps of hold uncertainty.

=========================================== ======= ================== ================= ==========================
Ports                                       Clock   External delay     Inside the block  Notes
=========================================== ======= ================== ================= ==========================
``tx_tdata``, ``tx_tvalid`` (in)            clk     max 425, min 0 ps  488 ps            to the west flop bank
``rx_tdata``, ``rx_tvalid`` (in)            clk     max 615, min 0 ps  298 ps            to the east flop bank
``clean_tdata``, ``clean_tvalid`` (out)     clk     max 615, min 0 ps  298 ps            from the east flop bank
``ahb_*`` (in and out)                      hclk    max 1250, min 0 ps 1,220 ps
``scan_in[6:0]``, ``scan_out[6:0]``         clk     max 470, min 0 ps  443 ps            functional mode
``scan_in[7]``, ``scan_out[7]``             hclk    max 1250, min 0 ps 1,220 ps          functional mode
every port but the resets in scan shift     both    max 2000, min 0 ps 7,970 ps          10 ns clocks
=========================================== ======= ================== ================= ==========================

The two clocks are asynchronous. Every path between them is held to one core period of delay
with no hold check, and every crossing is inside the block, behind two-flop synchronizers and a
four-phase handshake. Each port belongs to one clock.

Timing at sign-off
==================

``signoff`` timed the final database of ``closure_5`` with its own extraction and 5% OCV over
45,268 endpoints. Setup and hold are met in both modes at every corner.

====== ================ ============ ============ ============
Corner Functional setup Functional   Shift setup  Shift hold
                        hold
====== ================ ============ ============ ============
SS     +1.7 ps          +18.3 ps     +414.1 ps    +18.3 ps
TT     +97.7 ps         +12.1 ps     +551.7 ps    +12.1 ps
FF     +143.2 ps        +3.8 ps      +623.9 ps    +3.8 ps
====== ================ ============ ============ ============

In the functional mode the worst setup path at every corner runs from ``rx_tdata[59]`` to
``rx_beat_data[59]_reg/D``, inside the 298 ps that the receive budget leaves, with 1.7 ps to
spare at SS. The worst hold path is ``rx_tvalid`` into ``rx_beat_valid_reg/D`` at FF. Slew,
capacitance and fanout are within their limits at every corner (worst slew 0.313 ns at SS
against 0.32 ns).

Scan
====

Every flop is an SDFH scan flop, stitched by location into eight chains. ``scan_en`` high
selects shift and opens every clock gate. Both clocks run at 10 ns in shift, and the functional
ports should be held quiet. SDFH has only an inverting output, so a chain of odd length
inverts its data. In ``closure_5`` every chain has an odd length.

====== ======= ======== ==========
Chain  Clock   Flops    Polarity
====== ======= ======== ==========
0 to 5 clk     1,503    inverted
6      clk     1,501    inverted
7      hclk    103      inverted
====== ======= ======== ==========

Shifting a chain of 1,503 flops takes 15 us at 10 ns. ``make scan-shift`` shifted a
pseudo-random stream through all eight chains of the final database of ``closure_5`` (10,622
flops) with no mismatch.

Power and IR drop
=================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS (0.70 V at TT, 0.77 V at
FF). Run ``closure_5`` reported 121.3 mW at TT with the activity of the testbench's workload
run, of which 91.6 mW is macro power. That is the kit's placeholder SRAM Liberty (58.6 mW)
plus the specification's 33 mW, which sign-off adds on top, so the macro share is overstated.

The specification gives the block the whole static drop limit of 3% per rail, from its M9
pins to the cells. Sign-off judges it with each supply net fed along all seven of its M9
straps, which assumes that the chip holds every strap at the supply along its length. The
chip's own drop down to those straps comes on top of the block's, since the two add.

====== ============= ==================================== ================
Rail   Worst drop    Where                                99.9th percentile
====== ============= ==================================== ================
VDD    2.62% (18.3   ``clkbuf_leaf_1_clk`` at (89.5,      1.2%
       mV)           199.5) um
VSS    2.35% (16.5   ``clkbuf_leaf_0_clk`` at (60.3,      1.3%
       mV)           233.3) um
====== ============= ==================================== ================

These are ``closure_5``'s figures at TT (0.70 V) over the 246,987 supply pins of each net, so
the block meets its 3% share on both rails. Because they rest on the macros' placeholder power,
they are estimates.

Views
=====

``make views`` writes the views of the base and of the kit-update successor into
``build/views/thornback/`` and ``build/views/thornback_eco/``, building either database first
if it is missing. The successor's SPEF is extracted with the kit update's scaled rules. One
finished database alone takes ``make views-db VIEWS_DB=<database>`` (with ``VIEWS_RULES`` for
other extraction rules). The base's views below were written by that recipe from the final
database of run ``closure_5``, before the target took its present name. ``make views`` at
bb48e0e on the final database of run ``closure_6`` wrote them again, and the read-back gave the
same counts (308 pins, 195 setup, 193 hold and 107 clock-to-output arcs in each Liberty;
106,094 cells in the logical netlist, 246,987 in the physical one and in the GDS; no loaded net
without parasitics; two clocks in each SDC). At that commit the target wrote only the base's
views, because the successor's part inherited the base's view settings. 6c98c02 unexported
them, which hid the output folder from the view scripts as well; 0189760 gives each part its
database, stream, folder and rules on its command line instead.

Nothing under ``build/`` is committed. Each view is read back in a fresh session, and the
target fails on any mismatch. Each read-back check was seen to fail once on a damaged copy of
its view.

========================== ======== ================================================ ====================================================
File                       Size     Made by                                          Read back and checked
========================== ======== ================================================ ====================================================
``thornback.gds``          140 MB   copy of the stage's own stream                   byte compare with the stage's file; KLayout finds one
                                                                                     top cell, one placement per database instance, and no
                                                                                     shape outside the die
``thornback.lef``          49 kB    ``write_abstract_lef -bloat_occupied_layers``    OpenROAD with the kit's technology LEF: size equals
                                                                                     the die, every port present with its direction, use
                                                                                     and layer
``thornback_SS.lib``,      232 kB   ``write_timing_model``, one corner a session,    OpenROAD: every port with its direction, supplies as
``_TT.lib``, ``_FF.lib``   each     on the extracted layout, from the functional     ``pg_pin``, a setup arc on every input but the clocks,
                                    SDC less its ``set_driving_cell``                ``scan_en`` and ``ahb_htrans[0]``, a clock-to-output
                                                                                     arc on every output, the estimate note; linked into a
                                                                                     wrapper on the abstract, the slowest clock-to-output
                                                                                     falls from SS to TT to FF
``thornback.v``            12.6 MB  ``write_verilog`` without fill, decap, taps and  OpenSTA links it on the kit's Liberty, with as many
                                    supply pins                                      cells as the database less the physical ones
``thornback_physical.v``   25.0 MB  ``write_verilog -include_pwr_gnd``, every cell   OpenROAD links it on the kit's LEF, with every cell
                                                                                     of the database, and every supply pin on ``VDD`` or
                                                                                     ``VSS``
``thornback_SS.spef``,     188 MB   ``extract_parasitics`` with the kit's rules      OpenSTA reads each on the logical netlist: every net
``_TT.spef``, ``_FF``      each     and the kit's via resistances, one corner a      with a load is annotated (101 drivers without loads
                                    session                                          have no wire)
``thornback_func_*.sdc``,  127 to   ``write_sdc`` of each mode's SDC as read at one  OpenSTA reads all six, as modes, on the logical
``thornback_shift_*.sdc``  133 kB   corner, one session each on the corner's         netlist with no name unmatched; at each corner both
(``*`` is SS, TT or FF)    each     extracted layout (Constraints, below)            modes name the same reference pin for each clock; no
                                                                                     path to an installed file
========================== ======== ================================================ ====================================================

On the final database of ``closure_5`` the target passed in 13.9 minutes with ``THREADS=2``
and one step at a time, on a machine shared with two other flow runs. The stream copy,
abstract and netlists took 20 s, each corner 2.8 to 3.0 minutes, each SDC 1.3 to 1.5 minutes
and the read-back 2.0 minutes. The read-back found 106,094 cells in the logical netlist,
246,987 in the physical one (140,893 of them fill, decap and taps) and 246,987 cell placements
in the GDS. The SS SPEF equals sign-off's own SS extraction of that run byte for byte, apart
from the date. At that time the target wrote one SDC a mode at SS.

With one SDC a mode and corner, ``make views-db`` wrote the views of both final databases of
release 1.0 again (``THREADS=4``, 22.4 and 22.6 minutes, each SDC 1.3 to 2.0 minutes). The
read-back gave the counts above for the base and those under Kit-update successor for the
successor, with the reference pins in the table under Constraints. Each of the twelve SDC
files holds the same 947 commands as the constraints that sign-off wrote out for the same
mode and corner in its release run, with the same values and pins, apart from the time unit
(ns there), the digits and the order of the derate lines. The base's stream is the stage's
file byte for byte. The successor's was streamed again from its rebuilt final DEF and differs
from the released one only in its date fields. The check that both modes name the same pins
failed, as it must, on a copy of the successor's views whose shift SDC at SS was the one of
release 1.0 (``u_canceller.fifo.entry_est[133]_reg/CLK`` against
``u_canceller.re_carry_q[21]_reg/CLK``).

Timing views
------------

Each Liberty is written in a session with its corner alone, because with several corners
loaded every view gets the slow corner's clock-to-output. The model is written from an SDC
without driving cells, because ``write_timing_model`` would otherwise count the clock port's
driver into every arc. The model takes the block's clock insertion into its arcs and gives it
as the clock tree path of ``clk`` and ``hclk``, so the chip should time the block with
propagated clocks.

Note that ``write_timing_model`` leaves the SDC's derates out of its arcs. At SS the view
gives 558 ps from ``clk`` to ``clean_tdata[0]`` at 5 fF, where flat timing of the logical
netlist of ``closure_5`` on the view's SPEF and SDC gives 589 ps with the 5% derate and 561 ps
without it. The chip must therefore apply its own OCV derate to the block's arcs. The slowest
arc of the cleaned stream at 5 fF is 572 ps at SS, 423 ps at TT and 339 ps at FF.

The SRAM macros have only a typical Liberty, which every corner reads, so every arc through
them (the coefficient reads and the accumulator loop among them) is an estimate. Each Liberty
says so in its library comment. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics, and only the cells' Liberty differs between corners.

Constraints
-----------

The mean clock arrival that the port budgets count from moves with the corner, and so does the
register nearest it, so the views hold one SDC for each mode and corner. Each is written in a
session with its corner alone on that corner's extracted layout, as sign-off reads it, and the
chip should time each corner with its own file. With several corners loaded, the SDC's helper
would name the register whose worst distance from the mean over all corners is least, which
is none of the per-corner choices, and the Liberty views would take the slow corner's delays.
Both modes of one corner name the same registers, since they share the tree.

============= ====== ================================================ ====================================
Configuration Corner ``clk``                                          ``hclk``
============= ====== ================================================ ====================================
base          SS     ``u_solver.stage[3][9]_reg/CLK``                 ``ahb_hrdata[11]_reg/CLK``
              TT     ``u_update_ctrl.state[1]_reg/CLK``               ``ahb_hrdata[1]_reg/CLK``
              FF     ``u_solver.g_lane[1].multiplier.y[30]_reg/CLK``  ``req_wdata[17]_reg/CLK``
successor     SS     ``u_canceller.re_carry_q[21]_reg/CLK``           ``u_ahb_if.addr_phase[9]_reg/CLK``
              TT     ``u_canceller.coef_path1[96]_reg/CLK``           ``ahb_hrdata[30]_reg/CLK``
              FF     ``u_solver.converter.magnitude_q[18]_reg/CLK``   ``ahb_hrdata[21]_reg/CLK``
============= ====== ================================================ ====================================

The shift mode needs one change to the kit's Liberty. Each clock gate (``ICGx*``) has two
falling arcs from ``CLK`` to ``GCLK``, one under the condition ``(ENA) + (!ENA * SE)`` and one
under ``(!ENA * !SE)``, and a rising arc without a condition. In shift, ``scan_en`` is held at
1, the first condition is then always true, and OpenSTA disables a cell's unconditional arc
whenever a conditional one is known to be active. The rising edge no longer passes the gate,
so every register behind the block's three clock gates (4,269 of the successor's 10,519 ``clk``
registers) is left without its clock. Its paths are not timed, and it drops out of the mean
arrival. Sign-off times a copy of the Liberty without the first condition. The views and the
flow's own timing reports now read the sequential Liberty of each corner the same way
(flow/lib/liberty.tcl), and the functional mode, in which neither condition is constant, is
unchanged by it.

The chip's own timer needs the same copy for the shift mode: remove ``when : "(ENA) + (!ENA *
SE)";`` from the ``combinational_fall`` arc of every ``ICG`` cell in the sequential Liberty of
each corner. With the Liberty as installed, the block's shift timing covers only the registers
outside the clock gates.

This is why the shift SDC of release 1.0 named another ``clk`` register than sign-off at SS
(``u_canceller.coef_operand_q[52]_reg/CLK`` in the base and
``u_canceller.fifo.entry_est[133]_reg/CLK`` in the successor, the registers nearest the mean of
the ungated registers alone). Both sessions read the same parasitics (the SS extraction, read
before the SDC) with the clocks propagated and the tree marked as built. The Liberty was the
only difference, and a session on the installed Liberty with the shift SDC names the old pin
again. The functional SDC of that release named sign-off's SS pins and gave the other corners
the SS ones.

Kit-update successor
====================

After the kit's late update the block is delivered as its successor (run ``kit_eco_r6`` of
release 1.0, whose final DEF is the same file as that of run ``kit_eco_c5``, runs/eco.rst), which has no cell below x1 and no SLVT flip-flop and is timed with the updated
wire capacitance. For chip integration it is a drop-in replacement for the base. The outline,
the ports, their pin shapes, layers and order, the macros and the supply grid are those of
the base, and signoff's ``[frozen]`` check and the project's own ECO check confirmed it. The
RTL, the registers, the clocks and resets, the scan chains and the I/O budgets are unchanged.

What does change is its timing and power. Signoff on the updated kit read these figures:

================== ============================== ==============================
Figure             Base (``closure_6``)            Successor (``kit_eco_r6``)
================== ============================== ==============================
setup, SS          +1.7 ps                        +12.1 ps
hold, FF           +3.8 ps                        +2.2 ps
port registers, SS 30.4 ps from the mean          30.9 ps from the mean
IR drop            VDD 2.62%, VSS 2.35%           VDD 2.62%, VSS 2.36%
power, TT          121.3 mW                       128.6 mW
cells              106,082                        123,823 (66.0% of the core)
================== ============================== ==============================

Its views are in ``build/views/thornback_eco/``. Those described here were written by ``make
views-db`` from the final database of run ``kit_eco_c5``, with the SPEF extracted by the updated
rules. The read-back passed: 308 pins and the same arcs in the Liberty of each corner, 123,835
cells linked in the netlist, 244,441 placements in the GDS, every loaded net annotated. The
slowest clock-to-output of the cleaned stream is 583.4 ps at SS, 431.4 ps at TT and 346.3 ps at
FF, about 12, 9 and 7 ps slower than the base's.

Revision 1.1
============

Revision 1.1 is the successor with one new command, CTRL.ABORT, which stops an update while its
capture runs (interface specification, Software abort). For chip integration it is a drop-in
replacement for the successor: the outline, the ports, their pin shapes, layers and order, the
macros and the supply grid are the successor's, which signoff's ``[frozen]`` check of the
patched configuration and the project's own ECO check compare. Every cell of the successor keeps
its place. The change adds seven cells and one register, ``u_capture.stop_reg``, which is not on a
scan chain, so the chains, their lengths and the scan ports are those of revision 1.0.

Software that must run on both revisions cannot read which one it has. A write of 5 to CTRL
keeps the canceller enabled on both, and only revision 1.1 stops a waiting update with it.

The patch was routed again in full on the successor's guides, so its timing differs from the
successor's by a few picoseconds (runs/abort_eco.rst). Revision 1.1 is released as release 1.1
(commit 7929daa): its clean-checkout release run (run ``release_1_1``, runs/release_1_1.rst)
gave SIGNOFF PASS for the base, the successor and revision 1.1, and these figures:

================== ============================== ==============================
Figure             Successor (``release_1_1``)    Revision 1.1 (``release_1_1``)
================== ============================== ==============================
setup, SS          +12.1 ps                       +14.9 ps
hold, FF           +2.2 ps                        +3.0 ps
port registers, SS 30.9 ps from the mean          30.5 ps from the mean
IR drop            VDD 2.62%, VSS 2.36%           VDD 2.62%, VSS 2.36%
power, TT          128.6 mW                       128.6 mW
cells              123,823 (66.0% of the core)    123,830 (66.0% of the core)
================== ============================== ==============================

Its views are in ``build/views/thornback_abort/``. Those of the release run, written by ``make
views-db`` from its final database with the SPEF extracted by the updated rules, read back with
308 pins and the same arcs in the Liberty of each corner, 123,842 cells linked in the netlist,
244,449 placements in the GDS and every loaded net annotated. The slowest clock-to-output of the
cleaned stream is 583.5 ps at SS, 431.3 ps at TT and 345.9 ps at FF, within 0.4 ps of the
successor's.

Open items
==========

- Release 1.0 (bb48e0e) gave SIGNOFF PASS for the base and, on the updated kit, for the
  successor, from one clean-checkout ``make signoff``. ``signoff run --release`` passed on the
  successor's layout (run ``kit_eco_c5``'s database, 31 checks) and on the base (run
  ``release_1_0``, 29 checks, the same base layout); the same run's ``--release`` of its own
  successor had not ended at this commit (README, Status).
- ``make views`` at 0189760 wrote and read back both configurations' views from the databases
  of run ``release_1_0``, the same layouts (run record "Release runs of release 1.0
  (release_1_0)"), with the successor's figures given above.
- Release 1.1 (7929daa) gave SIGNOFF PASS with ``--release`` for the base (29 checks), the
  successor (31) and revision 1.1 (31) from one clean-checkout ``make signoff``, whose base and
  successor have release 1.0's final DEFs. Its views of all three were written by ``make
  views-db`` in that run's build folder and read back (run record "Release run of revision 1.1
  (release_1_1)", Views).
- The views are not judged by sign-off, which does not compare a block's Liberty with its
  layout. The read-back above checks that the views are complete and consistent, not that the
  model's figures are right. The chip's own flat timing (both netlists with each level's SPEF)
  remains the check of the block at the chip.
- The SDC files were compared with sign-off's constraints by hand, on the release's own
  sign-off run. ``make views`` checks only that both modes agree at each corner, so the files of
  a later layout are not compared with sign-off's.
