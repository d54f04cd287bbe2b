Hand-off views that stand alone
===============================

Run: ``make handoff`` with the final layout of run release-1.0 marked as old
(``-o``), from an empty hand-off folder, on the scripts of commit 39e8e23. The
wrapper route was repeated at commit 17896d6, which takes its count of wiring
faults from the tools folder, and the constraints views and their read-back at
commit 8a98120, whose writer leaves the stand-alone test to the read-back. Both
gave the same results. No layout step ran. ``make test-handoff-check`` ran at
commit 8a98120.

Three views of release 1.0 could not be used by the chip team as delivered. The
constraints sourced the sign-off installation's procedures to set the reference
of each port budget, so no other installation could read them. The abstract
obstructed every signal layer over the whole die, so each pin lay under an
obstruction of its own layer. And the shift mode had no timing model. The
hand-off scripts now stand in ``handoff/``, outside the layout stages' input
stamps, and take the source layout, output folders and parasitics as make
variables, so that an ECO's database can be handed off the same way.

The stand-alone constraints are written by the timer after it has read the
project's constraints on the routed netlist. With the parasitics that the layout
tool extracts, the register that the procedure picked differed from the one that
sign-off picks, because that extraction leaves out the via resistances that
sign-off sets. The hand-off now uses the sign-off run's parasitics for the final
layout, and a session at SS alone then picked the same registers as sign-off
(``g_link[2].u_link_rx/frame_q[52]`` and ``u_ingress/low_hold_q[172]``), and every
port's slack agreed with the project's within 0.01 ps. At FF alone the picks are other
registers, so one file cannot match both corners exactly. The views are written
with SS and FF loaded together, which picks one register for both:

::

   reference: clk_fast g_link[2].u_link_rx/deserializer_q[56]$_DFF_P_/CLK
   reference: clk_fast_probe u_ingress/low_hold_q[157]$_DFF_P_/CLK
   written: build/napier_tsq/handoff/napier_tsq_func.sdc, 928 port delays, 772 with a reference pin
   written: build/napier_tsq/handoff/napier_tsq_shift.sdc, 938 port delays, 938 with a reference pin

The first channels were cut at the spacing that a wide shape needs (0.072 um on
each side of the pin). The read-back of the GDS found other nets of the block on
the tracks beside three ``probe_data`` pins, inside those channels:

::

   FAIL channels: M4 metal at (0.037,191.616;0.156,191.64) lies in the abstract's open area and touches no pin
   FAIL channels: M4 metal at (0.133,180;0.156,180.024) lies in the abstract's open area and touches no pin
   FAIL channels: M4 metal at (0.037,158.496;0.156,158.52) lies in the abstract's open area and touches no pin

The channels now keep the layer's minimum spacing (0.024 um), and the M4 and M5
obstructions carry ``DESIGNRULEWIDTH 0.024``. A one-off measurement on the GDS
found no metal wider than 0.026 um within 0.072 um of a channel (361 pieces on
M4, 120 on M5), so the minimum-width spacing holds there.

The router routed the wrapper of the release 1.0 abstract without a violation
(948 um of wire, no via), although every pin lay under an obstruction, because it
does not count a wire that ends on such a pin. The wrapper check therefore also
holds every wire to the layer's spacing from the obstructions. On the old
abstract that check and the LEF check fail at all 472 pins:

::

   FAIL lef: pin clk_fast has no channel to the south edge on M5: an obstruction lies within 0.024 um of it
   FAIL wrapper: 472 wires within spacing of an obstruction on their pin's layer: clk_fast {link_rx0[0]} ...

Results
-------

::

   PASS lef: 472 signal pins as in the DEF, 472 with a clear channel to their edge, 44 supply straps on M9 M8, obstructions on M1 M2 M3 M4 M5 M6 M7
   PASS wrapper: 472 ports routed to their pins through a margin of 2 um, no unrouted net, no wiring fault, no DRC violation, every wire clear of the obstructions
   PASS channels: the open areas of M4 M5 hold 472 pieces of metal of the layout, each on a pin
   PASS sdc func SS: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference -0.40 ps (scan_out[8] setup)
   PASS sdc func FF: 472 ports, 940 slacks within 1 ps of the project's constraints, largest difference -0.42 ps (probe_data[99] setup)
   PASS sdc shift SS: 472 ports, 386 slacks within 1 ps of the project's constraints, largest difference +0.47 ps (trig_out[3] setup)
   PASS sdc shift FF: 472 ports, 386 slacks within 1 ps of the project's constraints, largest difference +0.19 ps (trig_out[1] setup)
   PASS func SS: 28 rows within 5 ps, largest difference 1.4 ps
   PASS func FF: 28 rows within 5 ps, largest difference 0.5 ps
   PASS shift SS: 6 rows within 5 ps, largest difference 1.0 ps
   PASS shift FF: 6 rows within 5 ps, largest difference 0.9 ps
   PASS netlist func: 101239 instances linked, 0 drivers without parasitics (expected), worst setup 100.5 ps (total 0.0), worst hold 29.8 ps, 413 expected endpoints without a check
   PASS netlist shift: 101239 instances linked, 0 drivers without parasitics (expected), worst setup 563.4 ps (total 0.0), worst hold 29.8 ps, 409 expected endpoints without a check
   PASS gds: top cell napier_tsq alone, outline 234.144 by 233.280 um as the die area, 260 cells

The wrapper routed 948 um of wire, 708 um on M4 and 239 um on M5, with no via.
The netlist check now reads the stand-alone constraints, and its setup slack of
100.5 ps at SS stands against sign-off's 100.1 ps for the reason above. Every
bad case of ``make test-handoff-check`` failed with its expected message, the
new ones with:

::

   FAIL lef: pin trig_in has no channel to the north edge on M5: an obstruction lies within 0.024 um of it
   FAIL wrapper: 1 wires within spacing of an obstruction on their pin's layer: trig_in
   FAIL channels: M5 metal at (5.04,0;5.064,0.15) lies in the abstract's open area and touches no pin
   FAIL sdc case: link_rx setup slack 357.9 ps with the hand-off constraints, 377.9 ps with the project's, -20.0 ps
   FAIL sdc: tests/cases/handoff_sdc_project.sdc does not stand alone: source /opt/signoff/sdc.tcl

=====================================  ==========================  ==========================
item                                   release 1.0 views           this run
=====================================  ==========================  ==========================
constraints need the sign-off install  yes                         no
port slack against the project's SDC   not compared                0.47 ps at most
pins with a channel to their edge      0 of 472                    472 of 472
wrapper wires clear of obstructions    0 of 472                    472 of 472
shift-mode models                      none                        SS and FF, 1.0 ps at most
functional models, largest difference  1.3 ps                      1.4 ps (SS), 0.5 ps (FF)
parasitics                             layout tool's extraction    sign-off run's
=====================================  ==========================  ==========================

With the sign-off parasitics the block's port figures moved by up to 16.5 ps
against those written for release 1.0, which rested on the layout tool's
extraction. The earliest ``trig_out`` change after ``trig_clk`` at SS is now
123.0 ps against 139.5 ps, and ``pkt_clk`` at SS rises 419.0 to 453.0 ps after
``clk_fast`` against 406.0 to 439.0 ps. The integration notes give the new
figures.

The same make call with ``HANDOFF_SOURCE``, ``HANDOFF`` and ``HANDOFF_CHECK``
pointed at another folder, which held links to the same final layout, ran no
stage rule, extracted the parasitics from the database and passed every check
(1,261 s with four jobs). With that extraction the constraints agreed within
0.63 ps, the functional models within 1.3 ps at SS and 0.5 ps at FF, and the
shift models within 1.0 ps and 0.8 ps.

Not checked
-----------

The wrapper places each port straight opposite its pin, and no route from a chip
placement of the block was tried. The minimum-width spacing of the pin layers'
obstructions rests on the one-off measurement above. The stand-alone constraints
were compared at SS and FF in the open tools' timer only, and TT not at all. The
shift models were compared at the scan ports only. The physical netlist is still
not read back. Every figure rests on the SRAMs' typical-only views and is an
estimate.
