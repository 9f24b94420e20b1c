Global and detailed routing of the HEAD design
==============================================

``make signoff`` in a clean clone (run full_head) routed the tree database of
run cts_head. Global routing on M2 to M7 with adjustments of 0.5 on M2, 0.4 on
M3 and 0.15 above found no overflow:

::

  Total          5642431       1000166           17.73%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 747479 um

Timing on the global route's estimate fell from -2.7 ps after the tree to
-67.6 ps at SS, because the routed clock and data wires are longer than the
placement's estimate. Repair at the global route (20% of the failing
endpoints, 2,046 cells resized, 1,810 of them to a faster threshold, 127
buffers and 86 hold buffers) recovered most of it:

=====================  ============  ============  ============  ============
Estimate               SS setup      SS hold       FF setup      FF hold
=====================  ============  ============  ============  ============
global route           -67.6         0.0           0.0           -13.4
after its repair       -19.2         -6.8          0.0           -2.4
=====================  ============  ============  ============  ============

A first start of the stage stopped here with DRT-0510, because
``detailed_route -top_routing_layer`` is retired in this OpenROAD; the top
layer now comes from ``set_routing_layers`` alone.

Detailed routing ran on eight threads and ended clean after five iterations, in
1 h 47 min (12 h 38 min of CPU, 25.6 GB at its peak):

==========  ============  ==========
Iteration   Violations    Minutes
==========  ============  ==========
0           18,019        39
1           3,764         38
2           2,937         19
3           143           10
4           4             2
final       0
==========  ============  ==========

The routed design has 592,315 um of signal wire and 1,060,354 vias. Most of
the early violations were end-of-line keep-outs and shorts on M2 and M3, where
the cells' pins and the macros' M4 pin fan-out crowd. Fill then placed 159,497
filler and decap cells, and the stream took 15 s.

Not judged here: timing after detailed routing, which the stage does not
report. signoff's extracted timing is in the record of the sign-off run.
A first trial of the detailed route on six threads from the same global route
was stopped during iteration 0, at 21 GB, so that two routers would not exceed
the machine's memory.
