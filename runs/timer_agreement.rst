The flow's timer against signoff's (timer_agreement)
====================================================

The timing ECO trial on run full_head read setup -2.4 ps and hold -9.6 ps where signoff read
+3.6 ps and -21.3 ps, so the flow's repairs were aimed at the wrong figures. The trial's
session loaded the slow and fast corners together, read the SDC on the placement estimate and
then signoff's SPEF.

We timed full_head's routed database (6_route.odb, the same cells as 7_final.odb without fill)
in four ways, all with the functional SDC at SS:

========================================================= ============ ============
Session                                                   Setup WNS    Hold WNS
========================================================= ============ ============
signoff, func SS (run full_head)                          +3.6 ps      -21.3 ps
flow report, one corner, SDC read after signoff's SPEF    +3.6 ps      -21.3 ps
flow report, one corner, SDC after the flow's extraction  +3.6 ps      -21.3 ps
same, scan enable left free (no case analysis)            +3.6 ps      -21.3 ps
flow repair session, one corner, SDC before extraction    >= 0         -12.6 ps
ECO trial, two corners, SDC before signoff's SPEF         -2.4 ps      -9.6 ps
========================================================= ============ ============

The cause is the order, not the extraction. The SDC sets every port budget against the
register whose clock arrival is nearest the clock's mean (``at_mean_arrival``), and that
register is chosen when the SDC is read. Read on the placement estimate, the reference was a
register that sat about 9 ps away from the mean once the routed wires were known, and a
session can't move an input delay to another reference afterwards. The flow's own extraction
(``extract_routed`` in flow/lib/backend.tcl: the kit's rcx_patterns.rules, with the kit's via
resistances copied onto the cut layers) gave the same figures as signoff's SPEF to 0.1 ps.
With two corners in one session the reference is also a compromise between the corners, which
accounts for the rest of the trial's difference.

Changes that followed:

- route.tcl reads the SDC after global routing, on the global route's parasitics.
- The repair on the routed wires (stage 6_eco, flow/scripts/eco_repair.tcl) runs one session a
  corner (SS, FF, TT), extracts first and reads the SDC after that.
- ``make timing-report`` times the final database with the flow's extraction in one session a
  mode and corner, with the committed SDC, as the comparison for every later run.

The rows above were run on full_head's database. The agreement at FF was checked with
signoff's SPEF only (flow report: setup +149.5 ps, hold -14.8 ps, both equal to signoff's);
TT and the shift mode were not compared on full_head.
