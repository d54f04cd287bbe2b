Release 1.3 spare cells
=======================

Release 1.3 places spare cells in the base layout (Napier-TSQ design, section Spare
cells and metal-only changes) and changes nothing in function. The spares are placed
by ``flow/spare_cells.tcl`` in the clock-tree stage, after the chains are linked in
the trees' leaf order and before hold repair.

Trial on the release 1.2 layout
-------------------------------

Before any flow change the script was run on copies of the release 1.2 databases,
its clock-tree database and its final database with the fill taken out. A square
grid clear of the macros, with the 13 unit clusters, left registers in the macro
channels far from every spare: at a 22 um pitch a condition-unit register lay 58.8
to 65.2 um from the nearest spare of each kind. Covering the registers beyond a
distance with clusters of their own, the farthest first, closed the gap, and with the
grid left out it needed the fewest clusters:

==============================  ========  ========  ============================
rule (final database)           clusters  spares    farthest register, any kind
==============================  ========  ========  ============================
grid 22 um                      73        1,314     65.2 um
grid 22 um, cover 20 um         133       2,394     31.9 um
grid 27 um, cover 30 um         65        1,170     not measured
grid 27 um, cover 26 um         83        1,494     not measured
cover 24 um                     79        1,422     not measured
cover 26 um (chosen)            72        1,296     34.7 um
==============================  ========  ========  ============================

With the final release 1.2 database, its fill taken out and the spares added,
``signoff run --only structure,crossings,constrained,equiv,rtl`` passed structure,
crossings and equiv: tied inputs, unread outputs and unclocked spare flops need no
entry.

First layout run
----------------

The first run of the layout from the floorplan stopped in the clock-tree stage:

::

  The error arose in /work/main/flow/spare_cells.tcl, line 46.
  Error: cts.tcl, 90 can't set "count": variable is array

The flow sources its hooks inside a procedure that holds an array named ``count``,
which the script's own variable met. The script now runs inside a procedure of its
own, and shares its tables through namespaced variables.

Working build
-------------

The second run placed 72 clusters (13 unit clusters and 59 cover clusters), 1,296
spares and 72 tie cells, and routed clean. ``make signoff-record`` on that layout
(commit 9372369 for the layout, figures recorded in ``runs/signoff.csv``) gave
SIGNOFF PASS with 28 checks in 52 minutes:

::

  PASS  slack        36 of 36 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    5 of 5 items passed
  SIGNOFF PASS napier_tsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts on the same layout:

::

  scan flops 19349, on chains 19349, unused spare flops 144
  PASS scan chains
  hold buffers 4948, 141 of them at scan inputs
  PASS slvt share 3.10% within 35%
  PASS spare cells: every kind within 40.0 um of every register

=============================  ======================  ======================
figure                         release 1.2             release 1.3 (working)
=============================  ======================  ======================
setup, func, SS                +55.3 ps                +47.0 ps
hold, FF                       +9.4 ps                 +8.8 ps
cell area                      15,264.9 um2            15,351.4 um2
hold buffers, all / at SI      4,810 / 139             4,948 / 141
SLVT share                     2.88%                   3.10%
power, full-load window        105.5 mW                105.6 mW (estimate)
clk_fast insertion, SS         316.8 to 347.0 ps       317.5 to 347.2 ps
divided clocks, SS             336.7 to 379.0 ps       335.9 to 378.9 ps
worst crossing skew            31.6 ps                 30.5 ps
=============================  ======================  ======================

The spares took free sites after the tree was built, so the repair that followed
worked around 1,368 fixed cells. Hold repair added 138 more buffers than in release
1.2, and the threshold swap kept 8 ps less setup slack at SS, both within the
release targets. The farthest register from a free spare of any kind is 33.8 um
(an AO22 from a condition-unit register), within the 40 um bound.

Run release-1.3
---------------

A clean clone of commit 1819205 with ``build/`` empty ran synthesis and layout (7
minutes) and then ``make signoff-lane-base SIGNOFF_ARGS=--release``, the base half of
``make signoff``, from 00:56 to 02:37 beside a CI rehearsal, the ECO's own checks and
its equivalence job. Every part passed:

::

  PASS command (4021 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (19 s): BENCH PASS
  PASS reset-x-sim (0 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 3.10% within 35%
  PASS clock-report (514 s):   qtr       half_data     319     -5.3      2.5      5.3
  PASS idle-ratio (1455 s): PASS idle ratio 10.38% within 15% and the target 13.0%, full load under 20.32 mW
  PASS hold-count (15 s): PASS hold buffers 4948 within 5700
  PASS spare-report (12 s): PASS spare cells: every register within 40.0 um of a free spare of each kind

The record check passed 30 of 30 figures against the working build's rows, and the
final DEF is the working build's. The clone moved to commit 9f9d89c during the own
scripts (the spare report's wording and an option that this lane does not pass).
