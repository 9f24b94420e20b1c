V1 corner spacing at the rail via stacks (V1.S.3)
=================================================

Sign-off's drc check failed full_head on one class that stock blocks do not break::

    rule/V1.S.3  29 of 'Min. corner-to-corner spacing between two V1 instances—both without
                 a 5 nm M2 end-cap : 30nm' at (83.51, 170.12), (137.51, 126.38),
                 (24.11, 127.96) and 26 more; stock blocks have none
    the deck ran on 94 of the die's 468 windows

All 29 markers are one configuration. Every marker's left edge lies at x = 13.309 um plus a
multiple of 5.4 um, the M5 pitch, and on a rail. Read from the window's GDS and the database at
(83.51, 170.12)::

    VSS via1_2_120_18_1_2_80_80   83.409 170.091 83.511 170.109   rail stack, cuts at 83.411 and 83.491
    V1 (rail, right cut)          83.491 170.091 83.509 170.109
    V1 (pin of the cell above)    83.520 170.136 83.538 170.154   first M2 track, 45 nm above the rail
    edge pair                     (83.509, 170.109) to (83.520, 170.136): 29.2 nm

The M1 to M5 stacks that replaced the M2 rails (run record on the power grid vias from M1 to
M5) put two V1 cuts on the rail under each M5 strap, and the M2 of the stack ends 5 nm past the
outer cuts. The deck counts an end cap only where M2 runs on for more than 5 nm, so those outer
edges count as uncapped. A pin via on the first M2 track beside the rail stands 27 nm away in y,
so it needs 13 nm in x from an uncapped cut edge to make 30 nm. Cell pins lie on an 18 nm grid
and the M5 pitch is a whole number of its steps, so under every VSS strap the right-hand cut
sits 29 nm (centre to centre) from a pin position, 11 nm edge to edge. The router knows only the
18 nm cut spacing of the technology LEF and cannot see the rule. An M5 offset that keeps both
outer cuts of a stack clear exists only in a window 1.8 nm wide, and the VDD and VSS straps,
192 nm apart, cannot both fall in it, so the offset is no fix.

Fix
---

pdn.tcl now widens the M2 landing of every rail stack to its strap, 120 nm, which puts 11 nm of
M2 past each outer cut. Both cuts are then capped along the rail, and against an uncapped pin
via the 27 nm rule (V1.S.4) applies, which the 27 nm track offset always meets. The M2 rail
track stays open for signals between the landings. Restoring the M2 rails would have done the
same, but in full_head 28% of the horizontal M2 signal wire (41.9 of 147.6 mm) ran on the rail
tracks.

Trials
------

The deck's V1 and M2 rules were run on the GDS windows of full_head that hold V1.S.3 markers,
once as streamed and once with an 11 nm M2 extension drawn on both sides of every rail cut:

======================  ==========  ==========
Markers (31 windows)    As routed   Landings
======================  ==========  ==========
V1.S.3                  37          0
V1.S.4                  1,209       1,209
V1.M2.EN.2              28          28
M2 rules (4 windows)    2 (M2.A.1)  2 (M2.A.1)
======================  ==========  ==========

The 37 markers are the 29 distinct ones, some seen from two overlapping windows. No M2 rule
fired on the wider landings even against the unchanged signal routing.

The flow's pdn stage on the present outline draws 25,716 landings, and check_power_grid passes
on both nets.

Not checked
-----------

No routed run has the landings yet. A reroute of the nets in four 8 um windows around the
markers of full_head, with the landings added, was prepared but not run, because it needs the
whole design in the detailed router and the lock for it was held by full routes. The router's
own checker has therefore not seen the landings next to signal wires on the M2 rail track,
only the deck's M2 rules on four windows of the old route. Sign-off's deck ran on 94 of the 468
windows of full_head, so the 29 markers are a sample, and markers in the other windows are
expected to be the same configuration. The router's settings are unchanged.
