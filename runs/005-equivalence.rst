Equivalence of the layout netlist
=================================

``make equiv`` was set up to prove the routed netlist equal to the RTL. No run
has passed yet. Every job ended without an answer (exit 2) when its time
budget ran out, on the placed and routed netlists and also on the synthesized
netlist, which has no scan chains and no layout buffers.

Jobs
----

All jobs held scan_en and test_mode at 0, took the scan outputs off both
sides, listed clk_fast and scan_clk as clocks, turned ``control_rule`` off and
used the synthesis hints, with 4 threads.

=====================  ==================================================  ==========  =========
netlist                job beside the common keys                          wall (s)    exit
=====================  ==================================================  ==========  =========
placed, 23:05          mode replace, golden_x free, stage folder            817         2
placed, 23:05          as above, clock_gates as_enables, reset              924         2
synthesized, 23:40     as above, golden_x dont_care                         809         2
synthesized, 23:40     as above, golden_x free, unset_registers chosen      1043        2
synthesized, 23:40     golden_x dont_care, mode settled, no reset           816         2
routed, OR2 to AND2    template of tools/equiv.yaml                         1216        2
routed, output to INV  template, budget 900 s                               689         2
=====================  ==================================================  ==========  =========

Each report has the same diagnosis:

::

  diagnosis: registers without partner (clock gates): candidate u_packet/clockgate$_1, ... and 252 more
  diagnosis: 1836 registers have no partner
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 816 s;
  no-proof no relation between the registers was found

Diagnosis so far
----------------

The 1,836 clock gates that synthesis inferred stay unpaired, although the
synthesis hints ask for ``clock_gates: as_enables`` and the job gives it. The
search then finds no relation between the registers behind them. The forwarded
clock outputs (pkt_clk, trig_clk) and the capture macros' clock pins are the
first points that it names. Which key the clock gates need was not found; the
checker's own pages are not installed on this machine.

The check fails in CI for now, as it must, since a check that gives no answer
is not a pass. Both changed netlists also ended with exit 2, so the run shows
that the target fails on a difference but not that the checker names it.

Cause and fix
-------------

The inferred clock gates could not stand for enables because 1,833 of them sit
behind the instantiated root gates of clk_half and clk_qtr, whose clock comes
from the divider register rather than from a top input. A small design with
the same clock structure failed the same way, and passed with the gates on an
input clock. The divided roots are now cut at the bypass mux outputs, in the
reference, in every hint stage and in the netlist: the mux outputs are
compared as outputs, and the cut nets are driven as clock inputs.

==============================================  ==============  =========
netlist                                         result          wall time
==============================================  ==============  =========
synthesized                                     equivalent      26 s
routed (``make equiv``)                         equivalent      37 s
final                                           equivalent      32 s
routed, one OR2 made an AND2                    no answer (2)   291 s
routed, output buffer of link_tx0[0] inverted   no answer (2)   302 s
==============================================  ==============  =========

A changed netlist fails only through the time budget, without the changed gate
being named; any exit other than 0 fails the target.
