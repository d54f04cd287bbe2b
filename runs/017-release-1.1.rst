Release 1.1
===========

Run release-1.1 is the release run of commit c1f63b3, the release 1.1 ECO of the run
record Release 1.1 ECO, from a clean clone of that commit beside the locked limits,
with ``build/`` empty.

Commands
--------

``make signoff ECO_SIGNOFF_ARGS=--release`` ran from 04:00 to 07:02 (182 minutes,
8 threads for synthesis and layout). It rebuilt the release 1.0 layout and the ECO
on it, then ran the two configurations one after the other, each followed by the
project's scripts on its layout. Every part passed:

::

  PASS command (2697 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (27 s): BENCH PASS
  PASS reset-x-sim (1 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 5.24% within 35%
  PASS clock-report (600 s)
  PASS idle-ratio (1620 s): PASS idle ratio 14.60% within 15%
  PASS eco-command (3625 s): SIGNOFF PASS napier_tsq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS eco-except (4 s): PASS signoff/napier_tsq_eco1.toml lists the 702 gates that the patch removes
  PASS eco-scan-sim (29 s): BENCH PASS
  PASS eco-reset-x-sim (7 s): BENCH PASS
  PASS eco-slvt-share (4 s): PASS slvt share 5.23% within 35%
  PASS eco-clock-report (665 s)
  PASS eco-idle-ratio (1255 s): PASS idle ratio 14.85% within 15%

The ECO configuration ran with ``--release``, and its report marks the release
bars as applied. Both configurations compared their figures with the committed
``runs/signoff.csv`` (check record: 29 of 29 items and 30 of 30 items passed). The
release 1.0 sign-off command took 45 minutes (60 in run release-1.0) and the ECO's
60 minutes, its equivalence check ending 45 minutes in. Memory was not sampled in
this run.

The hand-off views that need no parasitics (LEF, DEF, GDS, both netlists) and their
read-back (LEF, wrapper route, channels, GDS) were made by ``make`` on those
targets in the same checkout at 04:55, while the release 1.0 lane ran. ``make
handoff`` then ran whole once the ECO's sign-off command had written its
parasitics, found those views up to date, and made the SPEF, the four timing models,
both stand-alone constraint files and their read-back, from 06:41 to 07:36. Every
read-back passed, and the views' README names commit c1f63b3 and a clean tree for
each view: timing models within 1.2 ps (functional, SS), 0.4 ps (functional, FF)
and 0.8 ps (shift, SS and FF) of the block, stand-alone constraints within 0.96 ps
of the project's at every port slack, 472 pins with channels, the wrapper routed
with no violation.

Before and after
----------------

Both columns come from this run: the release 1.0 configuration on the rebuilt
release layout, and the ECO configuration on the ECO layout.

===================================  ===============  ===============
figure                               release 1.0      release 1.1
===================================  ===============  ===============
verdict                              SIGNOFF PASS     SIGNOFF PASS
                                                      (--release)
setup, func, SS                      +100.1 ps        +80.1 ps
hold, func, FF                       +7.9 ps          +7.9 ps
synthesized cells                    79,806           79,994
cell area                            15,425 um2       15,464 um2
scan flops on chains                 19,329           19,348
longest chain                        1,209 flops      1,210 flops
SLVT share                           5.24%            5.23%
clk_fast insertion, SS               336.6-367.0 ps   336.7-371.5 ps
divided insertion, SS                341.4-388.1 ps   341.8-388.5 ps
crossing skew, worst                 41.0 ps          40.7 ps
power, full-load window (estimate)   106.2 mW         106.4 mW
idle / full standard cells           2.95 / 20.21 mW  3.02 / 20.32 mW
idle ratio (estimate)                14.60%           14.85%
IR drop, VDD                         2.09%            2.09%
ID register                          0x5453_5101      0x5453_5102
===================================  ===============  ===============

The ECO's own figures: cells added 1,020, removed 702, resized 0, moved 0; nets
rerouted 3,524 (goals: at most 1,100 added, none moved, at most 4,000 rerouted).
The figures equal those of run eco-full2 on the working build of commit 086fc8d
(run record Release 1.1 ECO), from which ``runs/signoff.csv`` was recorded.

Open
----

The weaknesses of the run record Release 1.1 ECO stand: the project's own
equivalence job gives no answer on the ECO netlist, the idle ratio has 0.15 points
of margin, the bench does not catch a status update one step late, read data bits
2:0 cost about 470 copied gates, and 15 of the new clk_fast registers reach their
chains through long scan wires between lockup latches. CI does not run the hand-off
read-back's own bad-case test (``make test-handoff-check``).
