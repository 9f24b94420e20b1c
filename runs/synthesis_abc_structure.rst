ABC mapping that keeps the adder structure
==========================================

The first placed run missed the core clock by 690 ps at SS, and the worst
paths ran through adders. We timed each synthesized netlist at the SS corner
with zero wire load and the full functional SDC (derates, 30 ps uncertainty,
port budgets), on the RTL as it stood at the start of this work, to see how
ABC had built them.

Cause
-----

With the project's stock script (``abc -D 943`` with the default script for a
constraint file, which runs ``dc2`` and ``&dch`` before ``&nf``), the worst
path was the lane's read-add-write loop from one accumulator bank's read data
to the write data of the banks::

    u_acc_bank_p0_s0_a.u_ram/rdata_out[32]   239.8   (macro clock to output)
    _103526_/Y (MAJIxp5)                      389.3
    _103570_/Y (OAI311xp33)                   562.3
    ...  17 more carry stages of OAI311, AOI311 and A2O1A1O1I
    u_acc_bank_p0_s0_a.u_ram/wdata_in[63]    1304.7   required 863.0   slack -441.7

Yosys builds every ``+`` as a Brent-Kung prefix adder, and the canceller's
carry-save trees and the solver's ``prefix_adder`` are written structurally.
ABC's restructuring folds them into carry chains wherever its own delay model
shows slack. That model put the whole design at 1,081 ps, so a smaller
``-D`` changed nothing: ``-D 600`` gave a netlist identical to ``-D 943``,
because ABC already maps for its best delay and then recovers area up to
that figure on every other path. ABC also takes the bank read data as
arriving at time zero, so it sees the loop as short.

Fix
---

Two changes in ``flow/synth.tcl``:

* The loop from the accumulator banks' read data to their write inputs (2,488
  gates, found by its fan-out and fan-in cones) is mapped in its own ABC run,
  for the 599 ps left after the macro's derated clock to output (264 ps) and
  its write setup with the uncertainty (80 ps).
* Both ABC runs use ``strash; &get -n; &nf; &put`` followed by buffering and
  sizing, without ``dc2`` and ``&dch``, so the prefix and carry-save structure
  reaches the cells as written.

Results
-------

Zero-wire SS timing on the same RTL snapshot. Cells include the ABC buffers
that the floorplan removes.

=====================================  ========  ===========  =========  ==========  =========
Run                                    WNS (ps)  TNS (ps)     Failing    Area (um2)  Cells
=====================================  ========  ===========  =========  ==========  =========
stock, ``-D 943``                      -441.7    -198,641     1,396      10,144      98,368
stock, ``-D 600``                      -441.7    -198,641     1,396      10,144      98,368
macro output cone apart, ``-D 420``    -447.4    -212,217     1,367      10,147      98,263
loop apart, stock script               -274.6    -151,791     1,279      10,166      98,489
loop apart, no restructuring           -274.6    -129,756     1,060      10,183      98,667
everything without restructuring       -176.8    -39,835      622        11,020      104,860
=====================================  ========  ===========  =========  ==========  =========

The loop went from -441.7 ps to +110.6 ps. The read mux and adder are now ten gates deep
and the sum drives the eight banks through ``BUFx6f`` buffers. Mapping
without restructuring costs 8.6% in area and 6.6% in cells, and it also
halved the failing endpoints elsewhere. The remaining zero-wire misses are in
the solver (-177 ps), the canceller's FIFO lookup (-131 ps) and its carry-save
trees (-103 ps), which are being reworked in the RTL.

Two attempts did nothing. Mapping the whole fan-out cone of the macros apart
kept the loop as a chain, because deeper paths from the capture buffers set
that run's target. Synthesis without ``-flatten`` gave an identical netlist,
since the design reaches ABC flat either way.

Balancing
---------

On the RTL of 22:50 the first placed database missed by 139.8 ps, and all of
its ten worst paths ended on ``u_canceller.fifo.match_est``. The path read::

    tx_beat_valid_reg/QN                                   67.97
    ... tag compare and entry select                      625.88
    _145266_/Y (NOR5xp2_ASAP7_75t_SL)                     743.75
    _145272_/Y (OR5x1_ASAP7_75t_SL)                       851.06
    _145277_/Y (OR5x1_ASAP7_75t_SL)                       900.23
    _145282_/Y (OR5x1_ASAP7_75t_SL)                       950.31
    _145287_/Y (OR5x1_ASAP7_75t_SL)                       993.93
    u_canceller.fifo.match_est[47]_reg/D                 1027.95   slack -139.80

The select of one of 32 entries is written as a loop of ORs, and without
``dc2`` nothing balanced that chain. ABC's ``balance`` before ``&nf`` only
rebalances the AND trees and leaves the prefix structure alone.

=====================================  ========  ===========  =========  ==========  =========
Run (RTL of 23:22, zero wire)          WNS (ps)  TNS (ps)     Failing    Area (um2)  Cells
=====================================  ========  ===========  =========  ==========  =========
no restructuring                       -178.2    -9,554       110        11,289      107,650
no restructuring, balanced             -193.9    -5,941       92         11,180      106,137
=====================================  ========  ===========  =========  ==========  =========

The FIFO lookup went from -82.7 ps to +97.9 ps. The worst path is now in the
solver (-193.9 ps at zero wire, 35 endpoints), which setup repair fixed on the
placed database before, and the canceller's basis unit fell from -14.6 to
-61.8 ps.
