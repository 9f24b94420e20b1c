Placement of the current RTL from a clean clone
===============================================

We ran ``.ci/run`` (``make ci``) in a fresh clone of the repository at the
commit that registers the receive count enable at the input edge. It rebuilt
synthesis, floorplan, grid and placement from the committed files alone. The
placement log reads::

    worst slack max -259.8          (after timing-driven global placement)
    final | 16 | 2303 | 19 | 5 | 59 | +0.0% | -8.640 | -1265.2 | -60.2 | 13 | u_canceller.partial_path0_im[39]_reg/D
    worst slack max -11.8           (after detailed placement)
    tns max -88.4
    Total cells: 101636
    vt L 99821 cells 98.2%   vt SL 1810 cells 1.8%

=========================  ====================  ====================
Figure                     ``place_balance``     ``place_head``
=========================  ====================  ====================
setup WNS at SS (ps)       -37.7                 -11.8
setup TNS at SS (ps)       -1,607                -88.4
failing endpoints          108                   13
SLVT share                 2.0%                  1.8%
utilisation                45.1%                 45.1%
=========================  ====================  ====================

The FIFO lookup from the transmit valid flop no longer appears among the worst
paths. The worst endpoint is now the canceller's partial sum of path 0. These
are ideal-clock figures before the tree and hold repair. The layout picture
``place.png`` is drawn from this database.

In the same run the model tests, the random-start check, the bench and the
mutant check passed or stayed open as listed in ``signoff/pending``, and the
floorplan checker passed. ``signoff --early`` failed only in ``sdc``, because
the configuration had no budget for the scan ports in the functional mode or
for any port in the shift mode; those budgets were added right after.

With those budgets in the configuration, ``signoff --early`` on the same
database passes ``placement``, ``constrained``, ``exceptions`` and ``sdc``
(23 of 23 items); ``lock`` is not applicable in a clone without the locked
copy beside it.
