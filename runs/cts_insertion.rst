Clock tree insertion on the frozen outline (cts_insertion)
==========================================================

Run full_head's tree had 421.5 ps of insertion and 84.1 ps of skew at SS (signoff), and under
5% OCV every 100 ps of tree below the common point costs about 10 ps of setup. We traced the
capture clock of one solver register (u_solver.word[21]_reg) through full_head's tree at SS on
the placement estimate:

::

  26.60   26.60 ^ clk (in)
  28.61   55.21 ^ wire29241/Y (BUFx6f_ASAP7_75t_SL)
  40.13   95.34 ^ wire29240/Y (BUFx6f_ASAP7_75t_SL)
  42.34  137.68 ^ wire29239/Y (BUFx4f_ASAP7_75t_SL)
  44.92  182.59 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
  23.97  ...    ^ clkbuf_1_0__f_clk/Y (BUFx16f_ASAP7_75t_L)
  18.98 .. 20.81 ^ delaybuf_16_clk .. delaybuf_19_clk (four BUFx16f)
  31.63  ...    ^ u_gate_solver.u_icg/GCLK (ICGx1_ASAP7_75t_R)
  ...             four levels of the gated tree, BUFx16f to BUFx8
   0.58 1384.40 ^ u_solver.word[21]_reg/CLK

The 138 ps from the pin to the root are the wire from the south clock pin to the die's centre,
buffered by the tree builder's clock-net repair; it is common to every register, so the
reconvergence credit takes its OCV back. The cost lies below the first split: delay buffers
that balance the gated branches (solver, lanes, capture) against the deepest free branch, and
the gated trees themselves. The macro tree carries six such buffers to meet the registers'
mean.

Three settings were built on the placed database of the frozen outline (before the fanout
limit), each judged at the tree stage on the placement estimate:

============================================== ========= ======= ==================== =========
Tree                                           Mean SS   Skew    Port registers       Kept
============================================== ========= ======= ==================== =========
full_head (BUFx4, x8, x12; clusters 20, 40 um)  467.3 ps  83.3    3 to 20 ps from mean reference
BUFx12 only                                    466.0 ps  75.5    5 to 28 ps           no
BUFx12 and x16f, clusters 30, 60 um            436.6 ps  85.9    132 beyond 30 ps     no
stock buffers without level balancing          479.1 ps  90.4    11 to 33 ps          no
============================================== ========= ======= ==================== =========

None moved the insertion by more than 30 ps, and the one that did broke the port-register
limit. The buffer list and clustering are therefore kept. Insertion here is set by the depth of
the gated trees and the balancing buffers placed above them, not by buffer strength. What
would lower it is a shallower tree under each clock gate (gates cloned per region, so each
drives a few hundred registers), which is an RTL or synthesis change after freeze and was not
made. The figures of the closure run are in its own record.

Port registers on the frozen outline
------------------------------------

On the closure netlist (the last RTL change, placed on the frozen outline with the fanout
limit), the tree left the edge banks late at SS, on the placement estimate:

=========================================== ========= ======= ============================ ===========
Tree                                        Mean SS   Skew    Port registers from mean     Outside 30
=========================================== ========= ======= ============================ ===========
stock buffer list                            476.9 ps  111.4   11.7 to 39.5 ps              64
BUFx12 leaves                                461.6 ps  86.9    7.8 to 35.7 ps               56
BUFx12, late registers hung one level up     same      same    -0.1 to 48.5 ps              63
BUFx12, late registers on new leaf buffers   same      same    7.7 to 43.3 ps               63
BUFx12, buffers above late registers upsized same      same    3.9 to 28.7 ps (FF 2.3-24.9) 0
=========================================== ========= ======= ============================ ===========

The late registers sat under a handful of branches at the die's edges. Moving their clock pins
onto the net above the leaf, or onto new leaf buffers fed from it, lengthened and loaded that
net and delayed the whole branch. Upsizing the leaf and the buffers above it to BUFx16f leaves
wires and loads alone: two rounds (three, then five levels up) upsized nine buffers and brought
every port register within the limit. After setup and hold repair (2,521 hold buffers) the tree
stage read insertion 458.3 ps and skew 79.1 ps at SS, 278.5 ps and 58.9 ps at FF, setup
-12.7 ps and hold clean on the estimate. The flow keeps BUFx12 leaves and the upsizing
(flow/lib/backend.tcl, upsize_late_port_branches).
