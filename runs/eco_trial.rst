Timing ECO trial on the routed database (eco_trial)
===================================================

The hold and slew misses of run full_head are small and local, so they are to
be mended by an ECO on the routed database rather than by a new run.
``flow/scripts/eco.tcl`` reads the routed database of full_head with signoff's
own SPEF of it, repairs slew and hold, lets only new and resized cells move in
legalisation, removes the wires of every net on a new or moved cell and routes
again incrementally. It is not yet a stage of ``make``.

On signoff's parasitics the flow's own timer read:

::

  eco_start slow setup wns -2.4 tns -3.8
  eco_start slow hold wns -9.6 tns -9.6
  eco_start fast hold wns -9.6 tns -9.6
  max slew violations 148
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0046] Found 148 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 147 hold buffers.
  eco: 150 cells added, 297 nets rerouted

These differ from signoff's own figures (setup +3.6 ps, hold -21.3 ps), so the
flow's session does not yet time exactly as signoff does. Repair at a 10 ps
hold margin found 148 endpoints.

Detailed routing after the edit walked the whole design again: pin access took
14 minutes and iteration 0 took 26 minutes and left 325 violations. The run was
still in iteration 1 when this record was written, so its result, the timing
after it and a signoff run on it are not known yet. What failed or is unknown:
the route's end state, whether repair_design's three buffers cleared all 148
slew misses, and whether the flow's extraction can stand in for signoff's
when the stage joins ``make``.
