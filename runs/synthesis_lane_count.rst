Accumulator lane count from the first synthesis
===============================================

The plan lets the number of accumulator lanes follow the cell count: one, two
or four lanes, whichever brings the block nearest 50,000 cells. We synthesised
the full RTL three times with ``make synth`` (the project's Yosys script, LVT at
the SS corner, flattened) and only ``ACC_LANES`` changed between the runs.

=========  ============  ====================  ==========================
Lanes      Cells         Logic area (um2)      Update time (bench, cycles)
=========  ============  ====================  ==========================
1          98,226        10,145                20,219 (control unit simulation)
2          117,389       12,126                11,608 (workload run)
4          155,877       16,111                about 10,000 (estimate)
=========  ============  ====================  ==========================

Cell counts include the ABC buffers that the floorplan stage removes (13,060,
14,593 and 17,636 buffer and delay cells). The update times for one and four
lanes are from the control unit's own simulation with beats every four cycles
(20,219 and 9,979 cycles); the two-lane figure is the bench's workload run.

Every choice lies far above 50,000, so one lane is nearest and ``ACC_LANES`` is
set to 1. The specification's update limit of 13,999 cycles assumes two lanes,
so with one lane the update takes about 20,000 cycles (19,404 in the bench's
workload run once the later datapath and solver changes were in) and the goal
``bench_update_cycles`` is not met. It stays listed in ``signoff/pending``.

The cell count itself is about twice the plan's 45,000 logic cells. Most of it
is multipliers: the canceller (about 50,000 cells with its basis unit, twelve
real 18 x 20 products and the 32-entry estimate FIFO), each lane (about 19,000
with its own basis unit) and the solver (about 20,500 with two binary32
multipliers and adders). The plan's estimate of 0.09 um2 per logic cell holds
(0.10 measured), but the count of multiplier cells was underestimated.
