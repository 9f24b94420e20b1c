Repair on the routed wires (closure_3)
======================================

Run closure_3 is ``make signoff SIGNOFF_ARGS=--record`` with THREADS=6 and ROUTE_THREADS=10 in a
fresh clone of commit 22f26c5 under the project's parent folder, so that signoff compared the
locked limits. Its build folder was a copy of closure_2's, whose stages up to 6_route have the
same inputs, so make ran only stage 6_eco, the finish stage, signoff and the own checks.

The route step
--------------

A first trial on closure_2's routed database repaired FF hold in one session (five hold
buffers, ten nets) and started the detailed route on top of the old wires in the same session,
as closure_1 had done from a separate session. It ran into the same fault::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 20% with 0 violations.
      Completing 30% with 1187694 violations.

So the stage's last session now legalises the changed cells, routes the block globally with the
route stage's settings, removes the wires of all 106,943 signal nets and routes them again.

Results
-------

The corner sessions read the routed wires as signoff did (FF hold -9.5 ps at the same scan
input, one slew pin at SS). SS added 6 buffers on 4 nets for slew and repaired 17 endpoints to
the 10 ps setup margin, FF added 176 hold buffers for the 10 ps hold margin, and TT changed
nothing. The detailed route ended clean after five iterations (27,213, 4,638, 3,798, 159, 0) in
40 minutes on 10 threads, with a peak of 25.0 GB: 589,742 um of wire and 1,081,229 vias.

``signoff`` gave SIGNOFF FAIL with 26 checks passed:

::

  FAIL  electrical   19 of 20 items passed
        fail pending/slew/*: nothing fails under the pending row thornback:electrical:slew/*: remove the row
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.023358 ns (at least 0), rx_tvalid to u_canceller.fifo.beat_taken_reg/D;
             21 of 22527 endpoints miss, by 0.2042 ns in all

Hold now passes in both modes at every corner (worst +8.6 ps at FF), and the slew limit is met.
The targets check passed (SLVT 3.8%, utilisation 54.2%, die 1.4993:1).

Cause of the new setup miss
---------------------------

The worst path runs from the receive input through two hold buffers. The first (hold34133)
was added by the FF session of this run, the second was already in closure_2::

  0.6150    1.0735 v input external delay
  0.0794    1.1573 v hold34133/Y (HB4xp67_ASAP7_75t_L)
  0.0391    1.1965 v input30930/Y (BUFx4_ASAP7_75t_L)
  0.0334    1.2298 ^ _196674_/Y (INVx1_ASAP7_75t_SL)
  0.0705    1.3003 ^ hold32741/Y (HB4xp67_ASAP7_75t_SL)
  0.0226    1.3229 v _196677_/Y (NOR2xp33_ASAP7_75t_L)
            -0.0234   slack (VIOLATED)

The hold buffer added at FF costs 79 ps at SS on a path that had about 56 ps to spare. The FF
session had only the FF corner loaded, so its hold repair could not see setup at SS,
and the receive inputs, with 615 ps of input delay and a hold budget from 0, are tight at both
ends. The FF session now loads the slow corner too (commit bf1d536), and the next run is
closure_4. The pending row for slew failed as stale and is removed.
