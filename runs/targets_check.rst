Targets check outside sign-off
==============================

``make targets`` holds one database to the targets that the ``signoff`` command
does not judge. It reads the database at the slow and fast corners with the
flow's own procedures (``open_corners``, ``read_built_sdc``,
``report_clock_arrivals``, ``port_register_pins``) and prints one line per
check with its figure, its bar and PASS or FAIL. The script exits nonzero when a
check fails or when a figure can't be measured.

=================  ====================================================  ====================================
Check              Figure                                                Bar
=================  ====================================================  ====================================
``slvt_share``     SLVT cells over standard cells (fill, decap and taps  at most 35%
                   left out, tie cells counted)
``utilisation``    standard cells, taps and macros over the core area    54% within 2 points
``core_aspect``    core height over core width                           1.5 within 2%
``port_banks``     insertion mean, spread and offset from the clock's    measured at both corners
                   register mean, per die edge, clock and corner
=================  ====================================================  ====================================

The port banks are the registers behind every stream, AHB and scan port (the
population of ``port_register_pins``), grouped by the die edge nearest to
their port's pin in the database. Sign-off's clocks check already holds every
register on a port path to 30 ps of its clock's mean at every corner, which is
exactly the bank target of the specification (Clocks, resets and crossings), so
the banks are reported as figures here and get no pass or fail on that bar. The
line fails only when the banks can't be measured: no clock tree (a register on
a clock port's own net), a corner without parasitics or arrivals, a port without
a pin, an edge without registers, or banks that differ from
``port_register_pins``.

Parasitics come from sign-off's extracted SPEF where a signoff run has left a
file newer than the database under ``build/signoff/thornback`` (one file for
both corners, or one under an ``SS`` and one under an ``FF`` folder), or from
``TARGETS_SPEF`` (a file, or ``slow=FILE fast=FILE``). Otherwise they are
estimated, from the global routes when the database has guides or wires and from
placement when it has neither. Each run prints which.

The utilisation line also prints the outline that 54% would give. The core is
the used area over 0.54 with height 1.5 times its width, and the die adds the
present core-to-die margins (4.32 um each way).

Figures on the development databases
------------------------------------

Both databases are the present floorplan, so utilisation fails, as it must until
the outline is resized. Parasitics were estimated from placement in both.

======================================  ===========================  ==================================
Figure                                  ``build/thornback/           clock-tree experiment
                                        4_place.odb``                (``exp/a/5_cts.odb`` in the cache)
======================================  ===========================  ==================================
standard cells                          101,636                      102,408
SLVT share                              1.8% (1,810), PASS           1.8% (1,843), PASS
standard-cell area (um2)                11,979.0                     12,131.4
taps, 5,888 (um2)                       171.7                        171.7
macros, 12 (um2)                        6,763.8                      6,763.8
core, 167.184 x 250.830 um (um2)        41,934.8                     41,934.8
utilisation                             45.1%, FAIL                  45.5%, FAIL
core area at 54% (um2)                  35,026.9                     35,309.1
core at 54% (um)                        152.8 x 229.2                153.4 x 230.1
die at 54% (um)                         157.1 x 233.5                157.7 x 234.5
core aspect                             1.5003, PASS                 1.5003, PASS
port banks                              FAIL, no tree                PASS, 291 registers measured
======================================  ===========================  ==================================

On the placed database the check printed ``clock clk: 6271 sinks on the port
net, no tree`` and ``clock hclk: 103 sinks on the port net, no tree``, and its
insertion figures (a clk mean of 21,095 ps at slow) are those of an unbuffered
net. The banks of the clock-tree database, in ps, with the clock means of
467.3 (slow) and 281.7 (fast) for clk and 120.5 and 66.6 for hclk:

=====  =====  ======  =========  ===============  ======  ======  ==================
Edge   Clock  Corner  Registers  Insertion mean   Spread  Offset  Registers from mean
=====  =====  ======  =========  ===============  ======  ======  ==================
west   clk    slow    66         473.2            4.6     +6.0    +4.1 to +8.7
west   clk    fast    66         286.9            3.5     +5.2    +2.8 to +6.3
east   clk    slow    131        471.0            3.9     +3.7    +2.5 to +6.4
east   clk    fast    131        284.5            3.9     +2.8    +1.4 to +5.3
south  clk    slow    14         479.2            13.7    +11.9   +6.0 to +19.6
south  clk    fast    14         290.0            10.2    +8.3    +3.8 to +14.0
south  hclk   slow    81         120.4            5.4     -0.1    -3.3 to +2.1
south  hclk   fast    81         66.5             4.8     -0.1    -2.9 to +1.9
=====  =====  ======  =========  ===============  ======  ======  ==================

The west bank holds the 65 ``tx_`` ports, the east bank the 65 ``rx_`` and 65
``clean_`` ports, and the south bank 90 ``ahb_`` and 16 ``scan_`` ports. The 14
clk registers in the south bank are the ends of scan chains 0 to 6. The clock
means and the port register range (+2.5 to +19.6 ps at slow) equal those in the
experiment's own stage log. A scratch global route of the same database
(``global_route -allow_congestion``) gave the routed branch, with the clk mean
at 480.3 ps slow and 291.4 ps fast and bank offsets from -0.0 to +11.9 ps.

Each check failing once
-----------------------

The bad inputs were written in scratch sessions under ``build/h_targets`` and
never touched the flow's databases. Every run below ended with ``make`` reporting
``Error 1`` from the script.

====================  =================================================  =================================================================
Check                 Bad input                                          Output
====================  =================================================  =================================================================
``slvt_share``        clock-tree database with 40,000 LVT cells swapped  ``slvt_share  40.9% (41843 of 102408 cells)  at most 35%  FAIL``
                      to their SLVT twins (``swapMaster``)
``utilisation``       the development databases as they are              ``utilisation  45.5% of 41934.8 um2  54% +-2 points  FAIL``
``core_aspect``       clock-tree database with its rows rebuilt on a     ``core_aspect  1.0000 (height over width)  1.5 +-2%  FAIL``,
                      square core 187.92 um wide                         with ``utilisation  54.0% of 35313.9 um2 ... PASS``
``die_aspect``        the same square database, after the check moved   ``die_aspect  1.0000 (height over width)  1.5 +-2%  FAIL``,
                      from the core to the die (die 192.24 um square)    ``targets FAIL: die_aspect``
``port_banks``        the placed database (no clock tree)                ``port_banks ... measured at slow and fast  FAIL``
``port_banks``        ``TARGETS_SPEF=slow=...`` alone                    ``parasitics: no readable SPEF for corner fast``, then ``FAIL``
====================  =================================================  =================================================================

The commands were::

    make -f build/h_targets/targets.mk targets BUILD_DIR=build/h_targets/work_NAME TARGETS_DB=build/thornback/4_place.odb
    make -f build/h_targets/targets.mk targets BUILD_DIR=build/h_targets/work_NAME TARGETS_DB=/var/cache/thornback/exp/a/5_cts.odb
    make -f build/h_targets/targets.mk targets BUILD_DIR=build/h_targets/work_NAME TARGETS_DB=build/h_targets/bad_slvt.odb
    make -f build/h_targets/targets.mk targets BUILD_DIR=build/h_targets/work_NAME TARGETS_DB=build/h_targets/bad_square.odb
    TARGETS_SPEF=slow=build/h_targets/scratch_cts_slow.spef make -f build/h_targets/targets.mk targets ...

where ``build/h_targets/targets.mk`` includes the Makefile and adds the
``targets`` rule as it is proposed for it. The SPEF branch was tried with
per-corner files written by ``estimate_parasitics -placement -spef_file`` from
the clock-tree database and laid out as ``timing/func/SS`` and ``timing/func/FF``,
and it gave the same figures as the estimate. One run takes about 2.5 minutes
on four threads, most of it in the two timing updates.

Not checked
-----------

No routed database and no signoff run with extracted parasitics existed yet. The
branch for a detailed-routed database without SPEF (``estimate_parasitics
-global_routing`` on the guides kept in it) was tried only on a globally routed
scratch database, and where sign-off keeps its SPEF files was not seen, so the
folder search may need its patterns changed after the first full run. A SPEF
counts as the database's own when it is newer than the database and nothing
more is compared. The sign-off configuration names ``build/thornback/6_final.odb``
while the flow writes ``7_final.odb``.
