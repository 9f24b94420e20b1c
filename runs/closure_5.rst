Useful skew at the solver's word registers and a reroute on kept guides (closure_5)
====================================================================================

Run closure_5 is ``make signoff SIGNOFF_ARGS=--record`` in a clone of commit 52188b6 under the
project's parent folder, with THREADS=4 and ROUTE_THREADS=8. Its build folder took the stages
up to placement from run c5 (a clone of 1ec19aa built from an empty folder, whose synthesis,
floorplan, grid and placement inputs are the same), so make ran the tree stage onwards. Two
things happened on the way, and both are part of the record:

- The clone was fast-forwarded to 7ba8a33 (the bench change that catches mutant 14) while the
  route stage ran. That commit changes no input of a flow stage.
- Stage 6_eco stopped in its last session, because the incremental global route had left 373
  of the 740 touched nets without a guide (see below). The fix was committed as 41fbfb2 and the
  clone fast-forwarded to it. Make refreshed the stage's stamp, the last session was run by
  hand with the stage's settings on the corner sessions' database (their scripts had not
  changed), and ``make signoff SIGNOFF_ARGS=--record`` then went on from the finish stage.

Cause and fix
-------------

In runs closure_2 to closure_4 the solver's word registers missed setup at SS by up to 15 ps
after the repair stage's full reroute. Their data starts with the accumulator bank's 240 ps of
clock-to-output, and the bank's read clock comes off the macro branch of the tree, about 80 ps
after the solver's own leaves. On run c5's tree (the same tree as closure_4's) the worst path
was::

  497.8 ^ u_acc_bank_p1_s1_b.u_ram/rclk (fakeregfile_128x64)
  737.6 v u_acc_bank_p1_s1_b.u_ram/rdata_out[13]
  ...
 1329.2 ^ u_solver.word[31]_reg/D        capture clock 414.6 ps, slack -12.7 ps

Every path that the 33 word registers launch had 123 ps or more to spare, so the tree stage now
puts one BUFx4 ahead of their clock pins on each of the five leaf nets that feed them
(``delay_capture`` in flow/lib/backend.tcl). Trials on c5's repaired tree, placement estimate
at SS:

================================ ============= ================== =====================
Buffer ahead of the word clocks  word D worst  launched, worst    word clock arrival
================================ ============= ================== =====================
none (c5)                        -12.7 ps      123.2 ps           about 415 ps
BUFx2                            +11.5 ps      103.3 ps           506.6 to 526.9 ps
BUFx4 (kept)                     +15.7 ps      111.3 ps           512.7 to 520.1 ps
================================ ============= ================== =====================

The macro's read clock could not simply come earlier. The bank's read address is captured on
the same clock and arrives from the solver's stage registers with only 6 to 46 ps to spare, so
it would have lost what the read data gained.

The second fix is in stage 6_eco. A new global route of the whole block moved the solver's
paths by 14 to 17 ps in closure_3 and closure_4. The stage now removes the wires of the nets on
changed cells, routes those nets globally by increments around the wires that stay, keeps every
other net's guides from the route stage, and then routes every signal net again on those guides.
In its first try the incremental route gave no guide to 373 local nets (every pin in one routing
cell, most of them on hold buffers), and the stage's own check stopped it::

  eco: 740 nets on changed cells
  eco: signal nets without a guide 373
  Error: eco_route.tcl, 97 eco: 373 signal nets have no guide

Each such net now gets guides on M1 to M3 over its pins, 1 um wider on every side.

Stages
------

=========================== ====================== ======================= ======================
Stage                       c5 (no skew buffer)    closure_5               Note
=========================== ====================== ======================= ======================
tree, after repair, SS      -12.7 ps (TNS -143.7)  -9.0 ps (TNS -33.1)     placement estimate
hold buffers at the tree    2,521                  2,536
route, after GRT repair     not reached            met, both corners       global-route estimate
route, detailed             stopped                clean after 5 iterations, 589,805 um,
                                                   1,081,557 vias, peak 25.5 GB
route, flow extraction, SS  not reached            +10.6 ps (u_solver.word[21]_reg)
6_eco, SS session           not reached            met at the start, 4 cells to the 10 ps margin
6_eco, FF session           not reached            369 hold buffers, both corners met
6_eco, TT session           not reached            none
6_eco, last session         not reached            740 nets on 373 changed cells routed
                                                   globally by increments; every signal net
                                                   routed again, clean after 5 iterations,
                                                   93 min on 8 threads, peak 24.3 GB;
                                                   590,115 um, 1,082,931 vias
=========================== ====================== ======================= ======================

The c5 route was stopped in its first detailed-route iteration to free memory for closure_5's,
so c5 gives only the tree figures.

The route stage's detailed route took 91 minutes, of which about 20 were spent paused while the
c5 router finished, since two routers at once would not fit the machine's memory.

Sign-off
--------

The clone was fast-forwarded once more, to 3a15047, before the signoff step. That takes in the
kit-update ECO scripts (which no base stage reads) and empties signoff/pending, since the setup
row would have failed as stale once setup was met. ``signoff`` read, per mode and corner:

============ ============ ============
Mode, corner Setup (ps)   Hold (ps)
============ ============ ============
func SS      +1.7         +18.3
func TT      +97.7        +12.1
func FF      +143.2       +3.8
shift SS     +414.1       +18.3
shift TT     +551.7       +12.1
shift FF     +623.9       +3.8
============ ============ ============

The worst setup path at SS is now a port path, ``rx_tdata[59]`` into ``rx_beat_data[59]_reg``,
and no longer the solver. Static IR drop read 2.62% on VDD.

The run ended with::

  SIGNOFF PASS thornback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own checks passed: targets (SLVT 4.1%, utilisation 54.2%, die 1.4993:1, port banks
within 30.4 ps of the mean at SS, one south-bank register 0.4 ps over the plan's 30 ps), scan
shift through all eight chains (10,622 flops) and the four-state run. runs/signoff.csv is
recorded from this run.

What was not checked: the run did not rebuild synthesis, floorplan, grid and placement itself
(run c5 did, from an empty folder, with the same inputs), and the kit-update successor was
neither built nor judged.
