Clock tree and routing trial on an earlier placement
====================================================

The clock tree, routing and finishing stages (``make cts route finish``) were
first run on a copy of an earlier placed database, built from the two-lane RTL
(155,676 placed instances, setup WNS -690 ps at SS after placement). Its timing
says nothing about the current RTL. The trial checks that the scripts run, and
measures the tree, the port banks, hold repair and routing congestion. Every
figure rests on the macros' typical views with the 10% derate, so the macro
paths are estimates.

The runs used ``CTS_REPAIR_TNS=0`` to bound the run time, so setup repair
worked on the worst endpoint only. Figures below come from the stage logs.

Clock tree
----------

Both clocks were built with the wire estimate on M5, LVT buffers (BUFx16f at
the root, BUFx4 to BUFx12 below) and clusters of 20 sinks within 40 um. The
twelve macros' clock pins (20 pins) were taken off ``clk`` before the tree, so
the tree builder made no macro tree. The ``hclk`` tree has 103 registers on
two levels.

=====================  =========  =========  =========  =========
Figure                 clk SS     clk FF     hclk SS    hclk FF
=====================  =========  =========  =========  =========
Mean insertion (ps)    427.7      251.4      73.5       41.8
Register skew (ps)     90.7       72.1       1.9        1.9
Port banks (ps)        -1.3/+65   -0.7/+57   -0.6/+1.2  -0.6/+1.3
=====================  =========  =========  =========  =========

Port banks are the 209 ``clk`` and 82 ``hclk`` registers behind the stream,
AHB and scan ports, given as their range about the clock's mean. Of them, 65
``clk`` registers lie more than 30 ps from the mean, all late, so the port
bank target is missed. The tree builder balances only the whole clock, and
nothing yet moves a late bank onto an earlier branch.

Macro clock pins
----------------

After the tree each macro got a BUFx12 beside the nearest leaf buffer of the
free-running ``clk`` tree, driven from that leaf's parent net. Near the north
band the nearest such leaf is 47 to 130 um away, because the registers there
belong to the gated lane and capture clocks. The wire to the macro then adds
most of a tree level:

=====================================  ===========  ===========
Macros                                 SS (ps)      FF (ps)
=====================================  ===========  ===========
accumulator banks, eight               +95 to +163  +85 to +152
capture buffers                        +83, +168    +81, +158
coefficient banks                      +4.5, +44    +13, +36
=====================================  ===========  ===========

The offsets are against the ``clk`` register mean. A first version put the
buffer beside the macro instead, which stretched the leaf's parent net and
made its registers late (register skew 142 ps, port banks up to +117 ps). A
third version fed the buffer from one level higher and let
``repair_clock_nets -max_wire_length 40`` repeat the wire. It left the macros
+70 to +145 ps late and raised the register skew to 134 ps, so it was not kept.
The macros need a driver whose arrival already allows for the wire, or free
register leaves near the north band.

Timing after the tree
---------------------

The constraints were read again with the tree built, so the port budgets count
from a register at the mean arrival. Setup was then repaired on the worst
endpoint and hold at both corners with a 10 ps margin. The stage took 34
minutes on four threads (3.7 GB), of which setup repair on one endpoint took
about 13 and hold repair about 10.

=======================  ==========  ===========  ==========  ===========
Corner                   Setup WNS   Setup TNS    Hold WNS    Hold TNS
=======================  ==========  ===========  ==========  ===========
SS, before repair        -799.0      -1,221,923   -161.4      -31,120
FF, before repair        -146.1      -4,351       -185.4      -109,121
SS, after repair         -674.0      -1,155,370   0.0         0.0
FF, after repair         -112.1      -3,742       -95.6       -11,024
=======================  ==========  ===========  ==========  ===========

Hold repair added 4,418 buffers (1.8% of the area) and stopped short:

::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  g_lane[0].u_lane.add_im_q[6]_reg/QN  u_acc_bank_p0_s0_a.u_ram/wdata_in[39]  -95

Every remaining hold miss is a lane register into an accumulator bank, whose
clock comes 83 to 161 ps late. The worst setup paths are the lanes' read, add
and write loop through the same banks, and the canceller's estimate FIFO
lookup, as after placement. Ten slew violations remain after repair. The
register tree itself moved little (skew 90.3 ps at SS, 69.7 ps at FF; port
banks -1.1 to +62.7 ps, 65 registers outside 30 ps).

Global route
------------

Global routing on M2 to M7 (M1 for pin access only) with adjustments of 0.5 on
M2, 0.4 on M3 and 0.15 on M4 to M7 was first tried on the placed database. It
finished with no overflow after two extra iterations, in 129 s:

::

  M2              707696        309838           43.78%             0 /  0 /  0
  M3             1109045        538410           48.55%             0 /  0 /  0
  M4             1234331        296743           24.04%             0 /  0 /  0
  M5             1280309        299706           23.41%             0 /  0 /  0
  Total          6197659       1533967           24.75%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1144813 um

The route stage then ran on the built tree (``make route`` with
``GRT_REPAIR_TNS=0``). Global routing again ended with no overflow, in 52 s,
with 162,421 nets and 1,169,593 um of wire (M2 44.5%, M3 49.0%, M4 24.6%,
M5 24.1%, M6 4.8%, M7 5.5% used). Timing on the global route's parasitics,
before its own repair:

=============  ==========  ===========  ==========  ===========
Corner         Setup WNS   Setup TNS    Hold WNS    Hold TNS
=============  ==========  ===========  ==========  ===========
SS             -769.1      -1,527,376   0.0         0.0
FF             -90.0       -3,410       -48.0       -1,659
=============  ==========  ===========  ==========  ===========

Finishing
---------

``make finish`` was checked on the placed database: 186,479 fill and decap
cells, DEF, and a 33 MB GDS streamed with the platform's layer map. The three
macros have no layout and are left empty in the stream by ``GDS_ALLOW_EMPTY``.
Vias and all nine metals are present in the GDS.

What failed or was not checked
------------------------------

The port banks miss the 30 ps window by up to 63 ps, and the macros are
clocked up to 168 ps after the registers, which leaves hold at the accumulator
banks 96 ps short at FF. Setup was repaired on one endpoint only, so its
figures mostly show the old RTL. The route stage was started on this tree; see
``runs.csv`` for how far it got. Detailed routing, the GDS of a routed
database and sign-off were not reached.
