First timing-driven placement with setup repair
===============================================

This run took the RTL as it stood at the start of this work through synthesis
without ABC restructuring, the floorplan with a growth allowance of 1.40, the
grid, timing-driven global placement, port buffers (``BUFx4``), electrical
repair in LVT and setup repair with SLVT offered, at SS with the full
functional SDC.

The core came out at 166.2 x 249.5 um. After ``repair_timing``::

    [INFO RSZ-0094] Found 1124 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 224 out of 1124 (20.00%) violating endpoints...
        final |  4 | 3831 | 68 | 2 | 155 | +0.0% | -210.238 | -9874.6 | -113529.7 | 1115 | u_canceller.fifo.match_est\[58\]_reg/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

=========================  ==========  ============  ===========
Step                       WNS (ps)    TNS (ps)      Utilization
=========================  ==========  ============  ===========
global placement           -509.9      -150,436      46%
electrical repair          -509.9      -150,339      46%
setup repair               -210.2      -113,530      46%
legalised                  -210.2      -117,580      46%
=========================  ==========  ============  ===========

Every one of the ten worst paths runs from ``tx_beat_valid_reg`` to
``u_canceller.fifo.match_est`` through the FIFO's tag comparison and entry
select, which is being reworked in the RTL. Repair changed 3,831 cells (3,707
of them by threshold swap) and no area, so the path is logic depth and not
drive. SLVT reached 3.5% of the cells, well under the 35% limit.

The ``-digits`` option that the script passed to the last ``report_checks``
stopped it before ``write_db``, so this run left no database. The flow now
writes the database before its reports.
