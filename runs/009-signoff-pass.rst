Whole sign-off runs after the clock and gating changes
=======================================================

``make signoff`` was run whole three times on the commits of this record, each
from synthesis to GDS and then the sign-off command and the project's scripts.
The third run (full5, commit dc2502b) gave SIGNOFF PASS.

Run full3, commit c928dbe
-------------------------

The first attempt, on commit 3934051, judged a stale DEF: the sign-off target
rebuilt the GDS but not the final DEF, so LVS found every cell of the GDS out of
place. The target now builds both (commit c928dbe). That attempt also showed,
in gate simulation of the synthesized netlist from random power-up state 2,
``pkt_clk`` rising at 1.5 ns with ``pkt_out_valid`` at its power-up value:

::

  ERROR 1.459 ns: response 78556547 with no request outstanding

The forwarded clock gates now take the reset pin as well as their enable
register (commit 40bfc39), and gate simulation passed 22 of 22 from then on.

Run full3 failed only on electrical and on pending rows under which nothing
failed any more (hold in both modes, clock slew, record):

::

  fail slew/func/SS: 7 pins over; worst max_cap22981/A 0.4669 ns (at most 0.32)

The scan shift simulation failed to build on the routed netlist, which held
SLVT clock gates without a model and fill cells; both were fixed (commit
575c3d4), and the shift through all 16 chains passes on the routed layout.

Run full4, commit 575c3d4
-------------------------

Marking the repaired test nets dont-touch kept the weak branch as it was, and
the run was stopped after these two checks:

::

  fail slew/func/SS: 10 pins over; worst u_ingress/u_high_input_gate/u_icg/SE 0.5552 ns (at most 0.32)
  fail hold/func/FF: -0.000387 ns (at least 0), probe_data[214] to u_ingress/input_high_q[214]$_DFF_P_/D

The cause of the slew was found in a timer session on the global-route
database: with ``test_mode`` under case analysis the timer gave 76 ps on that
net, and without it 490 ps, so no repair had ever seen it. The test nets are
now repaired with the case lifted, after the tree and again on global-route
wires, and the probe pins get 5 ps of hold margin (commit dc2502b).

Run full5, commit dc2502b
-------------------------

::

  SIGNOFF PASS napier_tsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS scan-sim (12 s): BENCH PASS
  PASS reset-x-sim (0 s): BENCH PASS
  PASS slvt-share (3 s): PASS slvt share 6.33% within 35%
  FAIL clock-report (592 s)
  PASS idle-ratio (549 s): PASS idle ratio 14.13% within 15%

=====================================  ==================
figure                                 full5
=====================================  ==================
setup slack, func SS / TT / FF         +0.8 / +98.7 / +155.6 ps
setup slack, shift SS                  +410.1 ps
hold slack, func and shift, FF / SS    +7.6 / +26.2 ps
clock slew at register pins (TT)       37.9 ps
port skew                              20.5 ps
IR drop                                2.12% (14.9 mV)
power, workload window                 106.3 mW, 86.0 of it SRAMs
idle / full standard-cell power        2.86 / 20.25 mW, 14.1%
cell area                              15,919 um2
utilization                            66.3%
die                                    234.1 x 233.3 um
DRC, LVS, router                       clean
mutants, all / control                 93.3% / 95.0%
lines, branches                        99.4%, 98.7%
=====================================  ==================

The clock report on the final layout, with the run's extracted wires, misses
only the insertion budget:

===========================  ==============  ==============  ==============
func, slow                   clk_fast        divided         SRAMs
===========================  ==============  ==============  ==============
insertion delay              444 to 471 ps   473 to 517 ps   497 to 517 ps
skew within the domain       27.0 ps         40.5, 41.1 ps
===========================  ==============  ==============  ==============

The worst crossing skew is 46.4 ps at SS and 30.3 ps at FF in the functional
mode, and 57.5 and 33.8 ps in shift. Power, the SRAM paths and their clock
pins rest on the SRAMs' typical-only abstract views and are estimates. The
setup slack at SS is thin: 0.8 ps from ``rst_fast_n`` to the enable of the
``trig_clk`` gate, the path that commit 40bfc39 added, 31.9 ps on the same path
to the ``pkt_clk`` gate, and 62 ps or more elsewhere. It leaves no room for a
change of the layout without a new run.
