First full sign-off run (full_head)
===================================

``make signoff`` ran in a clean clone of commit 3a78c9d, with an empty build
folder, on the RTL of the freeze (last RTL change 95ed01a). While detailed
routing ran, the clone was fast-forwarded to 1053853, which changed the bench
(the twelfth run, ``grid``, and the continuity run's bound), the own checks and
the documents, but no input of any layout stage: every stage's content stamp
stayed the same. signoff, the scan shift, the four-state run and the targets
check therefore judged the layout of 3a78c9d with the bench and scripts of
1053853. The whole run, synthesis to the last own check, took 3 h 21 min.

======================  ========  ============================================
Stage                   Minutes   Result
======================  ========  ============================================
synthesis to placement  17        106,144 cells synthesised
clock tree              13        setup -2.7 ps, hold clean on the estimate
global route, repair    18        no overflow; setup -19.2 ps, hold -6.8 ps
detailed route          107       clean after five iterations
fill and stream         2         159,497 fill cells, 136 MB GDS
signoff                 about 29  SIGNOFF FAIL, 22 checks pass
own checks              about 7   scan shift and four-state pass, targets fail
======================  ========  ============================================

signoff's verdict:

::

  SIGNOFF FAIL thornback (not signed off): 22 passed; failed: ir, drc, slack, electrical, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is N/A only because the clone's parent folder holds no lock; the
repository's own copy of the limits is the locked one.

Figures
-------

=================================  ===============================  ================
Figure                             Value                            Bar
=================================  ===============================  ================
setup slack, func SS / TT / FF     +3.6 / +101.9 / +149.5 ps        at least 0
setup slack, shift SS              +426.9 ps                        at least 0
hold slack, both modes SS / FF     -21.3 / -14.8 ps                 at least 0
clock latency / skew               421.5 / 84.1 ps                  reported
port register skew                 20.2 ps from the mean            30 ps
clock pin slew                     39.0 ps at TT                    60 ps
slew                               146 pins, up to 0.511 ns         0.32 ns
IR drop VSS / VDD                  5.30% / 3.96%                    3%
power                              118.8 mW (91.6 mW of macros)     reported
DRC markers judged                 29 (V1.S.3)                      0
router violations                  0                                0
mutants                            86.7%, control 90%               85%, 70%
placed cells, cell area            104,949, 12,395 um2              reported
macro area, utilisation            6,764 um2, 46.1%                 reported
core, die                          167.2 x 250.8, 171.5 x 255.2 um  reported
wire                               592,316 um                       reported
=================================  ===============================  ================

Figures on paths through the SRAMs rest on their typical-only views under the
10% derate, and the macros' power on the kit's fake Liberty, so these are
estimates.

The worst setup paths at SS are in the canceller's compressor tree, from
``u_canceller.phi_operand_q[65]_reg`` (+3.6 and +8.1 ps), and from the
accumulator bank ``u_acc_bank_p1_s0_b`` into the solver's word register
(+11.1 ps). The two hold misses come from scan inputs into the estimate FIFO's
scan flops:

::

  -0.0213 Startpoint: scan_in[6] (input port clocked by clk) Endpoint: u_canceller.fifo.entry_est[578]_reg
  -0.0043 Startpoint: scan_in[5] (input port clocked by clk) Endpoint: u_canceller.fifo.entry_est[1902]_reg

Misses and their causes
-----------------------

- ir: the drop is local. Of 270,346 M1 supply pins, the median drops 2.2 mV
  (VSS) and the 99.9th percentile 14.2 mV (2.0%); only 13 VSS and 23 VDD pins
  exceed 3%. They sit in two places: a short row fragment in the channel
  between the north accumulator banks (x 95.7 to 97.6 um, y 217.6 um, with a
  clock leaf buffer and a delay buffer of the macro tree), which the M5 straps
  do not reach, and the supply pins of four accumulator banks (x 81.6 and
  90.0 um). The check fed each net over its eight M9 pin straps, at 118.8 mW,
  of which 91.6 mW is macro power: 58.6 mW from the fakeram Liberty's internal
  power and the 33 mW of the specification's per-macro figures, which signoff
  adds on top. The specification takes the macros at 33 mW in all, so the
  banks' own share is overstated about threefold.
- drc: 29 markers of V1.S.3 (corner-to-corner spacing of V1 without an M2
  end cap), which the detailed router leaves and stock blocks do not.
- slack: the two scan-input hold misses above.
- electrical: almost every slew miss is a load of ``net26070``, a BUFx10 with
  178 loads, whose routed wire is longer than the global-route estimate that
  repair worked on.
- record: ``runs/signoff.csv`` did not exist yet.
- goals (open): the update takes 19,404 cycles against 13,999 (one lane).
- own targets: utilisation 46.1% against 54%, since the outline is set only
  from the measured area at freeze.

Each stands in ``signoff/pending`` with its figure. Passing and recorded:
gate simulation (24 of 24 from random and all-ones starts on both netlists),
equivalence and RTL proof, crossings, coverage, mutants, LVS by tracing (the
kit has no LVS deck), routing, grid, placement, macros, clocks, SDC,
exceptions and constraints, and the scan shift of all eight chains (10,617
flops) and the four-state run. The targets check read the global-route
estimate, not signoff's extracted parasitics, because it did not find them.

The layout picture is runs/final.png (M2 to M9 of the GDS of this run, drawn
by flow/scripts/gds_image.py).

Run record
----------

A second full run on the same layout, ``signoff run signoff/thornback.toml
--record`` in the same clone (run full_head_record), gave the same verdict on
every other check and wrote the 17 main figures to ``runs/signoff.csv``, which
the record check compares from now on. The record row left the pending list.
