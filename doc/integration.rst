Napier-TSQ integration notes
============================

Napier-TSQ is delivered as one flat ASAP7 block, ``napier_tsq``, with signal routing
on M2 to M7 and its top power straps on M8 and M9. The chip provides one clock and
three resets for function, and a test clock and test controls for scan shift. The
block forwards two clocks of its own for the debug network and the trigger logic.
The ports, registers and their timing are specified in the Napier-TSQ interface
document.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 10 20 55

   * - clock
     - dir
     - frequency
     - notes
   * - clk_fast
     - in
     - 1.2 GHz
     - From the chip PLL, to the pin at the middle of the south edge. It is the
       reference of the whole block and of the links.
   * - scan_clk
     - in
     - 100 MHz
     - From the test controller, used only while ``test_mode`` is 1.
   * - pkt_clk
     - out
     - 600 MHz
     - clk_half of the block. The packet port is timed against it at its pin,
       750 ps each way. It stops low during ``rst_fast_n``.
   * - trig_clk
     - out
     - 300 MHz
     - clk_qtr of the block. ``trig_in`` and ``trig_out`` are timed against it at
       its pin, 1,800 ps each way. It stops low during ``rst_fast_n`` and while the
       clk_qtr branch is stopped, and runs during ``rst_qtr_n``.

Every rising edge of ``trig_clk`` falls on a rising edge of ``pkt_clk``. Logic that
receives ``trig_out`` must take it on ``trig_clk``, because the value stays on the
pins while ``trig_clk`` is stopped.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - reset
     - kind
     - minimum length
     - notes
   * - rst_fast_n
     - synchronous to clk_fast, input budget 420 ps
     - low at 16 consecutive clk_fast edges
     - resets the whole block, and its release aligns the group
   * - rst_half_n
     - asynchronous
     - 8 clk_fast cycles
     - packet port, configuration, condition units and capture
   * - rst_qtr_n
     - asynchronous
     - 16 clk_fast cycles
     - exchange, sequencers and trigger outputs

At power-on all three resets are asserted together, for at least the length of
``rst_fast_n``. ``rst_half_n`` and ``rst_qtr_n`` can be asserted alone at any time,
and the block then refuses or drops the affected requests as the interface
specification states.

Group reset rule
~~~~~~~~~~~~~~~~

The release of ``rst_fast_n`` starts the divider, so it fixes which beats form a
sample and which clk_fast cycles form a step. Every chip of a group must release
``rst_fast_n`` in the same clk_fast cycle. The chip's reset controller launches it
from a clk_fast register and distributes it with the same latency as the links, so
that it meets the 420 ps budget at every block. A ``rst_fast_n`` on one chip alone
takes that chip out of step with its group, and the whole group must then be reset
together.

After the group reset, the links are brought up on every chip:

#. Write GROUP_POS with the chip's position, distinct within the group.
#. Write GROUP_LATENCY with the link latency L of the group in clk_fast cycles,
   from ``link_tx`` pins to the partners' ``link_rx`` pins. The chip's I/O makes it
   the same on all links.
#. Write each LINK_CTRL with the partner's position, enable and training.
#. Read LINK_STATUS until every link reads aligned, then clear training.

A link that does not align points to a wrong L or to a chip released out of step.


Pins
----

East and west pins are on M4 and M6, north and south pins on M5 and M7. The exact
pin positions are in the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 10 50 8 32

   * - edge
     - pins
     - count
     - position
   * - west
     - ``probe_data[255:0]``, ``probe_valid``
     - 257
     - along the edge above the capture rows
   * - east
     - ``link_rx0``, ``link_rx1``, ``link_rx2``, ``link_tx0``, ``link_tx1``,
       ``link_tx2``, 16 bits each
     - 96
     - between the program memories in the north-east corner and the capture rows
       on the south edge
   * - north
     - ``pkt_clk``, ``pkt_in_data[31:0]``, ``pkt_in_valid``, ``pkt_in_last``,
       ``pkt_in_ready``, ``pkt_out_data[31:0]``, ``pkt_out_valid``,
       ``pkt_out_last``, ``pkt_out_ready``
     - 71
     - west of centre
   * - north
     - ``trig_clk``, ``trig_in[3:0]``, ``trig_out[3:0]``
     - 9
     - just west of the program memories
   * - south
     - ``clk_fast``, ``scan_clk``, ``rst_fast_n``, ``rst_half_n``, ``rst_qtr_n``,
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 39
     - in the clock channel at the middle of the edge, ``clk_fast`` at the centre

The budgets assume a BUFx4_ASAP7_75t_R driver and a 4 fF load at every port. The
east ports and ``rst_fast_n`` have 420 ps each way between the block's pins and the
chip's I/O, and the west ports 375 ps from the emulation fabric.


Power
-----

The block has one supply, VDD and VSS. The chip's grid feeds it at points on the
block's M9 top straps, where they cross the M8 top straps, spread over the whole
block. The power grid script writes the list of feed points from the built grid,
and the static IR analysis of the block uses the same list, so the points are
confirmed by that script for each outline. The chip's grid must reach every listed
point.

The block's static IR limit is 3% per rail, measured from these points. The drop in
the chip's grid up to them adds to it and must be budgeted at the chip level. The
capture memories along the south edge are the densest load of the block.


Hand-off views
--------------

``make handoff`` writes the views of the final routed layout into
``build/napier_tsq/handoff``, reads each of them back with the open tools and ends
with a README in that folder. The README lists every view with the commit that
wrote it, whether the working tree was clean at the time, and the layout run that
it comes from. The crossing-skew table and the power figures are the documents
Napier-TSQ crossing skew and Napier-TSQ power figures. ``make crossing-table``
writes the first from the clock report, and ``make power-table`` writes the second
from the power windows, after ``make signoff`` has run both on the final layout.
Each names the run and the commit of the layout that it measured.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - ``napier_tsq.odb``
     - the final routed database, as the layout flow leaves it
   * - ``napier_tsq.def``, ``napier_tsq.gds``
     - the routed layout as DEF and as GDS
   * - ``napier_tsq.lef``
     - outline, signal pins on their edges and layers, obstructions over the whole
       die on M1 to M7, and the supply pins VDD and VSS on every M8 and M9 strap.
       M8 and M9 carry nothing else, so the chip can route between the straps.
   * - ``napier_tsq_SS.lib``, ``napier_tsq_FF.lib``
     - timing model of the functional mode at each corner, written in a session with
       that corner alone, from the functional constraints without the input driving
       cell and without the derates. The chip applies its own derates and
       uncertainty to the model. ``pkt_clk`` and ``trig_clk`` have arcs from
       ``clk_fast`` with the latency of each edge at the 4 fF budget load.
   * - ``napier_tsq.v``
     - the routed netlist, scan chains included, without fill, decap and tap cells
   * - ``napier_tsq_physical.v``
     - the same netlist with the fill, decap and tap cells and the supply pins
   * - ``napier_tsq.spef``
     - extracted parasitics, one set for both corners, since the kit's extraction
       rules have one corner
   * - ``napier_tsq_func.sdc``, ``napier_tsq_shift.sdc``
     - constraints of the functional and shift modes
   * - crossing-skew table
     - each crossing between clock trees, its register pairs and the worst skew
       at SS, TT and FF in both modes, with the insertion delay and skew of each
       domain
   * - power figures
     - full-load and idle power of the SRAMs, the standard cells and each clock
       tree, with the idle ratio, all estimates

The views are written from ``build/napier_tsq/final``, and ``HANDOFF_LAYOUT_RUN``
names the layout run in the README. Through the top Makefile, ``make handoff``
first brings every stage up to date. Marking the final files as old with ``-o``
does not stop that, since make still refreshes the stage stamps below them and
rebuilds synthesis and the early stages when a stamp changes. To take an existing
layout as it is, read the hand-off rules without the stage rules::

   make -f tools/tools.mk -f flow/clock.mk -f flow/handoff.mk handoff \
     HANDOFF_LAYOUT_RUN="..."

Read-back
~~~~~~~~~

``make handoff-check``, on which ``make handoff`` depends, reads the views back
into ``build/napier_tsq/handoff_check``. Each check writes a ``.pass`` file only
when it passes, and a check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - what passes
   * - LEF
     - OpenROAD reads the technology LEF, the abstract and a one-instance wrapper
       of the block, which is written from the DEF's pins at run time. The macro is
       of class BLOCK and of the die's size, every DEF pin is in it with the same
       direction, layer and shape, every strap above M7 is a shape of its supply
       pin, M1 to M7 are obstructed over 99% of the die or more, no strap layer is
       obstructed, and every port of the wrapper reaches a pin.
   * - timing models
     - The timer reads each model in the wrapper, and the routed netlist with the
       extracted parasitics at the same corner, both with the functional clocks
       and case analysis but without port budgets, derates and uncertainty. For
       every port of the west probe, the east links, the packet port, the trigger
       bits and ``rst_fast_n`` it measures setup and hold, or the latest and
       earliest output, against the ``clk_fast`` edge at the block's pin, and for
       ``pkt_clk`` and ``trig_clk`` their latency. The packet and trigger figures
       are also taken against the forwarded clock at its pin. The model may differ
       from the block by 5 ps at most at any port. The side-by-side table is
       ``timing_table.txt``.
   * - netlist and SPEF
     - The timer reads the netlist with the SS libraries and links every instance
       to a library cell. The SPEF annotates every driven net (the tie cells'
       nets may go without, since their pins join by abutment). The constraints
       of each mode then run without error, and ``check_setup`` finds no loop, no
       bad generated clock and no endpoint without a clock check, apart from the
       forwarded clock ports, pins held by a tie cell, pins that a
       ``set_max_delay`` bounds, and the gate enables that the session leaves
       open.
   * - GDS
     - KLayout's Python finds ``napier_tsq`` as the only top cell, with an outline
       equal to the DEF's die area.

The timer passes no edge through a clock gate whose enable or test enable is held
high, so the flat sessions of both checks leave each gate's test enable and any
tied enable open, as the clock report does. Without that, the divided clocks lose
the latency of their root, and in shift mode every gated register is unclocked.

``make test-handoff-check`` runs each check on its bad case in ``tests/cases``
(``handoff_*``) and passes only when the check fails with the expected message: a
LEF without the pin ``trig_out``, a Liberty model without that port, model figures
12 ps over the block's in hold, a netlist with an unknown cell, and a layout whose
top cell has another name.

The SRAMs have typical-only abstract views. Their layout is not part of the
hand-off, their timing is derated by 10% in the constraints, and every figure that
rests on them is an estimate. The timing models are written without that derate as
well.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - port
     - dir
     - bits
     - use
   * - test_mode
     - in
     - 1
     - 1 for the whole test session. It selects ``scan_clk`` for every clock tree,
       bypasses the divider and holds the clock gates open. 0 in function.
   * - scan_clk
     - in
     - 1
     - shift clock, 100 MHz
   * - scan_en
     - in
     - 1
     - 1 to shift. 0 in function.
   * - scan_in
     - in
     - 16
     - chain inputs
   * - scan_out
     - out
     - 16
     - chain outputs, meaningless in function

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The 16 chains have equal
length within one flop, and their length is measured after stitching and recorded
in the run table. The shift mode is timed with 40% of the 10 ns period for the scan
inputs and outputs. The reset synchronizers, the two-flop synchronizers and the
divider are not on the chains.
