Flow check for every landing
============================

``make ci-flow`` builds synthesis, floorplan, grid and placement, runs ``make
check`` (``flow/check_floorplan.py``), searches the stage logs for a constraint
that matches nothing, and then runs ``signoff run signoff/thornback.toml
--early`` on ``build/thornback/4_place.odb``. Each stage depends on a stamp that
holds the md5 of its input files and settings and is rewritten only when that
sum changes, so a stage reruns on new content and never on a date alone.

Checks and how each fails
-------------------------

Each check was shown failing once on a bad input.

=================================  =============================================  ==========================================================
Fault                              Check                                          Failing case
=================================  =============================================  ==========================================================
unconstrained endpoint, no clock   ``check_setup`` in the placement stage         a flop with its input and output unconstrained: returns 0
                                                                                  and lists ``y`` and ``r/D``, the stage stops
constraint that matches nothing    log search for ``STA-nnnn ... not found``      ``create_clock`` on a missing port: ``[WARNING STA-0366]
                                                                                  port 'clk' not found.``, the target stops
illegal macro                      ``check_placement``, ``check_floorplan.py``    a placed database with one coefficient bank turned to R90:
                                   (orientation, grid, fixed, keep-out)           ``FAIL macro u_coef_store.u_coef_bank1.u_ram has
                                                                                  orientation R90`` and 4,244 cells in its keep-out
unconnected supply                 ``check_supply_pins`` after ``pdngen`` and     one cell's VDD taken off its net on the grid database:
                                   after repair, then ``check_power_grid``        ``supply pin _100186_/VDD is not on a POWER net``
=================================  =============================================  ==========================================================

``check_power_grid`` alone passed that last case, because it follows the
shapes and the pins already on the net, so the flow counts the supply pins
itself.

First run
---------

The first ``make ci-flow`` placed the RTL as it stood at 22:50, then found
``rtl/regs.sv`` changed before ``make check`` and rebuilt every stage, as it
should (44.7 minutes in all). Both databases gave the same verdict:

====================================  ======================  ======================
Item                                  RTL of 22:50            RTL of 23:22 (final)
====================================  ======================  ======================
``check_setup``                       clean                   clean
constraints matching nothing          none                    none
``check_placement``                   clean                   clean
supply pins, ``check_power_grid``     connected               connected
``make check``                        passed, 45.0%           passed, 45.1%
``signoff --early``                   FAIL in ``sdc``         FAIL in ``sdc``
setup WNS / TNS at SS (ps)            -139.8 / -5,979         -168.2 / -17,469
====================================  ======================  ======================

The target exits with an error because of the sign-off step::

    signoff run signoff/thornback.toml --early build/thornback/4_place.odb
    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 20 s
    PASS  constrained  19 of 19 items passed, 136 s
    PASS  exceptions   3 of 3 items passed, 136 s
    FAIL  sdc          19 of 23 items passed, 137 s
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns (the SDC has [0, 0.47] ns as written at SS)
            fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
            fail input_delay/shift: ahb_haddr[0], ... and 190 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)
            fail output_delay/shift: ahb_hrdata[0], ... and 104 more: no [[timing.port]] gives output_ns

The limits give port budgets only for the stream and AHB ports in ``func``.
The scan ports in ``func``, and every port in ``shift``, carry delays in the
SDC, which they need to be constrained, but no ``[[timing.port]]`` entry gives
them a budget. The fix is an entry for each in the sign-off configuration,
which this flow does not own, so the item stays open.
