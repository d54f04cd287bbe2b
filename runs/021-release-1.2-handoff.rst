Release 1.2 from the hand-off fix
=================================

Run release-1.2c is the release run of commit e04e14d, from a clean clone beside the
locked limits with ``build/`` empty. Run release-1.2b before it signed off commit
37a2111 in the same way, and its hand-off found the fault that e04e14d fixes. Both
follow run release-1.2 (record Release 1.2), whose
stand-alone shift constraints at SS failed their read-back. Commit 7e0a73a writes
the hand-off constraints per mode and corner, each in a session of that corner
alone. No input of the flow changed between commits 4083a8e and 37a2111, so the
layout was expected to come out the same.

Run release-1.2b
----------------

``make signoff SIGNOFF_ARGS=--release`` ran from 15:27 to 17:01 (94 minutes, 8
threads for synthesis and layout). Synthesis and layout took 16 minutes. Every part
passed:

::

  PASS command (3358 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (23 s): BENCH PASS
  PASS reset-x-sim (0 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 2.88% within 35%
  PASS clock-report (529 s):   qtr       half_data     319     -5.1      2.3      5.1
  PASS idle-ratio (1384 s): PASS idle ratio 10.37% within 15% and the target 13.0%, full load under 20.32 mW
  PASS hold-count (13 s): PASS hold buffers 4810 within 5700

The final DEF and the synthesized netlist are identical, byte for byte, to those of
run release-1.2. The GDS differs only in the time stamps of its library and of its
236 cell definitions. Each of the sign-off report's 151 figures equals that of run
release-1.2, apart from the run time of the RTL simulation (85.0 s against 80.2 s),
and the record check passed 30 of 30. Memory, sampled every 20 s over the whole run,
peaked at 33.0 GB in use.

``make handoff`` ran in the same clone after the sign-off, from 17:01 to 18:18. The
views that need no parasitics (LEF, DEF, GDS) and their read-back had been made by
``make`` on those targets while the sign-off command ran, in 35 s. Every view was
written at commit 37a2111 with a clean tree, and every read-back that ran passed,
the four stand-alone constraint files among them (every port slack within 0.01 ps
of the project's). Make then stopped:

::

  Error 577: handoff_sdc.tcl line 1, define_corners must define at least one corner.
  make: *** [handoff/handoff.mk:43: build/napier_tsq/handoff/napier_tsq_func.sdc] Error 1

The netlist check still asked for the constraints of each mode as one file, which
commit 7e0a73a had replaced by one file per mode and corner, so the pattern rule
for the new files took ``func`` as a mode without a corner. The check reads the
netlist with the SS libraries, and commit e04e14d gives it each mode's stand-alone
constraints at SS. The rest of the hand-off had been run on the release-1.2 layout
after commit 7e0a73a only view by view, so the stale rule was not met there.

The clone was moved to commit e04e14d. Between 37a2111 and e04e14d only the hand-off
make include, the CI lanes, a test and its harness changed, none of them an input of
the flow, and ``make`` rebuilt nothing of the layout. The hand-off folders were
moved aside, and ``make -j 2 handoff`` ran whole from 18:29 to 19:11 (42 minutes,
beside another sign-off run). Every view was written at commit e04e14d with a clean
tree, and every read-back passed:

::

  PASS lef: 472 signal pins as in the DEF, 472 with a clear channel to their edge, 44 supply straps on M9 M8, obstructions on M1 M2 M3 M4 M5 M6 M7
  PASS wrapper: 472 ports routed to their pins through a margin of 2 um, no unrouted net, no wiring fault, no DRC violation, every wire clear of the obstructions
  PASS channels: the open areas of M4 M5 hold 472 pieces of metal of the layout, each on a pin
  PASS gds: top cell napier_tsq alone, outline 234.144 by 233.280 um as the die area, 238 cells
  PASS func SS: 28 rows within 5 ps, largest difference 1.1 ps
  PASS func FF: 28 rows within 5 ps, largest difference 0.6 ps
  PASS shift SS: 6 rows within 5 ps, largest difference 0.6 ps
  PASS shift FF: 6 rows within 5 ps, largest difference 0.5 ps
  PASS sdc func SS: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference +0.00 ps (trig_out[3] setup)
  PASS sdc func FF: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference +0.00 ps (trig_out[3] setup)
  PASS sdc shift SS: 472 ports, 252 slacks within 1 ps of the project's constraints, largest difference +0.00 ps (trig_out[3] setup)
  PASS sdc shift FF: 472 ports, 252 slacks within 1 ps of the project's constraints, largest difference +0.00 ps (trig_out[3] setup)
  PASS netlist func: 97227 instances linked, 4 drivers without parasitics (expected), worst setup 55.3 ps (total 0.0), worst hold 31.9 ps, 404 expected endpoints without a check
  PASS netlist shift: 97227 instances linked, 4 drivers without parasitics (expected), worst setup 525.5 ps (total 0.0), worst hold 31.9 ps, 400 expected endpoints without a check

The netlist check in shift now reads the stand-alone constraints at SS and gives
+525.5 ps, where the mode-level file of run release-1.2, with its reference
registers chosen with both corners loaded, gave +527.6 ps. The hand-off README lists
each view with commit e04e14d and a clean tree.

The power figures and crossing-skew documents were written again from this run
(``make power-table`` and ``make crossing-table`` with the run's name, into files
outside the clone) and differ from those of run release-1.2 only in the run and
commit that they name.

Run release-1.2c
----------------

From a clean clone of commit e04e14d with ``build/`` empty, ``make signoff
SIGNOFF_ARGS=--release`` ran from 18:29 to 20:03 (94 minutes, beside the hand-off of
run release-1.2b for its first 42), and ``make -j 3 handoff`` from 20:03 to 20:24.
Every part passed:

::

  PASS command (3183 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (24 s): BENCH PASS
  PASS reset-x-sim (1 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 2.88% within 35%
  PASS clock-report (571 s):   qtr       half_data     319     -5.1      2.3      5.1
  PASS idle-ratio (1390 s): PASS idle ratio 10.37% within 15% and the target 13.0%, full load under 20.32 mW
  PASS hold-count (14 s): PASS hold buffers 4810 within 5700

The final DEF is identical to that of runs release-1.2 and release-1.2b, every
sign-off figure equals theirs apart from the run time of the RTL simulation, and
the record check passed 30 of 30. Every hand-off view was written at commit e04e14d
with a clean tree, and every read-back passed with the same lines as in run
release-1.2b above. The LEF and the stand-alone constraints are identical, file for
file, to those of run release-1.2b. Memory in use on the machine, sampled every 20 s
from 15:27 to 20:29, peaked at 33.6 GB, during this run's sign-off command with the
other hand-off beside it.

Figures
-------

The figures of runs release-1.2b and release-1.2c equal those of run release-1.2:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - release-1.2c
   * - setup, func, SS / TT / FF
     - +55.3 / +191.0 / +242.6 ps
   * - setup, shift, SS
     - +528.2 ps
   * - hold, func and shift, FF / SS
     - +9.4 / +31.9 ps
   * - idle / full-load standard-cell power (estimate)
     - 2.024 / 19.522 mW, 10.37%
   * - power over the full-load window (estimate)
     - 105.5 mW, 86.0 mW of it in the SRAMs
   * - hold buffers, all / at scan inputs
     - 4,810 / 139
   * - SLVT share, IR drop
     - 2.88%, 2.09%
   * - crossing skew, worst
     - 31.6 ps

Hold repair across two corners
------------------------------

The layout flow repairs hold with the slow and fast corners loaded in one session.
In such a session the timer gives a divided clock the slow corner's source latency
up to its root gate at the fast corner too, so the divided clocks capture later at
FF than they do with the fast corner alone, and the flow repairs hold misses that a
session of one corner does not see. On the final netlist of this run, with the
sign-off command's extracted wires, the timer read the hold slack of every register
data pin in the functional mode twice, once with both corners and once with FF
alone:

============================================================  ======
register data pins                                            count
============================================================  ======
compared                                                      21,983
more than 10 ps less slack with both corners loaded           4,744
more than 20 ps less slack with both corners loaded           4,415
under 20 ps with both corners, 20 ps or more at FF alone      2,027
under 20 ps at FF alone                                       1,817
============================================================  ======

The largest difference was 72 ps, at the packet port's input data register. Of the
2,027 pins that are tight only with both corners, 1,106 are in the exchange, 513 in
the probe ingress and 189 in the condition units. Part of the 4,810 hold buffers
therefore pads misses that sign-off, which times one corner at a time, does not
have. Repairing hold in a session of the fast corner alone, or with the divided
clocks' source latency set for each corner, is a candidate for a later release; it
changes the layout and was not tried here. The comparison was made by a script
outside the project and is not repeatable from the repository.

What failed or went unchecked
-----------------------------

``make handoff`` of commit 37a2111 stopped on the stale rule of the netlist check
(above), after every other read-back had passed. The fix was checked by the whole
hand-off of commit e04e14d in the same clone, and then by run release-1.2c from a
clean clone of e04e14d.

After the sign-off, commit a7b8d28 gave CI the hand-off checks' bad cases, with the
Python of the read-back taken as ``python3`` when ``PYTHON_EXE`` is not set, and
commit 7a480b5 a test of the threshold swap's own checks: on a small routed design
the swap passes as it stands, and each of three faults in its decision for each
cell (every swap accepted, a lower threshold taken, a weak driver accepted on a net
near the slew limit) stops it with the matching check. A rehearsal of CI from a
fresh clone of commit 7a480b5, with an empty home and without ``PYTHON_EXE``,
passed all 10 steps in 1,748 s while the hand-off ran beside it. The early check
was the longest lane (157 s of placement, then 1,534 s, against 92 s and 1,090 s in
the rehearsal of commit a703d0c), and commit 06b4f97 moved the hand-off bad cases
out of it. A rehearsal of commit 05e2da0 in the same way, with nothing else on
the machine, passed all 10 steps in 1,233 s: bench, mutants and coverage 1,058 s,
placement 117 s and then the early check 1,116 s, and the routing lane with its
checks and the hand-off bad cases about 7 minutes.

The bench's known hole (a LINK_STATUS update one step late) stays.
