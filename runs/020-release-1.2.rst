Release 1.2
===========

Run release-1.2 is the release run of commit 4083a8e, from a clean clone of that
commit beside the locked limits, with ``build/`` empty.

Commands
--------

``make signoff SIGNOFF_ARGS=--release`` ran from 12:44 to 14:08 (84 minutes, 8
threads for synthesis and layout). It rebuilt the layout from synthesis on and ran
the sign-off command under the release bars, then the project's scripts on the
layout. Every part passed:

::

  PASS command (2964 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (17 s): BENCH PASS
  PASS reset-x-sim (0 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 2.88% within 35%
  PASS clock-report (490 s):   qtr       half_data     319     -5.1      2.3      5.1
  PASS idle-ratio (1109 s): PASS idle ratio 10.37% within 15% and the target 13.0%, full load under 20.32 mW
  PASS hold-count (12 s): PASS hold buffers 4810 within 5700

The record check compared 30 figures with ``runs/signoff.csv`` and passed all of
them. That file was written by ``make signoff-record`` on the working build of
commit 4ce253c, whose sign-off passed 27 checks and failed one electrical item:
setup repair had taken the buffer off ``probe_valid``, so that port met logic
directly. Commit 04caea1 puts a port's buffer back after the last repair, which the
flow did for ``probe_valid`` alone. Its layout passed ``signoff run --only
electrical,slack`` (setup +55.3 ps, hold +9.37 ps, against +56.9 and +9.95 ps in
the record), and run release-1.2 built it again identically, DEF for DEF. Keeping
every port buffer untouchable from the clock tree stage on was tried first and
dropped: it moved the repairs and left one overflowed edge of the global route.

``make handoff`` ran in the same clone, its views that need no parasitics (LEF, DEF,
GDS and their read-back) made by ``make`` on those targets while the sign-off
command ran, and the rest once the command had written its parasitics. Every view was
written at commit 4083a8e with a clean tree. All read-backs passed but one:

::

  PASS lef: 472 signal pins as in the DEF, 472 with a clear channel to their edge, 44 supply straps on M9 M8
  PASS wrapper: 472 ports routed to their pins through a margin of 2 um, no unrouted net, no wiring fault, no DRC violation
  PASS channels: the open areas of M4 M5 hold 472 pieces of metal of the layout, each on a pin
  PASS gds: top cell napier_tsq alone, outline 234.144 by 233.280 um as the die area, 238 cells
  PASS func SS: 28 rows within 5 ps, largest difference 1.1 ps
  PASS func FF: 28 rows within 5 ps, largest difference 0.6 ps
  PASS shift SS: 6 rows within 5 ps, largest difference 0.6 ps
  PASS shift FF: 6 rows within 5 ps, largest difference 0.5 ps
  PASS sdc func SS: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference -0.43 ps
  PASS sdc func FF: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference -0.11 ps
  FAIL sdc shift SS: 248 differences (link_rx0[0] hold slack 98.5 ps with the hand-off constraints, 100.8 ps with the project's)
  PASS sdc shift FF: 472 ports, 252 slacks within 1 ps of the project's constraints, largest difference -0.17 ps
  PASS netlist func: 97227 instances linked, worst setup 55.3 ps, worst hold 31.9 ps
  PASS netlist shift: 97227 instances linked, worst setup 527.6 ps, worst hold 31.9 ps

``make handoff`` stopped at the failing read-back, and ``make -k handoff`` then ran
the rest. The hand-off README, written only once every read-back passes, was not
written. Every shift budget refers to one register of the tree, chosen by the
project's constraints in the session that writes the view, which holds both
corners and takes ``g_link[1].u_link_tx/link_tx_q[11]``. The project's constraints
read at SS alone take ``u_clocks/expected_step_q[7]``, checked afterwards in a
session of the check's own set-up, and the two registers' arrivals at SS differ by
the 2.1 to 2.3 ps seen. Commit 7e0a73a writes each mode's constraints per corner,
each in a session of that corner alone. In the clone of this run, with that change
copied in, the four constraint views were written again and read back in 256 s:
``sdc func SS``, ``func FF``, ``shift SS`` and ``shift FF`` passed, every port slack
within 0.01 ps of the project's. These views are marked as written from a modified
tree. ``make handoff`` of commit 7e0a73a from a clean checkout has not run.

Documents written from this run: Napier-TSQ power figures (``make power-table``,
POWER_RUN release-1.2) and Napier-TSQ crossing skew (``make crossing-table``), each
in the clone and copied, and the layout picture from a layout identical to it.
Memory was not sampled in this run.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release-1.1
     - release-1.2
   * - idle / full-load standard-cell power (estimate)
     - 3.018 / 20.322 mW
     - 2.024 / 19.522 mW
   * - idle ratio (estimate)
     - 14.85%
     - 10.37%
   * - hold buffers, all / at scan inputs
     - 11,475 / 7,678
     - 4,810 / 139
   * - setup, func, SS / TT / FF
     - +80.1 / +181.4 / +215.7 ps
     - +55.3 / +191.0 / +242.6 ps
   * - hold, func and shift, FF / SS
     - +7.9 / +30.0 ps
     - +9.4 / +31.9 ps
   * - insertion delay clk_fast / divided, SS
     - 336.7-371.5 / 341.8-388.5 ps
     - 316.8-347.0 / 336.7-379.0 ps
   * - crossing skew, worst
     - 40.7 ps
     - 31.6 ps
   * - SLVT share, IR drop
     - 5.23%, 2.09%
     - 2.88%, 2.09%

CI
--

A rehearsal of CI from a fresh clone of commit 4083a8e with an empty home failed
one step of nine in 1,121 s: the floorplan check (below). After its fix, a rehearsal
of commit a703d0c passed all nine in 1,182 s (19.7 minutes). The three lanes ran
side by side: the bench with mutants and coverage 973 s, the early check 1,090 s
after 92 s of placement, and the flow through routing with its checks about 6
minutes.

What failed or went unchecked
-----------------------------

A rehearsal of CI on commit 4083a8e failed its floorplan check: the repair of the
test nets had put clock inverters (CKINVDCx16) into the ``scan_en`` tree, which the
check did not follow as inverters. Commit a703d0c fixes the check alone, which is no
input of the flow, so the layouts are unchanged; the release commit stays 4083a8e,
and CI runs the fixed check. The clk_fast registers arrive from 316.8 ps at SS, below
the 340 ps floor that the design document set for them; every crossing stays within
31.6 ps. The threshold swap's own failure checks have not been seen to fail on a bad
input. The bench's known hole (a LINK_STATUS update one step late) stays.
