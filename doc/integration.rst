Napier-TSQ integration notes
============================

Napier-TSQ is delivered as one flat ASAP7 block, ``napier_tsq``, closed at 1.2 GHz
at the SS corner (0.63 V, 100 C) and checked at FF. Signals are routed on M2 to M7,
which also carry the block's inner power straps, and M8 and M9 hold only its top
power straps. The chip provides one clock, three resets and the test controls. The
block forwards two clocks of its own, ``pkt_clk`` for the packet port and
``trig_clk`` for the trigger bits. The ports, registers and their behaviour are
specified in the Napier-TSQ interface document, and the structure behind them in
the Napier-TSQ design document.

Layout figures below come from run release-1.0, ``make signoff`` and ``make
handoff`` from a clean checkout of commit a67b341, which signed off the final
layout, wrote its hand-off views and read them back. Its record is the section
Release 1.0 of the document Napier-TSQ. Release 1.1 changed only the links'
training frame, LINK_CTRL and the ID, as an ECO on that layout that moved no cell
of it. Release 1.2 builds release 1.1's function from synthesis on, with added clock
gates in the packet port, the configuration registers and the link receivers, scan
chains ordered along the clock trees and a threshold swap after routing. Release 1.3
adds spare cells, release 1.4 is a metal-only change on release 1.3, and release 1.5
is laid out anew from synthesis with the release 1.4 function and mended resets. The
pins, the outline and the power grid below hold for every release.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 7 16 65

   * - clock
     - dir
     - period
     - waveform and use
   * - clk_fast
     - in
     - 833.3 ps (1.2 GHz)
     - From the chip PLL. The constraints take a 50% duty cycle, high for
       416.7 ps from each rising edge. Reference of the block and of the links.
   * - scan_clk
     - in
     - 10 ns (100 MHz)
     - From the test controller, used only while ``test_mode`` is 1. It may be
       stopped in function.
   * - pkt_clk
     - out
     - 1666.7 ps (600 MHz)
     - clk_half of the block. It rises at every second rising edge of
       ``clk_fast`` and is high for the high phase of ``clk_fast``, 416.7 ps.
       The packet port is timed against its rising edge at its pin.
   * - trig_clk
     - out
     - 3333.3 ps (300 MHz)
     - clk_qtr of the block. It rises at every fourth rising edge of
       ``clk_fast``, together with a rising edge of ``pkt_clk``, and is high for
       416.7 ps. ``trig_in`` and ``trig_out`` are timed against its rising edge
       at its pin.

The block is closed with a setup uncertainty of 3% of each period (25 ps on
clk_fast, 50 ps on clk_half, 100 ps on clk_qtr, 300 ps on scan_clk) and a hold
uncertainty of 10 ps. The PLL's jitter must fit within these figures. The timing
models carry no uncertainty, so the chip applies its own to them. The divided and
forwarded clocks take their high phase from ``clk_fast``, and the root gates take
their enables in its low phase, so a duty-cycle error of ``clk_fast`` shortens one
or the other.

``clk_fast`` and ``scan_clk`` meet in one AO22 cell at the root
(``u_clocks/u_fast_mux``), which ``test_mode`` selects. The cell has no glitch
protection, so ``test_mode`` must change only while both clocks are stopped low.
Shift overwrites the phase counter, GATES and the other registers, and the memory
contents are lost in it, so a ``rst_fast_n`` of the whole group must follow every
test session before the block is used in function.

In run release-1.0 the clock reached the ``clk_fast`` registers 336.6 to 367.0 ps
after the ``clk_fast`` pin at SS, the divided registers 341.4 to 388.1 ps after it
and the memories' clock pins 357.9 to 388.1 ps after it, by the project's clock
report. At FF the figures are 204.0 to 222.5 ps, 213.2 to 246.7 ps and 225.6 to
246.7 ps. Both meet the specification's insertion delay (380 ps for ``clk_fast``,
450 ps for the divided clocks) at SS, TT and FF. The memories' figures rest on
their abstract views and are estimates (section SRAM views). The budgets of the
west, east and south ports count from the mean clock arrival at the port
registers, so the chip must take the block's insertion delay from the timing models
rather than assume an ideal clock at the pin.

Release 1.2 adds clock gates below the roots, each through the clock-gate wrapper
with ``test_mode`` on its test enable, so that in shift every gate passes
``scan_clk``: two in the packet port (``u_packet/u_word_gate`` for the data register,
``u_packet/u_request_gate`` for the request logic and output registers), one for the
configuration registers (``u_config/u_write_gate``), one for the capture
configuration (``u_capture/u_write_gate``) and one per beat register in each link
receiver (``g_link[k].u_link_rx/g_beat[b].u_beat_gate``). The registers behind them
are scan flops in the chains like any other.

``pkt_clk`` and ``trig_clk`` leave through a clock gate and a buffer each
(``u_clocks/u_pkt_clk_gate``, ``u_pkt_clk_buf``, ``u_trig_clk_gate`` and
``u_trig_clk_buf``). On the layout of run release-1.0 with the sign-off run's
parasitics, at the 4 fF budget load, ``pkt_clk`` rose 419.0 to 453.0 ps after
``clk_fast`` at the block's pin at SS and 264.4 to 288.8 ps at FF, and ``trig_clk``
440.4 to 484.9 ps and 273.9 to 297.9 ps (section Hand-off views).

Both forwarded clocks may rise at edge R, the first ``clk_fast`` edge that samples
``rst_fast_n`` low, and then stay low until edge 8 after the release (interface,
section Resets). From edge 8 ``pkt_clk`` rises at
every even edge and ``trig_clk`` at edges 8 + 4k. ``pkt_clk`` runs through
``rst_half_n`` and in idle. ``trig_clk`` stays low while qtr_run is 0, through a
``rst_qtr_n`` in that time as well, and runs through ``rst_qtr_n`` while qtr_run is
1. The receivers use only the rising edges, and the 416.7 ps high phase, after the
chip's wiring, must meet their minimum pulse width. Logic that receives
``trig_out`` must take it on ``trig_clk``, because the value stays on the pins while
``trig_clk`` is stopped.


Ports and budgets
-----------------

Every functional input is registered at the pin except ``pkt_out_ready``, and every
output comes from a register. From release 1.2 each probe pin passes one AND gate
with ``probe_run`` before its registers, so that the bus does not switch the stopped
ingress in idle, and ``pkt_in_valid`` with ``pkt_in_ready`` opens the clock gate of
the packet port's data register. The budgets are the specification's. The constraints
drive every input from a BUFx4_ASAP7_75t_R and load every output with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 22 26

   * - ports
     - edge
     - clock
     - maximum budget
     - counted from
   * - ``probe_data[255:0]``, ``probe_valid``
     - west
     - clk_fast (probe branch)
     - input 375 ps
     - mean clock arrival at the port registers
   * - ``link_rx0``, ``link_rx1``, ``link_rx2``, 16 bits each
     - east
     - clk_fast
     - input 420 ps
     - mean clock arrival at the port registers
   * - ``link_tx0``, ``link_tx1``, ``link_tx2``, 16 bits each
     - east
     - clk_fast
     - output 420 ps
     - mean clock arrival at the port registers
   * - ``rst_fast_n``
     - south
     - clk_fast
     - input 420 ps
     - mean clock arrival at the port registers
   * - ``pkt_in_data[31:0]``, ``pkt_in_valid``, ``pkt_in_last``,
       ``pkt_out_ready``
     - north
     - pkt_clk
     - input 750 ps
     - rising edge of ``pkt_clk`` at its pin
   * - ``pkt_in_ready``, ``pkt_out_data[31:0]``, ``pkt_out_valid``,
       ``pkt_out_last``
     - north
     - pkt_clk
     - output 750 ps
     - rising edge of ``pkt_clk`` at its pin
   * - ``trig_in[3:0]``
     - north
     - trig_clk
     - input 1,800 ps
     - rising edge of ``trig_clk`` at its pin
   * - ``trig_out[3:0]``
     - north
     - trig_clk
     - output 1,800 ps
     - rising edge of ``trig_clk`` at its pin
   * - ``rst_half_n``, ``rst_qtr_n``
     - south
     - asynchronous
     - 833.3 ps to the first synchronizer stage, no hold check
     - the pin
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - clk_fast, scan_clk
     - 333 ps in func, 4,000 ps in shift
     - mean clock arrival at the registers
   * - ``scan_en``
     - south
     - scan_clk
     - input 4,000 ps in shift, held at 0 in func
     - mean clock arrival at the registers
   * - ``test_mode``
     - south
     - static
     - held at 0 in func and at 1 in shift
     -

An input budget is the latest arrival of the signal after the rising edge of its
clock, and an output budget is the time that the receiver needs before the next
rising edge. The minimum budget of every timed port is 0. An input may change at
the rising edge of its clock and not before it, and an output changes no earlier
than that edge, so a receiver with no hold time at the same reference takes the old
value there. The north budgets count at the forwarded clock's pin, so the chip's
skew between a forwarded clock and its data comes out of the budget. In shift every
functional input and output is also timed at 40% of the ``scan_clk`` period.

The timing models time the ports against ``clk_fast`` at the block's pin and give
the forwarded clocks as arcs from it. The table lists the block's own figures on the
layout of run release-1.0, taken on the routed netlist with the sign-off run's
parasitics, against ``clk_fast`` at the block's pin or, for the north ports, against
the forwarded clock at its pin. The models agree with them within 1.4 ps. A
negative setup time
means that the input may arrive after the edge, and a negative hold time that it
may change before it.

.. list-table:: Port timing at the block's pins, run release-1.0, in ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - figure
     - SS
     - FF
   * - ``probe_data``, ``probe_valid``
     - setup / hold at ``clk_fast``
     - -98.3 / 220.7
     - -95.5 / 154.9
   * - ``link_rx*``
     - setup / hold at ``clk_fast``
     - -130.8 / 230.9
     - -115.5 / 159.3
   * - ``link_tx*``
     - latest / earliest change after ``clk_fast``
     - 548.1 / 455.8
     - 309.8 / 269.0
   * - ``rst_fast_n``
     - setup / hold at ``clk_fast``
     - -182.9 / 239.4
     - -134.1 / 164.1
   * - packet inputs
     - setup / hold at ``pkt_clk``
     - 534.1 / -268.2
     - 284.0 / -134.7
   * - packet outputs
     - latest / earliest change after ``pkt_clk``
     - 277.6 / 153.6
     - 124.4 / 56.7
   * - ``trig_in``
     - setup / hold at ``trig_clk``
     - 326.3 / -223.0
     - 182.6 / -121.3
   * - ``trig_out``
     - latest / earliest change after ``trig_clk``
     - 209.9 / 123.0
     - 94.8 / 46.3

``rst_fast_n`` reaches two registers of the clock control,
``u_clocks/reset_pin_q`` directly and ``u_clocks/forward_run_q`` through one AND
gate, and no clock gate enable. In run release-1.0 neither path is among the
worst: the worst setup paths of the block at SS start at the ``link_rx`` inputs,
with 100.1 ps of slack against their 420 ps budget.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 13 30 22 35

   * - reset
     - kind
     - minimum length
     - clears
   * - rst_fast_n
     - synchronous to ``clk_fast``, registered at the pin, input budget 420 ps
     - low at 16 consecutive ``clk_fast`` edges
     - the whole block, GATES and LINK_STATUS included. The memories keep
       their contents.
   * - rst_half_n
     - asynchronous, three-stage synchronizer on the clk_half control branch
     - 4 clk_half cycles (8 ``clk_fast`` cycles)
     - packet port, configuration, condition units, local selects and capture
   * - rst_qtr_n
     - asynchronous, three stages on the clk_half control branch, then two on
       clk_qtr
     - 4 clk_qtr cycles (16 ``clk_fast`` cycles)
     - exchange, sequencers, ``trig_out``, ``trig_in`` register and capture
       trigger. The program memories keep their contents.

The minimum lengths hold with ``clk_fast`` running. The full lists of what each
reset clears, and the edges at which the ports follow, are in the interface
document, section Resets.

At power-up ``clk_fast`` must run and ``rst_fast_n`` must be low for at least 16
consecutive edges, with ``test_mode`` and ``scan_en`` at 0. ``rst_fast_n`` clears
everything that the two domain resets clear, so these need not be asserted with
it. The forwarded clocks may rise once at the first ``clk_fast`` edge with the port
registers at their power-up values, so the network's packet logic and the
receiver of ``trig_out`` must be held in reset with the block until the release.
``pkt_in_ready`` rises at edge 12 after the release, and a request word presented
in the first ``pkt_clk`` cycle after that edge is taken at edge 14.

``rst_half_n`` and ``rst_qtr_n`` can be asserted alone at any time. The block then
refuses or drops the affected requests as the interface states. A ``rst_fast_n``
after power-up cuts every transfer, and the network must drop a partial request or
response as after ``rst_half_n`` (interface, section Transfers cut by a reset).

Group reset rule
~~~~~~~~~~~~~~~~

The release of ``rst_fast_n`` starts the divided clocks, so it fixes which beats
form a sample and which ``clk_fast`` cycles form a step. Every chip of a group must
release ``rst_fast_n`` in the same ``clk_fast`` cycle. The chip's reset controller
launches it from a ``clk_fast`` register and distributes it with the same latency
as the links, so that it meets the 420 ps budget at every block. A ``rst_fast_n``
on one chip alone takes that chip out of step with its group, and the whole group
must then be reset together.

After the group reset, the links are brought up on every chip:

#. Write GROUP_POS with the chip's position, distinct within the group.
#. Write GROUP_LATENCY with the link latency L of the group in ``clk_fast``
   cycles, from ``link_tx`` pins to the partners' ``link_rx`` pins. The chip's
   I/O makes it the same on all links.
#. Write each LINK_CTRL with the partner's position, enable and training, and
   ``fixed_frame`` set where the partner is a release 1.0 chip (ID revision 0x01).
#. Read LINK_STATUS until every link reads aligned, then clear training.

A link that does not align points to a wrong L or to a chip released out of step.
From release 1.1 a wrong L by a whole number of steps, or a partner released steps
apart, also keeps ``aligned`` at 0, except on links with ``fixed_frame`` set. To
try another L, disable the links, write GROUP_LATENCY and enable them again in
training, since the status of a link is not specified after GROUP_LATENCY changes
under it (Napier-TSQ interface, section Alignment status).


Pins
----

East and west pins are on M4, and north and south pins on M5. Each pin is a
24 nm by 84 nm shape on a routing track at the die edge. The pin script places
them by rule from the macros and the die, so the exact positions of a layout are in
its LEF view.

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 8 32

   * - edge
     - layer
     - pins
     - count
     - position
   * - west
     - M4
     - ``probe_data[255:0]``, ``probe_valid``
     - 257
     - spread evenly over the whole edge, 2 um clear of the corners, bits 0 to
       127 south of ``probe_valid`` at the middle and bits 128 to 255 north of it
   * - east
     - M4
     - ``link_rx0``, ``link_tx0``, ``link_rx1``, ``link_tx1``, ``link_rx2``,
       ``link_tx2``, 16 bits each
     - 96
     - spread evenly in this order, bit 0 first, from 2 um above the south-east
       corner to 2 um below the program memories
   * - north
     - M5
     - ``pkt_clk``, ``pkt_in_data[31:0]``, ``pkt_in_valid``, ``pkt_in_last``,
       ``pkt_in_ready``, ``pkt_out_data[31:0]``, ``pkt_out_valid``,
       ``pkt_out_last``, ``pkt_out_ready``
     - 71
     - west of centre, between 20% of the die width and 2 um short of the
       centre
   * - north
     - M5
     - ``trig_clk``, ``trig_in[3:0]``, ``trig_out[3:0]``
     - 9
     - within the 16 um west of the program memories, 2 um clear of them
   * - south
     - M5
     - ``clk_fast``
     - 1
     - at the centre of the edge, in the clock channel between the capture
       memories
   * - south
     - M5
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``rst_fast_n``,
       ``rst_half_n``, ``rst_qtr_n``
     - 6
     - within 4.5 um of the centre, in the clock channel
   * - south
     - M5
     - ``scan_in[15:0]``
     - 16
     - between the south-west corner and the capture memories
   * - south
     - M5
     - ``scan_out[15:0]``
     - 16
     - between the capture memories and the south-east corner

Within a span the pin placer puts each pin near the logic that it connects to, and
the packet and trigger pins stand two tracks apart. In run release-1.0 the die
is 234.144 by 233.280 um, the packet pins lie between x = 108.3 and 115.0 um, the
trigger pins between 143.2 and 144.0 um, ``clk_fast`` at 117.1 um and the link
pins between y = 2.7 and 132.4 um.


Power
-----

The block has one supply, VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - layer
     - direction
     - straps
   * - M1, M2
     - horizontal
     - rails along every cell row
   * - M5
     - vertical
     - 0.12 um straps at a pitch of 5.4 um over the core, and at 2.7 um over
       each macro, tied to the macros' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um straps at a pitch of 5.4 um
   * - M7
     - vertical
     - 0.544 um straps at a pitch of 21.6 um under the M9 straps, joining M6 to
       M8
   * - M8
     - horizontal
     - top straps, 1.6 um wide, VDD and VSS 1.0 um apart, a pair every 21.6 um
   * - M9
     - vertical
     - top straps as on M8, carrying the feed points

The LEF view gives VDD and VSS as pins on every M8 and M9 strap, 11 of each net on
each layer (section Hand-off views). Between the strap pairs 17.4 um of each layer
is free for the chip.

The chip's grid feeds the block at points on its M9 straps, one every 43.2 um
along each strap, 55 for each net. The power grid script writes the list from the
built grid, and the static IR analysis of the block takes the same list, so the
points are confirmed for each outline. They stand in the power section of the
sign-off configuration. In the layout of run release-1.0 the VDD straps lie at
x = 8.92 + 21.6k um (k = 0 to 10), the VSS straps 2.6 um west of them, and the
points at y = 25.911 + 43.2j um (j = 0 to 4). The chip's grid must reach every
listed point.

The static IR limit is 3% per rail (18.9 mV at 0.63 V), measured from these
points. Run release-1.0 reported 2.09% (14.6 mV) on VDD and 1.54% (10.8 mV) on
VSS, both at a capture memory, with each capture memory taken at 3 mW, each
program memory at 1.5 mW and the standard cells at the activity of the
testbench's workload run. The figures are estimates (section SRAM views). The
drop in the chip's grid up to the feed points adds to them and must be budgeted
at the chip level. The capture memories along the south edge are the densest
load of the block.


Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/napier_tsq/handoff`` (those of release 1.1 came from its ECO layout, into
``build/eco/handoff``), reads each of them back with the open tools and ends
with a README in that folder. The README lists every view with the commit that
wrote it, whether the working tree was clean at the time, and the layout run that
it comes from. The crossing-skew table and the power figures are the documents
Napier-TSQ crossing skew and Napier-TSQ power figures. ``make crossing-table``
writes the first from the clock report, and ``make power-table`` writes the second
from the power windows, after ``make signoff`` has run both on the final layout.
Each names the run and the commit of the layout that it measured. The figures of
this section come from the hand-off of the layout of run release-1.0 that the run
record Hand-off views that stand alone describes.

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
     - outline, signal pins on their edges and layers, obstructions over the die
       on M1 to M7, and the supply pins VDD and VSS on every M8 and M9 strap. M8
       and M9 carry nothing else, so the chip can route between the straps. The
       obstruction of a pin's own layer leaves a channel from the pin to its edge
       (see below).
   * - ``napier_tsq_SS.lib``, ``napier_tsq_FF.lib``
     - timing model of the functional mode at each corner, written in a session with
       that corner alone, from the functional constraints without the input driving
       cell and without the derates. The chip applies its own derates and
       uncertainty to the model. ``pkt_clk`` and ``trig_clk`` have arcs from
       ``clk_fast`` with the latency of each edge at the 4 fF budget load.
   * - ``napier_tsq_shift_SS.lib``, ``napier_tsq_shift_FF.lib``
     - timing model of the shift mode at each corner, written in the same way from
       the shift constraints. Every port is timed against ``scan_clk``.
   * - ``napier_tsq.v``
     - the routed netlist, scan chains included, without fill, decap and tap cells
   * - ``napier_tsq_physical.v``
     - the same netlist with the fill, decap and tap cells and the supply pins
   * - ``napier_tsq.spef``
     - the sign-off run's extracted parasitics, one set for both corners, since
       the kit's extraction rules have one corner
   * - ``napier_tsq_func_SS.sdc``, ``napier_tsq_func_FF.sdc``,
       ``napier_tsq_shift_SS.sdc``, ``napier_tsq_shift_FF.sdc``
     - constraints of the functional and shift modes at each corner, which stand
       alone: every value is a plain number and every budget names its reference
       register's clock pin
   * - crossing-skew table
     - each crossing between clock trees, its register pairs and the worst skew
       at SS, TT and FF in both modes, with the insertion delay and skew of each
       domain
   * - power figures
     - full-load and idle power of the SRAMs, the standard cells and each clock
       tree, with the idle ratio, all estimates

The project's constraints set the reference of each port budget by a procedure of
the sign-off installation, which picks the register nearest the mean clock
arrival from the timed tree. The stand-alone constraints are written by the timer
after it has read the project's constraints on the routed netlist and parasitics,
one file for each mode and corner, each in a session with that corner alone, as
sign-off times each corner. Each budget names the clock pin of the register that
the project's constraints pick at that corner (``-reference_pin`` of
``set_input_delay`` and ``set_output_delay``). Up to release 1.2 one file per mode
was written with SS and FF loaded together. In run release-1.2 that session took
another reference register for the shift budgets than SS alone does, and the shift
constraints at SS were 2.3 ps off the project's.

A pin channel is the pin's shape widened on each side, and extended inward, by the
layer's minimum spacing (0.024 um on M4 and M5), and carried out to the die edge.
Each channel is therefore 0.072 um wide. The obstruction of that layer is written
as rectangles around the channels. Between the channels of pins two tracks apart,
as the packet pins are, a 0.024 um strip of obstruction remains. Only the pin's
own layer is opened, so the chip reaches each pin from outside the block on the
pin's layer and track. The block routes other nets on the tracks beside its pins,
up to the die edge, so the channels cannot be widened to the 0.072 um spacing that
a wide shape needs. The M4 and M5 obstructions therefore carry
``DESIGNRULEWIDTH 0.024``, so that the chip's router applies the minimum-width
spacing to them.

The views are written from the layout in ``HANDOFF_SOURCE`` (by default
``build/napier_tsq/final``, which holds the routed database, DEF and GDS) into
``HANDOFF``, and read back into ``HANDOFF_CHECK``. ``HANDOFF_LAYOUT_RUN`` names the
layout run in the README. For the final layout the parasitics are those of the
sign-off run (``build/signoff/napier_tsq/parasitics/SS.spef``). For a layout from
elsewhere they are copied from the file that ``HANDOFF_PARASITICS`` names, or else
extracted from the source database without the sign-off's via resistances. The
hand-off scripts are in ``handoff/``, outside the layout stages' inputs, so a
change to them does not start a new layout. Through the top Makefile, ``make handoff`` first brings
the final layout up to date. To take an existing layout as it is, mark its files
as old::

   make handoff -o build/napier_tsq/final/napier_tsq.odb \
     -o build/napier_tsq/final/napier_tsq.def -o build/napier_tsq/final/napier_tsq.gds

A layout made elsewhere needs no stage rule::

   make handoff HANDOFF_SOURCE=build/other/final HANDOFF=build/other/handoff \
     HANDOFF_CHECK=build/other/handoff_check HANDOFF_LAYOUT_RUN="..."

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
       obstructed, and every port of the wrapper reaches a pin. Every signal pin
       touches the die edge, and no obstruction of its layer lies within its
       channel to that edge.
   * - wrapper route
     - The router places the abstract in the middle of a die 2 um larger on every
       side and, for each signal pin, a port of the same shape and layer at the
       wrapper's edge opposite the pin. Global and detailed routing on M2 to M7
       must leave no net unrouted, no wiring fault (open or dead end) and no
       violation. The router does not count a wire that ends on a pin under an
       obstruction as a violation, so every routed wire must also keep the
       layer's spacing from the obstructions of its pin's layer.
   * - channels in the layout
     - KLayout's Python reads the GDS, the DEF's pins and the abstract's
       obstructions. Every piece of the layout's metal on M4 and M5 inside the
       area that the abstract leaves open must touch a pin of that layer, so
       that no other net of the block lies in a channel.
   * - timing models
     - The timer reads each model in the wrapper, and the routed netlist with the
       parasitics at the same corner, both with the mode's clocks and case
       analysis but without port budgets, derates and uncertainty. In the
       functional mode, for every port of the west probe, the east links, the
       packet port, the trigger bits and ``rst_fast_n`` it measures setup and
       hold, or the latest and earliest output, against the ``clk_fast`` edge at
       the block's pin, and for ``pkt_clk`` and ``trig_clk`` their latency. The
       packet and trigger figures are also taken against the forwarded clock at
       its pin. In the shift mode it measures ``scan_in``, ``scan_out`` and
       ``scan_en`` against the ``scan_clk`` edge at the block's pin. The model may
       differ from the block by 5 ps at most at any port. The side-by-side tables
       of all four models are ``timing_table.txt``.
   * - constraints
     - For each mode at SS and at FF, the timer reads the routed netlist and the
       parasitics twice, once with the project's constraints and once with the
       stand-alone ones, which must contain no ``source``, ``proc`` or
       ``package`` line. The worst setup and hold slack through every input and
       output port must agree within 1 ps, and a port checked on one side only
       fails. The side-by-side tables are ``sdc_table_MODE_CORNER.txt``.
   * - netlist and SPEF
     - The timer reads the netlist with the SS libraries and links every instance
       to a library cell. The SPEF annotates every driven net (the tie cells'
       nets may go without, since their pins join by abutment). The stand-alone
       constraints of each mode at SS then run without error, and
       ``check_setup`` finds no loop, no bad generated clock and no endpoint
       without a clock check, apart from the forwarded clock ports, pins held by
       a tie cell, pins that a ``set_max_delay`` bounds, and the gate enables
       that the session leaves open.
   * - GDS
     - KLayout's Python finds ``napier_tsq`` as the only top cell, with an outline
       equal to the DEF's die area.

The hand-off of the layout of run release-1.0 passed every check (run record
Hand-off views that stand alone). The stand-alone constraints
gave every port's slack within 0.47 ps of the project's constraints in both modes
at SS and FF. The functional models agreed with the block within 1.4 ps at SS and
0.5 ps at FF, and the shift models within 1.0 ps and 0.9 ps. The wrapper routed
472 nets with 948 um of wire, all on M4 and M5, without a via or a violation.
The open areas of M4 and M5 held 472 pieces of the layout's metal, one on each
pin.

The hand-off of release 1.1, from the ECO layout of run release-1.1 at commit
c1f63b3 with a clean tree, passed every check as well (run record Release 1.1). The
stand-alone constraints gave every port's slack within 0.96 ps of the project's
constraints in both modes at SS and FF. The functional models agreed with the block
within 1.2 ps at SS and 0.4 ps at FF, and the shift models within 0.8 ps at both.
The LEF showed a clear channel from each of the 472 signal pins to its edge, and
the wrapper routed to every pin with no violation.

The hand-off of release 1.2, from the layout of run release-1.2c with every view
written at commit e04e14d and a clean tree, passed every check (run record Release
1.2 from the hand-off fix). The stand-alone constraints, one file per mode and
corner, gave every port's slack within 0.01 ps of the project's constraints in both
modes at SS and FF. The functional models agreed with the block within 1.1 ps at SS
and 0.6 ps at FF, and the shift models within 0.6 ps and 0.5 ps.

The hand-off of release 1.5, from the layout of run release-1.5 with every view
written at commit 1f4c250 and a clean tree, passed every check. The stand-alone
constraints gave every port's slack within 0.01 ps of the project's constraints in
both modes at SS and FF. The functional models agreed with the block within 1.2 ps
at SS and 0.4 ps at FF, and the shift models within 1.1 ps and 0.7 ps. The netlist
with the SPEF timed setup at +54.6 ps (functional) and +589.5 ps (shift), and hold
at +29.4 ps, at SS.

The timer passes no edge through a clock gate whose enable or test enable is held
high, so the flat sessions of both checks leave each gate's test enable and any
tied enable open, as the clock report does. Without that, the divided clocks lose
the latency of their root, and in shift mode every gated register is unclocked.

``make test-handoff-check``, which CI runs, takes each check to its bad case in
``tests/cases`` (``handoff_*``) and passes only when the check fails with the expected message: a
LEF without the pin ``trig_out``, a LEF whose M5 obstruction covers the pin
``trig_in`` (for the LEF check and for the wrapper route), a Liberty model without
the port ``trig_out``, model figures 12 ps over the block's in hold, a netlist with
an unknown cell, a layout whose top cell has another name, a layout with another
net's M5 wire 36 nm beside ``clk_fast`` inside its channel, stand-alone
constraints of a three-register design with one input budget 20 ps larger than
its project constraints give, and those project constraints offered as
stand-alone ones.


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
     - 1 for the whole test session. It selects ``scan_clk`` at the root mux and
       holds every clock gate open, so ``scan_clk`` reaches every tree undivided
       through the same cells as ``clk_fast`` in function. 0 in function.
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

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. After the floorplan the flow
replaces every flop by its scan twin, except the reset synchronizers, and after
global placement it stitches the chains by location, with the flops of each clock
tree together in 10 um bands across the die. Once the clock trees are built, and
before any hold repair, it links the chains again along the trees. Each tree is
walked depth first, with the branch of latest mean clock arrival first under every
clock cell, and the flops of one leaf follow each other by the shortest step. A flop
then feeds a flop of its own leaf or one whose clock arrives no later, and such a
hop needs no hold delay in either mode. The trees keep the same order and the chains
the same lengths, so the lockup latches stay on the same chains. The 16 chains
differ by one flop at most. In the routed netlist of run release-1.0 19,329 scan
flops form one chain of 1,209 and fifteen of 1,208. Only the six flops of the two
reset synchronizers are left out, since the flop swap keeps every flop under
``u_resets/u_*_sync`` as a plain flop. They are ``u_resets/u_half_sync/stage_q[0]``
to ``stage_q[2]`` and ``u_resets/u_qtr_sync/stage_q[0]`` to ``stage_q[2]``. Shift
neither loads nor reads them, so a fault in these flops or on the reset pins' paths
into them is not observable through the chains.

The stitching step keeps the first stage of a synchronizer wrapper (a flop named
``*_sync/stage_q[0]``) from being the last flop of a chain. Only the reset
synchronizers use the wrapper, and they stay out of the chains, so the rule moves no
flop today. Up to release 1.1 it matched every ``/stage_q[0]`` and so also
``u_bridge/stage_q[0]``, bit 0 of the program-line staging register in the clk_qtr
bridge. From release 1.2 that flop takes its place in its chain like any other.

Where a chain passes from one clock tree to another, a lockup latch
(DLLx1_ASAP7_75t_L, named ``scan_lockup_*``) on the launching flop's clock passes
the data only while that clock is low, which gives the next tree half a period of
hold margin. The netlist of run release-1.0 has four, on chains 0, 1, 11 and 14.
Each scan flop feeds the next from its inverting output, so a chain inverts the
shifted data when it holds an odd number of inversions. The order and polarity of
each chain are read from the routed netlist, as the project's scan shift
simulation does. That simulation shifted through all 16 chains of the routed
netlist of run release-1.0.

The shift mode is timed at 100 MHz with a setup uncertainty of 300 ps and a hold
uncertainty of 10 ps. ``scan_en``, ``scan_in``, the resets and the functional
inputs arrive at most 4,000 ps (40% of the period) after the rising edge of
``scan_clk`` at the registers, and the receiver of every output takes 4,000 ps
before the next edge, with minimum budgets of 0. In run release-1.0 the shift
mode had 564.3 ps of setup slack at SS, and hold was met with 7.9 ps at FF and
29.8 ps at SS over both modes.

The timing models of the shift mode give ``scan_in``, ``scan_out`` and ``scan_en``
against ``scan_clk`` at the block's pin. On the layout of run release-1.0 at SS,
``scan_in`` may arrive up to 133.0 ps after the edge (setup -133.0 ps) and must be
held for 290.5 ps, ``scan_en`` has a setup time of 531.6 ps and a hold time of
277.6 ps, and ``scan_out`` changes 518.4 to 645.2 ps after the edge. At FF the
figures are -68.1 / 171.6 ps, 223.1 / 176.9 ps and 306.4 to 387.4 ps.



Spare cells and metal-only changes
----------------------------------

From release 1.3 on, the block carries clusters of spare cells, so that a fix can be
made in the metal layers alone. The counts below are those of release 1.5, which has
73 clusters. Each cluster holds the spares below and one
TIELOx1 that holds all their inputs at 0. The outputs are open, the spare flops have
no clock, and no spare is on a scan chain until a change takes it. They cost leakage
only.

.. list-table::
   :header-rows: 1
   :widths: 14 28 14 14

   * - kind
     - cell
     - per cluster
     - in all
   * - sdfh
     - SDFHx1_ASAP7_75t_L
     - 2
     - 146
   * - nand2, nor2
     - NAND2xp5, NOR2xp33 (L)
     - 2 each
     - 146 each
   * - aoi21, oai21
     - AOI21xp5, OAI21xp5 (L)
     - 1 each
     - 73 each
   * - xor2, xnor2
     - XOR2xp5, XNOR2xp5 (L)
     - 1 each
     - 73 each
   * - ao22
     - AO22x1 (L)
     - 1
     - 73
   * - inv, buf
     - INVx1, BUFx2 (L)
     - 2, 1
     - 146, 73
   * - hb
     - HB1xp67 (L)
     - 2
     - 146
   * - tiehi, tielo
     - TIEHIx1, TIELOx1 (L)
     - 1 each
     - 73 each

Thirteen clusters stand at the register centres of the units where late changes
are likeliest: the receiver and transmitter of each link (east edge, x 220 to 224 um,
y 46 to 95 um), the configuration registers (188, 82), the packet port (113, 177),
the step counters (212, 78) and the four sequencers (181 to 194, 156 to 192). The
other 60 cover the rest of the block, so that every register lies within 40 um of a
free spare of every kind. ``make spare-report`` lists the spares by kind and the
farthest register from each kind. Spares are named ``spare_C_UNIT_KIND_N``.

A metal-only change keeps every cell, fill included, in its place. It moves pins
of spares and of base cells onto other nets, and only the nets whose pins changed are
routed again, with every other net held as it is (Napier-TSQ design, section
Metal-only procedure). The release 1.4 change differed from release 1.3 in the GDS
layers M2 to M7 and V1 to V6 alone, by a layer-by-layer comparison of the two GDS
files. Release 1.5 is laid out anew from synthesis, so it takes a full mask set. Its
layers were not compared with those of release 1.4.

SRAM views
----------

The program memories (fakeram7_64x256, four) and the capture memories
(fakeram_256x64, sixteen) have abstract views with typical timing only, which serve
every corner. The GDS holds them as empty cells, and their layout is not part of
the hand-off. Their timing is derated by 10% each way in the constraints, and the
timing models are written without that derate, as without the others. Every figure
that rests on these views is an estimate. That covers the paths into and out of
the memories, the clock arrival at their pins, and the power and IR drop figures.
In run release-1.0 the memories took 86.0 mW of the 106.2 mW of the workload's
full-load window, both estimates.


Not checked
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - physical netlist
     - Written but not read back.
   * - chip-level routing
     - Only a one-block wrapper is routed, with each port straight opposite its
       pin. No route from the chip's own placement of the block was tried. The
       router accepts a wire that ends on a pin under an obstruction, so the
       wrapper route shows reachability only together with the check of the
       wires' spacing to the obstructions.
   * - pin layer obstructions
     - The M4 and M5 obstructions are given the minimum width for the spacing
       rules, which holds only where the block's metal near the channels is of
       the minimum width. On the layout of run release-1.0 a one-off measurement
       of the GDS found no wider metal within 0.072 um of a channel. No check
       repeats that for another layout.
   * - parasitics
     - One extraction serves both corners, because the kit's extraction rules
       have one corner.
   * - constraints views
     - The chip's timer must read each corner's file at that corner. The views
       were compared at SS and FF only, and in the timer of the open tools only.
   * - shift mode at the chip
     - The shift models are compared with the block at the scan ports only. The
       functional ports also have shift arcs in them, which were not compared.
   * - power grid
     - Static IR drop only, within the block and from the feed points. No
       dynamic drop, electromigration or drop in the chip's grid was analysed.
   * - antenna
     - The sign-off command reported its antenna check as not applicable in
       run release-1.0, since the kit has no antenna rules.
   * - scan
     - No test patterns, no capture-mode timing and no chain description file
       are delivered. The chain order comes from the netlist.
   * - SRAMs
     - Typical-only abstract views, so their timing and power figures are
       estimates (section SRAM views).
