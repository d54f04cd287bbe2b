Release 1.1 ECO
===============

Release 1.1 numbers the links' training frame (Napier-TSQ design, section Release
1.1 change). It is a functional ECO on the routed release 1.0 database: the release
RTL and scripts are unchanged, ``eco/`` holds the RTL, testbench and test patches,
and ``make eco`` synthesizes the patched copy with the release's synthesis script,
forms the patch, places and routes it on the release database, and runs the flow's
final stage and GDS on the result.

Patch
-----

The registers whose next state changes are named in ``eco/targets.txt``, from the
RTL change: 48 transmit frame bits, the six status bits and read data bits 2:0. A
resynthesis of a one-constant change (the ID alone) showed why a list is needed:
17,541 other registers came out with a different structure and the same function,
so a comparison of structures cannot tell a change from resynthesis. The patch
copies each target's fan-in cone from the new netlist down to the first net that
the database already carries with the same structure, and removes the old cone
where it lost its last load.

The first patch matched nets by the release synthesis and took the database net of
the same name. The sign-off equivalence check then found 19 registers whose next
state differed from the synthesized netlist (the frame bits of link 1 and read data
bits 2:0): the layout flow's repair had rebuilt logic under names that synthesis
gave, so a name did not tell what a net carried. The patch now reads the structure
of the database's own netlist, and the same check proves all 19,354 registers.

=============================================  ===========
item                                           count
=============================================  ===========
changed register inputs (targets)              57
registers added (scan flops)                   19
gates added by the copied cones                761
lockup latches added                           30
cells added by repair of the new logic         210
gates removed                                  702
start cells moved                              0
nets changed by the patch                      2,415
=============================================  ===========

Repair of the new logic on placement wires is needed: without it the read data
bits missed setup by 546 ps and the status bits by 243 ps at SS, on an address
decode net that the copied multiplexer loaded with 127 pins and on the
``fixed_frame`` outputs. Every start cell is marked untouchable during repair, and
each start cell that repair shifted by a site was put back before legalization.
The new registers were first named without the database's escaped brackets and
dividers, so the extracted parasitics did not reach their pins (77 nets
unannotated, and the power run stopped). They now carry the escaped names.

Scan
----

The 16 clk_fast registers lie in the links' part of the clk_fast tree, all of whose
flops are on chain 0. Chain 0 would have grown to 1,225 flops against 1,208. Each
new register goes into the shortest chain, after the nearest flop of its own tree
where that chain has one, and otherwise after the nearest flop of the chain between
two lockup latches. The chains end at 1,209 and 1,210 flops.

=============================================  =========================
figure                                         ECO layout
=============================================  =========================
scan chains                                    12 of 1,209, 4 of 1,210
                                               flops; 30 lockup latches
                                               added
scan shift simulation, ECO netlist             PASS, 16 chains
four-state reset simulation, ECO netlist       PASS, ID reads 0x5453_5102
SLVT share                                     5.23% (release 5.24%)
=============================================  =========================

Sign-off
--------

Run eco-full2 ran ``signoff run signoff/napier_tsq_eco1.toml --record`` on the ECO
layout built from commit 086fc8d, in the working build, and recorded its figures in
``runs/signoff.csv``. Lines of its report:

::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
          pass all: 100 % (at least 85), 30 of 30 caught
          pass control: 90 % (at least 70), 18 of 20 caught
          pass cells_added: 1020 (at most 1100)
  SIGNOFF PASS napier_tsq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The mutant survivors are 98 and 105, the two of release 1.0 (record 012); none
lies in the new logic. The worst setup path at SS is new, from a ``fixed_frame``
bit on the clk_half control tree to a link's ``seen`` flop on clk_fast.

===============================  ===============  ===============
figure                           release-1.0      eco-full2
===============================  ===============  ===============
setup, func, SS                  +100.1 ps        +80.1 ps
hold, func, FF                   +7.9 ps          +7.9 ps
synthesized cells                79,806           79,994
cell area                        15,425 um2       15,464 um2
utilization                      65.4%            65.4%
power, full-load window          106.2 mW         106.4 mW
IR drop                          2.09%            2.09%
clk_fast insertion, SS           336.6-367.0 ps   336.7-371.5 ps
crossing skew, worst             41.0 ps          40.7 ps
lines / branches covered         99.4 / 98.7%     99.4 / 98.7%
===============================  ===============  ===============

A rehearsal of CI from a fresh clone of commit 086fc8d with an empty home passed
11 steps of 11 in 49 minutes, the ECO stage taking 275 s and the bench on the
patched RTL 204 s.

Not checked or open
-------------------

Release 1.1 has not yet been run from a clean checkout of a release commit: the
whole ``make signoff`` of both configurations, ``make handoff`` and ``signoff run
--release`` on the ECO configuration remain.

The project's own equivalence job (``make eco-equiv``) gives no answer within its
budget on the ECO netlist: the synthesis stages that guide it are those of the
resynthesized RTL, and the ECO netlist keeps the release structure for every
unchanged register. A netlist-to-netlist comparison that pairs registers one to one
refused the scan lockup latches. The sign-off command's own equivalence and RTL
checks judge the ECO netlist instead, and both pass. A status update one step late
is not caught by the bench, because a LINK_STATUS read spans about 24 edges.

The release run of commit c1f63b3 followed (run record Release 1.1).
