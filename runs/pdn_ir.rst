Static IR drop of the power grid (run pdn_ir)
=============================================

Sign-off's ir check on full_head read both rails over the 3% limit, at a handful of pins::

    drop/VSS  5.3023 % (at most 3), 37.1 mV at clkbuf_leaf_1_clk (96.12, 217.62)
    drop/VDD  3.9649 % (at most 3), 27.8 mV at u_acc_bank_p0_s1_b.u_ram (81.562, 202.704)

Its pin files name two causes. The VSS worst is the west end of a row in the channel between
the p1 accumulator banks. Core M5 straps stop at a macro's halo, so that row ran 3.9 um from the
halo edge (x = 95.69 um) to the first strap (x = 99.60 um) and was fed from one end only, with
two clock leaf buffers at the dead end. At 70 ohm per um of M1 rail that alone is 15 mV above
the strap. The VDD worst, and the rest of the list, are the supply pins of the four
accumulator banks in the middle of the north band. Each draws 8.3 mW (11.9 mA). With M5 and M6
both at 5.4 um a bank reaches M6 through only 12 crossings of two cuts (5.8 mV), and from there
the current ran up to 10.8 um along M6 to the M7 straps at 21.6 um.

Method
------

We judged the grid with OpenROAD's own ``analyze_power_grid`` at 0.7 V, fed over the M9 pin
straps, in two ways:

* on the routed cells of full_head (its final database), with the grid stripped and rebuilt by
  the pdn script under test and each instance given its workload power from sign-off's power
  report plus the specification's macro power. With the old script this reproduces sign-off's
  figures exactly (3.96% and 5.30%, 23 and 13 pins over 3%), so it calibrates the loop;
* on a placed database, with a static estimate from OpenSTA at the typical corner (activity
  0.1 on every net, clocks at their periods) plus the specification's macro power. Before the
  tree is built a clock gate drives all its registers alone, so its switching power is spread
  over those registers, and a tie cell keeps only its leakage.

One trap cost time. With the Liberty loaded in the solving session, ``psm::set_inst_power``
did not hold for every instance, and the solver read drops of 20 V. The solver therefore runs
in a session of its own, with only the database and the instance powers. Without the Liberty's
units ``set_layer_rc`` cannot be given, so the layers get their resistance per square directly
(the platform's set_layer_rc figure times the layer's minimum width, and 0.401 ohm for M8 and
M9, as in the kit's extraction rules) and the cut layers theirs per cut. A first static run in
one session, with ``set_layer_rc`` and M8 and M9 at the flow's values, read the bank pins at
46 mV against 28 mV, and we did not separate whether the resistances or the powers made that
difference.

The static estimate on full_head's placed database reads 3.98% on both rails, all of it at the
accumulator banks (27.9 mV against sign-off's 27.8 mV there). It cannot show the dead-end row,
because the clock leaf buffers there come with the tree. It tracks the macros and misses
clock-buffer hot spots.

Trials on full_head
-------------------

From the third line on, each line changes the one before it. Workload power, full_head's routed cells.

==============================================================  ========  ========
Grid                                                            VDD       VSS
==============================================================  ========  ========
old grid (M5, M6 at 5.4 um, M7 at 21.6 um)                      3.96%     5.30%
old grid, V5 cut pitch set (pdngen keeps its two bar cuts)      3.96%     5.30%
old grid, M7 at 5.4 um                                          2.72%     4.27%
strap pair outside each macro halo (channel straps)             2.69%     2.78%
M5 at 2.7 um over the macros                                    1.78%     1.81%
as above, M7 at 10.8 um                                         2.27%     2.22%
as above, M6 at 2.7 um (the chosen grid)                        1.77%     1.87%
chosen grid with M7 0.288 um wide at 5.4 um, M6 at 5.4 um       2.12%     2.59%
==============================================================  ========  ========

M7 and the macro straps matter most. M7 at 5.4 um would block a fifth of M7, and M6 at 2.7 um
with M7 at 10.8 um reaches the same drop with a tenth of M7 and more of M6, which carried only
11 mm of signal wire in full_head. With the chosen grid the worst pins are two clock leaf
buffers in the top row (12.4 and 13.1 mV) and the p1 bank's supply (12.3 mV).

The present outline
-------------------

The floorplan with the 158.1 x 237.1 um die was rebuilt through placement in this branch, first
with the old grid and then with the new one. Static estimate, 117.2 mW in all:

=========================  ==========  ==========  ====================
Grid                       VDD         VSS         pins over 3%
=========================  ==========  ==========  ====================
old                        5.24%       5.54%       5 and 4
new                        1.98%       2.12%       0 and 0
=========================  ==========  ==========  ====================

On the old grid no M7 strap crossed the p1 banks of the smaller core (x = 79.1 to 87.5 um),
and the nearest stood 2 to 3 um east of them. On the new one the worst pins are the four middle banks, at 12.4 to 14.9 mV, and the
worst row pin reads 9.8 mV.

Routing cost
------------

Global routing of both placed databases, with the flow's layer adjustments and before the clock
tree, found no overflow on either grid. The new grid takes 14% of the M6 capacity, 6% of M7 and
3% of M5, and the wire grows by 0.2%::

    Layer   old grid: resource  usage     new grid: resource  usage
    M5                966634    17.49%              938349    17.97%
    M6                695912     2.68%              599482     3.31%
    M7                746397     1.79%              705219     2.24%
    Total wirelength  724610 um                     725863 um

Not checked
-----------

The new grid has not been through sign-off's ir check, which needs the routed and finished
database. The placed estimate has no clock tree, so clock leaf buffers in short row pieces are
judged only by the full_head trials. The macros' power is the placeholder Liberty's plus the
specification's, as in sign-off, so every figure here is an estimate. Current density is not
judged (ASAP7 gives no limits). The grid's vias were put through the DRC deck only on four
windows of a placed, unrouted stream of the new grid: no rule fired there that did not fire on
the old grid too, and the M4.W.3 markers over the macros (via pads on macro pins that the stream
draws without the pins) grew with the via count.
