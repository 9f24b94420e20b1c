Power grid vias from M1 to M5 and at the west capture buffer
============================================================

The grid had two known gaps. pdngen built no via stack from the 18 nm M1 rails
to the M5 straps, so the flow doubled the rails on M2 and joined M2 to M5. And
the west capture buffer lost its M4 to M5 vias along one strap::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (18.7920, 225.1200) - (18.8320, 225.2160) on VDD
    ... 31 of them, all at x = 18.79 um

Rails
-----

With the M2 rails removed and ``add_pdn_connect -layers {M1 M5} -cut_pitch
{0.08 0.08}``, pdngen builds the full stack at every rail and strap crossing.
On the floorplan of this run, counted on the database:

============================  ============  ============
Via                           VDD           VSS
============================  ============  ============
M1 to M2 (two cuts)           11,451        11,474
M2 to M3, M3 to M4            11,451 each   11,474 each
M4 to M5                      11,451        11,562
============================  ============  ============

Both nets pass ``check_power_grid``. M2 is now free for signals. The cut
spacing of these stacks has not yet been through the DRC deck, which needs a
routed database.

West capture buffer
-------------------

The M5 VDD strap runs from x = 18.792 to 18.912 um, and the buffer's M4 straps
ended at 18.832 um, so the overlap was 0.04 um wide and too narrow for a cut.
The macro now sits two sites (0.108 um) in from the core's west edge, which
puts the strap wholly over its M4 straps. The PDN stage then reports no
PDN-0110 warning.

========================  ============  ===========
Gap                       Before        After
========================  ============  ===========
M1 to M5 stacks           none (M2 hop)  11,451 VDD
Skipped M4 to M5 vias     31 (VDD)      0
========================  ============  ===========

M6 still reaches M8 through the sparse M7 straps, as before. Static IR drop
has not been run on this grid.
