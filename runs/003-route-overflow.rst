Global route overflow and macro abutment
========================================

Two routes on the stock clock tree overflowed the global route, and one of them
went on into detailed routing, since the router treats an overflow of its
adjusted capacity as a warning. Both had the floorplan's placement density of
0.68 and the platform's layer reserve of 0.25.

With hold repair (the run of record 002) the global route ended with 40
overflowed gcell edges, 22 on M4 and 15 on M6, and the detailed route was not
started. With no repair after the tree, to see whether the 20,000 hold buffers
were the cause, it still ended with 43:

::

  [INFO GRT-9010] 43 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (39.9, 156.2) (42.2, 158.5) um: 110% of what detailed routing can fill; 1.1% of the die is above 100%.

The overflow lay in a column at x 36 to 40 um, above the westmost capture pair
channel (y 88 to 106 um), and at x 204 um above the eastmost one. That run's
detailed route ended with 16 violations, all on M4 where stacked macros abut
(y 46.32 um between the capture rows, y 184.32 um between the program rows),
and none in the congested columns:

::

  [WARNING DRT-9910] 16 violations are left after 13 rounds; this layout does not close.
      12 violation type: Metal Spacing
       2 violation type: Lef58SpacingEndOfLine
       2 violation type: Short

Fixes
-----

* The macro supply pins along the top and bottom edges break the M4 spacing
  where two macros abut, so stacked macros now stand 0.288 um (six M4 pitches)
  apart in ``flow/floorplan.tcl``.
* ``flow/route_overflow.tcl`` (after global routing) stops the flow when any
  congestion report of the stage lists an overflowed edge, so that detailed
  routing never starts on an overflowed global route.
* Since the router closed the congested columns, ``flow/route_layers.tcl``
  (before global routing) lowered the reserve of M4 to M7 to 0.10. That left
  23 edges, now 13 on M3 and 9 on M6, still at the westmost channel mouth. The
  cells there took 68% of the area, against 35 to 45% at the other channel
  mouths: 853 hold buffers and 788 OA332 gates of the capture lane selection.
* The placement density went from 0.68 to 0.60. The rows beside the macros
  are 45% full, so the placer can leave room there for the later repair
  buffers. Two overflowed edges were left, on M2 beside the east link pins and
  on M4 beside the west probe pins, and M2 and M3 now keep a reserve of 0.20.

========================================  ==========  ======================
run                                       overflow    detailed route
========================================  ==========  ======================
0.68, reserve 0.25, repair                40          not started
0.68, reserve 0.25, no repair after tree  43          16 violations (macros)
0.68, M4-M7 0.10, repair                  23          stopped by the check
0.60, M4-M7 0.10, repair                  2           stopped by the check
0.60, M2-M3 0.20, M4-M7 0.10, repair      0           0 violations
========================================  ==========  ======================

One run at a density of 0.60, on the design before the synthesis of 23:40,
found 17,396 failing hold endpoints after the tree, worst -1,029 ps on SI pins,
and stopped at the repair's buffer limit of 22,352. The next run on the new
netlist, with the same settings, found 3,726, as before. The cause of that one
run was not found.
