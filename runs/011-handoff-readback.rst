Hand-off views read back
========================

Run: handoff on the layout of commit e0ba7e8 (run full5 scripts). The views were
written by the scripts of commit d26d93d from the final layout already in the
build folder, and read back by those of commit e37a3a6. No layout step ran for
them.

The first read-back of the views that ``make handoff`` had written until then found
three faults. The LEF obstructed M8 and M9 over the whole die, on top of the
supply pins on M9, and had no M8 strap in the supply pins:

::

   FAIL lef: supply pin VSS has no M8 strap at 5.52 5.52 223.12 7.12
   FAIL lef: obstruction on strap layer M8
   FAIL lef: obstruction on strap layer M9

The timing models had no arc to ``pkt_clk`` or ``trig_clk``, so the chip could not
time the packet port or the trigger bits against them. And every setup and hold
check of the models was 28 to 43 ps larger than the block's own, while every
output arc agreed within 1.1 ps:

::

   FAIL SS west probe setup: model -138.0 ps against block -172.6 ps at probe_valid, +34.6 ps
   FAIL SS west probe hold: model 286.4 ps against block 254.7 ps at probe_valid, +31.7 ps
   FAIL SS north packet in setup: model 13.9 ps against block -28.9 ps at pkt_out_ready, +42.7 ps

Setup and hold grew together, which points at a scale on both the data and the
clock path rather than at a shift of the clock. The models were written from the
functional constraints with their derates, which the model writer applies to its
checks but not to its output arcs. A model written from the same constraints
without the derates came within 1.6 ps of the block at every port. The derates
are now left out of the timing views as well as the driving cell, so that the chip
applies its own once. The LEF is written by the project's own script, and the
forwarded clocks get an arc from ``clk_fast`` with the latency of each edge.

Results
-------

::

   PASS lef: 472 signal pins as in the DEF, 44 supply straps on M9 M8, obstructions on M1 M2 M3 M4 M5 M6 M7
   PASS gds: top cell napier_tsq alone, outline 234.144 by 233.280 um as the die area, 277 cells
   PASS netlist func: 109093 instances linked, 0 drivers without parasitics (expected), worst setup -2.8 ps (total -2.8), worst hold 26.6 ps, 414 expected endpoints without a check
   PASS netlist shift: 109093 instances linked, 0 drivers without parasitics (expected), worst setup 424.3 ps (total 0.0), worst hold 26.6 ps, 410 expected endpoints without a check
   PASS SS: 28 rows within 5 ps
   PASS FF: 28 rows within 5 ps

The slack in the netlist lines is the plain timer's, with the gate enables left
open and the SRAMs' typical views. Sign-off reads the same layout with its own
treatment of the clock gates, so the -2.8 ps is not a sign-off figure.

Port timing at SS, worst port of each interface, in ps. The block's figures come
from the routed netlist with the extracted SPEF, the model's from the timing view
in a one-instance wrapper. Figures "at pkt_clk" and "at trig_clk" count against
the forwarded clock at its pin, the others against ``clk_fast`` at the block's
pin. The model columns before the fix had no figure at the forwarded clocks.

=============================  ==========  =======  ==============  =============
interface                      figure      block    model, before   model, after
=============================  ==========  =======  ==============  =============
forwarded pkt_clk              output_max  636.8    none            636.0
forwarded trig_clk             output_max  685.3    none            684.1
west probe                     setup       -172.6   -138.0          -172.5
west probe                     hold        359.1    385.2           358.5
east links in                  setup       -206.0   -173.1          -205.9
east links in                  hold        313.9    342.5           312.5
east links out                 output_max  623.3    622.4           622.4
north packet in                setup       -28.9    13.9            -28.1
north packet in at pkt_clk     setup       607.9    none            607.9
north packet out at pkt_clk    output_max  595.2    none            595.9
north trigger in               hold        253.8    287.3           252.9
north trigger out at trig_clk  output_max  563.1    none            563.9
south reset                    setup       -197.2   -162.0          -197.2
south reset                    hold        324.0    351.8           322.6
=============================  ==========  =======  ==============  =============

The largest difference after the fix is 1.6 ps (hold of ``link_rx2[11]`` at SS),
against the tolerance of 5 ps. At FF it is 0.8 ps. The full tables of both corners
are ``build/napier_tsq/handoff_check/timing_table.txt``.

Not checked
-----------

The shift mode has no timing model. The physical netlist is written but not read
back. The LEF's pins lie inside the full obstruction of their layer, as in the
abstract that the layout tool writes, and no chip-level route to them was tried.
Every figure rests on the SRAMs' typical-only views and is an estimate. The timer
reports the figures to four significant digits, so a figure above 1 ns is rounded
to 1 ps on each side.
