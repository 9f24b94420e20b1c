===============================
Thornback-PIMC chip integration
===============================

Thornback-PIMC is handed to the chip as the hardened block ``thornback``, built flat on ASAP7
with its own clock trees, scan chains and an M8 and M9 supply mesh. The chip sees signal pins on
the west, east and south edges, two supply nets on M9 straps, and the views that ``make views``
writes from the routed database. The function of every port is in the interface
specification, and the clocking, floorplan and power grid are in the specification.

Release 1.2 is a new layout of the block. Its RTL includes the software abort, and run
``release_1_2`` (runs/release_1_2.rst) synthesised, placed and routed it from an empty build
folder inside the outline fixed at RTL freeze. Every figure below belongs to the base of that
run, except those that the section on the kit-update successor gives. Timing, clock, power and
IR figures come from the run's sign-off of the base (``signoff run signoff/thornback.toml
--release``, report in ``build/signoff/thornback/report.json``), the view figures from ``make
views-db`` on its final database, and the scan and port bank figures from the run's own
checks. A second sign-off of the same database with ``--release``, at commit cc287b1, read the
same figures and gave SIGNOFF PASS (29 checks). The kit-update
successor, which the run builds from the base and which the chip receives after the kit
update, is described in its own section.

Outline and pins
================

The die is 158.112 x 237.060 um, the outline fixed at RTL freeze, with the core 2.16 um inside
it (153.792 x 232.740 um). Signal pins are 24 by 84 nm shapes on the die edge, and the stream
pins keep their bit order. Positions below are along the edge, from the south-west corner. The
outline, the pins and the supply straps are the same as in releases 1.0 and 1.1.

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

============ ======== ====================================== ================== ========================
Port         Period   Domain                                 Mean arrival at    Clock tree path of the
                                                             the registers (ps) timing views (ps)
============ ======== ====================================== ================== ========================
``clk``      943 ps   everything except the AHB slave        SS 409, TT 308,    SS 347 to 475, TT 260 to
                                                             FF 251             354, FF 211 to 286
``hclk``     2.5 ns   AHB slave, asynchronous to ``clk``     SS 87, TT 64,      SS 54 to 71, TT 41 to
                                                             FF 52              56, FF 33 to 49
both         10 ns    scan shift, ``scan_en`` high           as above           as above
============ ======== ====================================== ================== ========================

The mean arrival is the one that sign-off measured over each clock's registers. The clock tree
path is the rising minimum and maximum that each corner's timing view gives, measured from the
port without a driving cell. The port budgets below count from the mean arrival, so the
block's insertion is part of every interface path, and the timing views carry it. At SS the
insertion of the 10,940 ``clk`` registers runs from 369.2 to 472.9 ps on sign-off's extraction
(``make targets``), a skew of 103.7 ps, which sign-off reads as well. The port registers lie
around the mean as follows.

=========== ========== =============================== ===============================
Clock       Port       Furthest from the clock's mean  Spread of each edge's bank, SS
            registers  (``signoff``)                   and FF (``make targets``)
=========== ========== =============================== ===============================
``clk``     210        30.0 ps (SS), 30.6 ps (TT),     west 20.0 and 26.2 ps, east 4.6
                       31.5 ps (FF)                    and 3.1 ps, south 20.0 and
                                                       12.5 ps
``hclk``    82         5.9 ps (SS), 6.0 ps (TT),       south 10.4 and 11.0 ps
                       6.3 ps (FF)
=========== ========== =============================== ===============================

The ``clk`` register furthest from the mean is ``tx_beat_data[60]_reg`` in the west bank at
every corner, 30.0 ps late at SS and 31.5 ps late at FF. At FF that is 1.5 ps over the
specification's 30 ps for the port flop banks, and it is inside sign-off's limit of 47.2 ps.
The ``hclk`` register furthest from its mean is ``u_ahb_if.addr_phase[13]_reg``, which is early.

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
Views). Every input is driven by ``BUFx2_ASAP7_75t_R``, every output sees 5 fF, and both
clocks carry 30 ps of setup and 8 ps of hold uncertainty.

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

The sign-off of run ``release_1_2`` timed the base's final database with its own extraction and
5% OCV over 47,088 endpoints. Setup and hold are met in both modes at every corner.

====== ================ ============ ============ ============
Corner Functional setup Functional   Shift setup  Shift hold
                        hold
====== ================ ============ ============ ============
SS     +2.4 ps          +25.4 ps     +442.5 ps    +25.4 ps
TT     +114.0 ps        +17.1 ps     +570.5 ps    +17.1 ps
FF     +156.5 ps        +6.7 ps      +640.8 ps    +6.7 ps
====== ================ ============ ============ ============

In the functional mode the worst setup path at SS runs from ``coef_rd_en_reg`` to the address
pin ``addr_in[0]`` of coefficient bank 0 (``u_coef_store.u_coef_bank0``). It ends on an SRAM
pin, so its 2.4 ps rest on the macro's typical-only timing view and are an estimate. At TT and
FF the worst setup path runs from ``rx_tdata[25]`` to ``rx_beat_data[25]_reg/D``, inside the
298 ps that the receive budget leaves. The cleaned stream's outputs keep at least 136.6 ps
at SS (``clean_tdata[4]``). The worst hold path is ``coef_rd_bank_reg`` into ``addr_in[2]`` of
the same bank at FF. Slew, capacitance and fanout are within their limits at every corner
(worst slew 0.318 ns at SS against 0.32 ns, fanout 32 against 32).

Scan
====

Every flop is an SDFH scan flop, stitched by location into eight chains. ``scan_en`` high
selects shift and opens every clock gate. Both clocks run at 10 ns in shift, and the functional
ports should be held quiet. SDFH has only an inverting output, so a chain of odd length
inverts its data and a chain of even length does not. The lengths are those that placement
stitched in run ``release_1_2`` (``build/thornback/4_place.log``), and the polarities those
that ``make scan-shift`` traced on the final database.

====== ======= ======== ============ ======================================================
Chain  Clock   Flops    Polarity     Last flop, which drives the chain's ``scan_out`` pin
====== ======= ======== ============ ======================================================
0      clk     1,563    inverted     ``u_canceller.basis_unit.m2_high_carry[7]_reg``
1      clk     1,563    inverted     ``u_canceller.basis_unit.t5_history_second[50]_reg``
2      clk     1,563    inverted     ``ack_rdata[3]_reg``
3      clk     1,563    inverted     ``u_canceller.im_carry_q[115]_reg``
4      clk     1,563    inverted     ``u_canceller.fifo.entry_est[237]_reg``
5      clk     1,563    inverted     ``u_canceller.fifo.entry_est[384]_reg``
6      clk     1,562    not inverted ``u_canceller.fifo.entry_est[1356]_reg``
7      hclk    137      inverted     ``ahb_hrdata[12]_reg``
====== ======= ======== ============ ======================================================

Shifting a chain of 1,563 flops takes 15.6 us at 10 ns. ``make scan-shift`` shifted a
pseudo-random stream through all eight chains of the final database of run ``release_1_2``
(11,077 flops) with no mismatch.

Power and IR drop
=================

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS (0.70 V at TT, 0.77 V at
FF). The sign-off of run ``release_1_2`` reported 122.3 mW at TT with the activity of the
testbench's workload run, of which 91.6 mW is macro power. That is the kit's placeholder SRAM
Liberty (58.6 mW) plus the specification's 33 mW, which sign-off adds on top, so the macro share
is overstated.

The specification gives the block the whole static drop limit of 3% per rail, from its M9
pins to the cells. Sign-off judges it with each supply net fed along all seven of its M9
straps, which assumes that the chip holds every strap at the supply along its length. The
chip's own drop down to those straps comes on top of the block's, since the two add.

====== ============= ==================================== ================
Rail   Worst drop    Where                                99.9th percentile
====== ============= ==================================== ================
VDD    2.09% (14.6   ``clkbuf_leaf_0_clk`` at (60.3,      1.2%
       mV)           233.0) um
VSS    2.35% (16.5   ``clkbuf_leaf_0_clk`` at (60.3,      1.3%
       mV)           233.3) um
====== ============= ==================================== ================

These are the sign-off's figures at TT (0.70 V) over the 252,855 supply pins of each net, with
the percentiles taken from its voltage files, so the block meets its 3% share on both rails.
Because they rest on the macros' placeholder power, they are estimates.

Views
=====

``make views`` writes the views of the base and of the kit-update successor into
``build/views/thornback/`` and ``build/views/thornback_eco/``, building either database first
if it is missing. The successor's SPEF is extracted with the kit update's scaled rules. One
finished database alone takes ``make views-db VIEWS_DB=<database>`` (with ``VIEWS_RULES`` for
other extraction rules). The base's views of release 1.2 were written by ``make views-db`` from
the final database of run ``release_1_2`` with ``THREADS=2`` in about 20 minutes.

Nothing under ``build/`` is committed. Each view is read back in a fresh session, and the
target fails on any mismatch. Each read-back check was seen to fail once on a damaged copy of
its view. The sizes below are those of the base's files.

========================== ======== ================================================ ====================================================
File                       Size     Made by                                          Read back and checked
========================== ======== ================================================ ====================================================
``thornback.gds``          147 MB   copy of the stage's own stream                   byte compare with the stage's file; KLayout finds one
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
``thornback.v``            13.4 MB  ``write_verilog`` without fill, decap, taps and  OpenSTA links it on the kit's Liberty, with as many
                                    supply pins                                      cells as the database less the physical ones
``thornback_physical.v``   25.9 MB  ``write_verilog -include_pwr_gnd``, every cell   OpenROAD links it on the kit's LEF, with every cell
                                                                                     of the database, and every supply pin on ``VDD`` or
                                                                                     ``VSS``
``thornback_SS.spef``,     198 MB   ``extract_parasitics`` with the kit's rules      OpenSTA reads each on the logical netlist: every net
``_TT.spef``, ``_FF``      each     and the kit's via resistances, one corner a      with a load is annotated (110 drivers without loads
                                    session                                          have no wire)
``thornback_func_*.sdc``,  122 to   ``write_sdc`` of each mode's SDC as read at one  OpenSTA reads all six, as modes, on the logical
``thornback_shift_*.sdc``  128 kB   corner, one session each on the corner's         netlist with no name unmatched; at each corner both
(``*`` is SS, TT or FF)    each     extracted layout (Constraints, below)            modes name the same reference pin for each clock; no
                                                                                     path to an installed file
========================== ======== ================================================ ====================================================

The read-back of the base's views found 308 pins and 195 setup, 193 hold and 107
clock-to-output arcs in each Liberty, 112,846 cells in the logical netlist, 252,855 in the
physical one (140,009 of them fill, decap and taps) and 252,855 cell placements in the GDS, no
loaded net without parasitics, and two clocks in each SDC. Each of the six SDC files holds 947
commands, as many as the constraints that sign-off applied in the same mode and corner, and
names the same reference pins.

Timing views
------------

Each Liberty is written in a session with its corner alone, because with several corners
loaded every view gets the slow corner's clock-to-output. The model is written from an SDC
without driving cells, because ``write_timing_model`` would otherwise count the clock port's
driver into every arc. The model takes the block's clock insertion into its arcs and gives it
as the clock tree path of ``clk`` and ``hclk``, so the chip should time the block with
propagated clocks.

Note that ``write_timing_model`` leaves the SDC's derates out of its arcs, so the chip must
apply its own OCV derate to the block's arcs. The slowest arc of the cleaned stream at 5 fF is
567.1 ps at SS, 417.6 ps at TT and 333.4 ps at FF.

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
base          SS     ``u_regs.req_last_reg/CLK``                      ``ahb_hrdata[16]_reg/CLK``
              TT     ``clear_wen_reg/CLK``                            ``ahb_hrdata[6]_reg/CLK``
              FF     ``u_canceller.push_line[3]_reg/CLK``             ``ahb_hrdata[5]_reg/CLK``
successor     SS     (see below)                                      ``ahb_hrdata[5]_reg/CLK``
              TT     ``u_canceller.coef_path0[210]_reg/CLK``          ``ahb_hrdata[5]_reg/CLK``
              FF     ``u_canceller.coef_path0[210]_reg/CLK``          ``ahb_hrdata[5]_reg/CLK``
============= ====== ================================================ ====================================

The shift mode needs one change to the kit's Liberty. Each clock gate (``ICGx*``) has two
falling arcs from ``CLK`` to ``GCLK``, one under the condition ``(ENA) + (!ENA * SE)`` and one
under ``(!ENA * !SE)``, and a rising arc without a condition. In shift, ``scan_en`` is held at
1, the first condition is then always true, and OpenSTA disables a cell's unconditional arc
whenever a conditional one is known to be active. The rising edge no longer passes the gate,
so every register behind the block's three clock gates (4,269 of the base's 10,940 ``clk``
registers) is left without its clock. Its paths are not timed, and it drops out of the mean
arrival. Sign-off times a copy of the Liberty without the first condition. The views and the
flow's own timing reports read the sequential Liberty of each corner the same way
(flow/lib/liberty.tcl), and the functional mode, in which neither condition is constant, is
unchanged by it.

The chip's own timer needs the same copy for the shift mode: remove ``when : "(ENA) + (!ENA *
SE)";`` from the ``combinational_fall`` arc of every ``ICG`` cell in the sequential Liberty of
each corner. With the Liberty as installed, the block's shift timing covers only the registers
outside the clock gates.

Kit-update successor
====================

After the kit's late update the block is delivered as its successor, which run
``release_1_2`` builds from the base's routed database (``make kit-eco``). It is built without
any cell below x1 or SLVT flip-flop and is timed with the updated wire capacitance. For chip
integration it is a drop-in replacement for the base. The ECO keeps the outline, the ports,
their pin shapes, layers and order, the macros and the supply grid of the base, and signoff's
``[frozen]`` check and ``make kit-eco-check`` compare them with the base. The RTL, the
registers, the clocks and resets, the scan chains and the I/O budgets are unchanged.

What changes is its timing and power. The ECO replaced or resized the barred cells and
repaired timing at the new RC, and the successor holds 132,229 placed cells, 68.8% of the core.
``signoff run signoff/thornback_eco.toml --record`` on its final database in run
``release_1_2`` gave SIGNOFF PASS (30 checks), with every ``[frozen]`` item unchanged, and
``make kit-eco-check`` passed. A ``--release`` run at commit 2259270 read the same figures and
gave SIGNOFF PASS (31 checks). Both runs read these figures:

================== ============================== ==============================
Figure             Base (``release_1_2``)         Successor (``release_1_2``)
================== ============================== ==============================
setup, SS          +2.4 ps                        +10.1 ps
hold, FF           +6.7 ps                        +3.0 ps
port registers     30.0 ps (SS), 31.5 ps (FF)     28.7 ps (SS), 30.3 ps (FF)
IR drop            VDD 2.09%, VSS 2.35%           VDD 2.09%, VSS 2.36%
power, TT          122.3 mW                       129.7 mW
cells              112,834                        132,229 (68.8% of the core)
================== ============================== ==============================

Its views are in ``build/views/thornback_eco/``. Those of run ``release_1_2``, written by
``make views-db`` with the SPEF extracted by the updated rules, read back with 308 pins and the
same arcs as the base in the Liberty of each corner, 132,241 cells linked in the netlist,
246,731 placements in the GDS and every loaded net annotated. The slowest clock-to-output of the
cleaned stream is 587.2 ps at SS, 431.9 ps at TT and 343.9 ps at FF. The ``clk`` reference pin
of its SS constraints is ``u_canceller.re_total.g_level[1].g_compress.g_group[1].b[19]_reg/CLK``.
``tests/scan_shift.sh`` on its final database shifted all eight chains (11,077 flops) with no
mismatch.

Revision 1.1
============

Revision 1.1 was the software abort (CTRL.ABORT) as a gate-level ECO on release 1.0's
successor. In release 1.2 the abort is part of the RTL of the base and so of the successor,
and the interface specification (section Software abort) gives the register behaviour. No
separate configuration or view set exists for it. What these notes said of revision 1.1 alone
no longer applies. Its stop register, ``u_capture.stop_reg``, is an SDFH on a scan chain like
every other flop and is counted in the chain lengths under Scan, and the shift check traced all
11,077 flops. Release 1.1's views, those of revision 1.1 among them, are described in
runs/release_1_1.rst.

Open items
==========

- The base of release 1.2 gave SIGNOFF PASS with ``--release`` (29 checks). Of the project's
  own checks on its final database ``make scan-shift`` and ``make four-state`` passed, and
  ``make targets`` failed on utilisation (56.2% of the core against its band of 54% +-2
  points), which stands in signoff/pending.
- The successor of release 1.2 gave SIGNOFF PASS with ``--release`` (31 checks, its fault case
  among them) at commit 2259270, as did the base (29 checks).
- The views are not judged by sign-off, which does not compare a block's Liberty with its
  layout. The read-back above checks that the views are complete and consistent, not that the
  model's figures are right. The chip's own flat timing (both netlists with each level's SPEF)
  remains the check of the block at the chip.
- The base's SDC files were compared with sign-off's constraints of the same run only by their
  reference pins and command counts. ``make views`` checks only that both modes agree at each
  corner, so nothing compares the files of a layout with sign-off's automatically.
