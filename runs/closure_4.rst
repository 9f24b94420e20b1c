Repair on the routed wires with SS setup guarded at FF (closure_4)
==================================================================

Run closure_4 is ``make signoff SIGNOFF_ARGS=--record`` with THREADS=6 and ROUTE_THREADS=10 in a
fresh clone of commit bf1d536 under the project's parent folder, fast-forwarded to 3afcf5e
(which only removes signoff/pending) before the signoff step. Its build folder was a copy of
closure_3's stages up to 6_route, which have the same inputs, so make ran stage 6_eco, the
finish stage, signoff and the own checks.

What changed
------------

The FF session of stage 6_eco loads the slow corner beside the fast one, so that its hold
buffers keep setup at SS (runs/closure_3.rst). The SS and TT sessions are as in closure_3.

============================ ============== ============== ===================================
Session                      SS setup       FF hold        Changes
============================ ============== ============== ===================================
SS, start                    met            (not loaded)   one slew pin
SS, repaired                 met            (not loaded)   6 buffers on 4 nets, 17 endpoints
                                                           worked to the 10 ps margin
FF, start (slow and fast)    -6.9 ps        -10.5 ps       2 slew pins in the slow view
FF, repaired                 -6.9 ps        met            342 hold buffers
TT                           met            met            none
============================ ============== ============== ===================================

The slow view of the two-corner session reads 7 ps or more worse than the SS session that ran
just before it on the same wires, so that session is not the sign-off timer for setup. It
served only to keep the hold repair from making setup worse, and SS setup did not move in it.

The last session removed the wires of all 106,943 signal nets and routed them again, clean after
five iterations (184 violations before the last two) in 38 minutes on 10 threads, with a peak of
24.7 GB: 589,774 um of wire and 1,082,296 vias.

Sign-off
--------

``signoff`` failed on one item of one check::

  FAIL  slack        35 of 36 items passed, 825 s
        fail setup/func/SS: -0.011773 ns (at least 0), u_acc_bank_p1_s1_b.u_ram/rdata_out[2] to
             u_solver.word[27]_reg/D; 17 of 22527 endpoints miss, by 0.1245 ns in all

Hold passes in both modes at every corner, and electrical (slew, capacitance, fanout) passes.
Every other check, the lock among them, passed; the own checks are given in the README.

Cause of the setup miss
-----------------------

The failing endpoints are the solver's word registers, read from the accumulator bank
``u_acc_bank_p1_s1_b``. Their paths are all SLVT already and start with the macro's 240 ps
clock-to-output. The bank's clock pin arrives at 451.7 ps and the solver's capture registers
at 385 ps, so 67 ps of skew works against the path. The same endpoints read:

================================ ======================== ================================
Run                              u_solver.word[27]_reg    Route
================================ ======================== ================================
closure_2                        +1.9 ps                  route stage
closure_3                        -15.0 ps                 6_eco, every signal net rerouted
closure_4                        -11.8 ps                 6_eco, every signal net rerouted
================================ ======================== ================================

The repair on the routed wires cannot lift these paths, and a new detailed route of every net
moves them by 14 to 17 ps. So each run's repair of hold or slew, followed by the full reroute
that stage 6_eco needs, costs the solver paths their slack. The fix has to come before
routing: more margin on these paths, most directly by clocking the accumulator banks earlier
or the solver's registers later (useful skew on the gated solver tree), or a detailed route
that keeps the untouched wires, so that an ECO moves only what it changed.
