Placement on the balanced mapping
=================================

The first placed database of the current RTL missed by 168.2 ps, with all ten
worst paths on the estimate FIFO's lookup through a chain of four ``OR5x1``
cells (see the record of the ABC mapping). With ``balance`` added to the ABC
script we ran ``make place`` again on the same RTL into a build folder of its
own. Synthesis, floorplan and scripts were otherwise the same. The core came
out at 167.2 x 250.8 um.

::

    [INFO RSZ-0094] Found 467 endpoints with setup violations.
        0* | ... | -244.191 |  -3764.1 | -33457.1 | 467 | u_solver.word\[19\]_reg/D
    final | ... |  -29.834 |  -1441.2 |  -1221.6 | 108 | u_canceller.fifo.match_est\[3\]_reg/D

===========================  ==================  ==================
Step (WNS / TNS, ps)          Without balance     With balance
===========================  ==================  ==================
global placement             -441.1 / -41,620    -244.2 / -33,596
setup repair                 -164.6 / -16,643    -29.8 / -1,222
legalised    -168.2 / -17,469    -37.7 / -1,607
failing endpoints            426, then 355       467, then 108
SLVT share                   2.7%                2.0%
utilisation                  45.1%               45.1%
===========================  ==================  ==================

The ten worst paths after legalisation, by start and end point:

======================================  ===================================================  ==========
Start                                   End                                                  Slack (ps)
======================================  ===================================================  ==========
``u_solver.stage[1][5]_reg``            ``u_acc_bank_p1_s0_b.u_ram/raddr_in[3]``             -37.67
``tx_beat_valid_reg``                   ``u_canceller.fifo.match_est[15]_reg``               -33.10
``u_solver.stage[1][5]_reg``            ``u_acc_bank_p0_s0_b.u_ram/raddr_in[5]``             -32.52
``u_canceller.stage[6]_reg``            ``u_canceller.basis_unit.phi_b[20]_reg``             -30.62
``u_canceller.stage[6]_reg``            ``u_canceller.basis_unit.phi_b[21]_reg``             -29.95
``u_canceller.stage[6]_reg``            ``u_canceller.basis_unit.phi_b[35]_reg``             -29.06
``tx_beat_valid_reg``                   ``u_canceller.fifo.match_est[3]_reg``                -28.27
``tx_beat_valid_reg``                   ``u_canceller.fifo.match_est[63]_reg``               -28.20
``tx_beat_valid_reg``                   ``u_canceller.fifo.match_est[8]_reg``                -27.73
``u_solver.stage[1][5]_reg``            ``u_acc_bank_p1_s0_b.u_ram/raddr_in[1]``             -26.68
======================================  ===================================================  ==========

The worst slack is within the 47 ps (5% of the period) that the placed
database may miss by. These are ideal-clock figures before the tree, hold
repair and routing. Legalisation cost 7.9 ps. The utilisation of 45.1% leaves
8.9 points for the tree, hold buffers and later repair before the 54% target.
``make check`` passed on this database. ``signoff --early`` was not repeated on
it, since its one failure (port budgets) does not depend on the placement.
