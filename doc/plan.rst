Napier-TSQ design
=================

Napier-TSQ is the cross-device trigger sequencer of the emulation debug chip, built
as one flat ASAP7 block, ``napier_tsq``, at 1.2 GHz (SS, 0.63 V, 100 C). Each debug
chip carries one, and up to four chips form a trigger group. In each trigger step,
one clk_qtr cycle, four sequencers advance on a 256-bit condition vector that the
whole group applies in the same step.

Probe beats of 256 bits arrive on clk_fast and are paired into 512-bit samples on
clk_half. Every condition unit sees one sample per clk_half cycle. Each unit is a
masked two-bound 32-bit comparator on a selected lane and a saturating 32-bit event
counter, and 64 programmable selects turn the unit bits into 64 local condition bits
per step. Three virtual-wire links carry these bits to the partner chips in four
16-bit beats per step and bring back theirs. The exchange assembles the group vector
from the four 64-bit slots, aligned to one programmed group latency, and each
sequencer makes one transition per clk_qtr cycle without stalls. A capture ring
stores eight selected lanes of every sample in sixteen SRAMs, and a 32-bit packet
port carries configuration and capture readout.

What is seen at the ports and registers is specified in the Napier-TSQ interface
document. This document covers the structure behind it, the clocking, the floorplan
and the power grid.


Units
-----

The number of condition units is the top-level parameter ``NUM_COND``, 32 as
planned and 16 to 40 as accepted. It is set after the first synthesis to bring the
synthesized cell count nearest 85,000. The local vector stays 64 bits for any value.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - instance
     - module
     - clock
     - contents
   * - u_clocks
     - tsq_clock_control
     - clk_fast root and leaves
     - root mux, dividing root gates, forwarded clock gates and drivers,
       gate-enable register, phase counter and flags
   * - u_resets
     - tsq_reset_control
     - each domain
     - one synchronizer per reset and domain, early port resets
   * - u_ingress
     - tsq_probe_ingress
     - clk_fast probe, clk_half data
     - input registers, low-half hold, 512-bit sample register, validity
   * - g_cond[i].u_cond
     - tsq_condition_unit
     - clk_half data and control
     - shadow and active configuration, 16:1 lane select, mask and bounds, event
       counter and threshold
   * - u_local
     - tsq_local_select
     - clk_half data
     - step combine, 64 selects, local select register
   * - g_link[k].u_link_tx
     - tsq_link_tx
     - clk_fast
     - frame register, four-beat serializer, output registers, training frame
   * - g_link[k].u_link_rx
     - tsq_link_rx
     - clk_fast
     - input registers, deserializer, frame hold, alignment status
   * - u_exchange
     - tsq_exchange
     - clk_qtr
     - local delay line, slot placement, four copies of the vector register
   * - g_seq[j].u_seq
     - tsq_sequencer
     - clk_qtr
     - state register, eight 256:1 literal selectors, two branches, actions, and
       u_program (fakeram7_64x256)
   * - u_trigger
     - tsq_trigger_out
     - clk_qtr
     - trigger and capture trigger OR, ``trig_out`` and ``trig_in`` registers
   * - u_capture
     - tsq_capture
     - clk_half data
     - eight 16:1 lane selects, pointers and trigger position, and
       g_bank[b].g_macro[m].u_mem (fakeram_256x64)
   * - u_packet
     - tsq_packet_port
     - clk_half control
     - framing, decode, permission, responses, write strobes, request bridge to
       clk_qtr
   * - u_config
     - tsq_config_regs
     - clk_half control
     - global registers

SRAMs, clock gates, clock muxes, clock buffers and synchronizers are instantiated
through the wrappers tsq_program_ram, tsq_capture_ram, tsq_clock_gate,
tsq_clock_mux, tsq_clock_buffer and tsq_reset_sync.

Each sequencer has its own copy of the vector register, because its two branches
hold eight 256:1 literal selectors and the four sequencers together hold the 32
selectors that the vector fans into. The fan-out of the 512-bit sample into the
condition units is buffered inside the lane-select stage.


Pipeline and latencies
----------------------

The stages below give the budget of the two fixed latencies. The edge at which each
stage loads is given in the Napier-TSQ interface document, section Latencies. No
clk_half stage can be added to either path without taking one out.

.. list-table:: Probe beat to east pins (worst case, low beat of the first sample of a step)
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - clock
     - clk_fast cycles
   * - input register, low-half hold, sample register
     - clk_fast, clk_half
     - 3
   * - lane select register
     - clk_half
     - 2
   * - mask and bounds, match register
     - clk_half
     - 2
   * - second sample of the step
     - clk_half
     - 2
   * - step combine, counter threshold, local select register
     - clk_half
     - 2
   * - transmit frame register
     - clk_fast
     - 1
   * - output register, four beats
     - clk_fast
     - 4
   * - total, against the specification's 17
     -
     - 16

.. list-table:: Remote beat to sequencer state
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - clock
     - clk_fast cycles
   * - input register
     - clk_fast
     - 1
   * - three further beats
     - clk_fast
     - 3
   * - frame hold
     - clk_fast
     - 1
   * - wait for the next step boundary, vector register
     - clk_qtr
     - 1 + (4⌈L/4⌉ − L)
   * - sequencer transition
     - clk_qtr
     - 4
   * - total, against the specification's 14 plus the alignment
     -
     - 10 + (4⌈L/4⌉ − L)

The local bits are delayed by D = 2 + ⌈L/4⌉ steps in the local delay line, so that
they reach the vector register with the partners' bits of the same step. The delay
line has nine stages for L up to 31. The sequencer reads its program memory with the
next-state value, so the word of the new state is at the macro output one
clock-to-output after each clk_qtr edge, and the literal selectors and branch logic
take the rest of the 3,333 ps cycle.

The capture path takes the sample register into a lane-select register on the next
clk_half edge and writes the bank on the edge after that. The capture macros sit on
the south edge, so the second stage carries the distance from the sample register.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 20 15

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - mode
   * - clk_fast
     - port ``clk_fast``, chip PLL
     - 833.3 ps
     - 25 ps / 10 ps
     - func
   * - clk_half
     - divide-by-2 of clk_fast
     - 1666.7 ps
     - 50 ps / 10 ps
     - func
   * - clk_qtr
     - divide-by-4 of clk_fast
     - 3333.3 ps
     - 100 ps / 10 ps
     - func
   * - scan_clk
     - port ``scan_clk``, test controller
     - 10 ns
     - 300 ps / 10 ps
     - shift

Setup uncertainty is 3% of the period, and each crossing is timed with the
uncertainty of its capture clock. Every clock that the constraints create, generated
and forwarded clocks included, has a name that starts with one of these four.

Clock structure
~~~~~~~~~~~~~~~

The slow domains are divided rather than enabled, to save clock tree power. Each
divided clock is made by a clock gate on the clk_fast root that passes one clk_fast
pulse in two (clk_half) or four (clk_qtr), so no register output carries a clock and
every tree starts with the same cells: the port buffer, the root mux and one gate. The
clock controller sits at the die centre and holds only the following cells at the
clk_fast root:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - instance in u_clocks
     - function
   * - u_fast_mux
     - selects ``clk_fast`` (func) or ``scan_clk`` (``test_mode`` = 1) as the
       clk_fast root
   * - u_probe_gate
     - clk_fast probe ingress, enable probe_run
   * - u_half_ctrl_gate
     - clk_half control branch, enabled in phases 1 and 3
   * - u_half_data_gate
     - clk_half data branch, enabled in phases 1 and 3 with half_run or the
       clk_half reset
   * - u_qtr_gate
     - clk_qtr branch, enabled in phase 3 with qtr_run or the clk_qtr reset

The enables come from the two-bit phase counter on clk_fast leaves. A gate whose
enable is set in the cycle before a clk_fast rising edge passes the pulse that starts
at that edge, so clk_half rises at the start of phases 0 and 2 and clk_qtr at the
start of phase 0, together with clk_half. While the divider is stopped under
``rst_fast_n`` the counter rests in phase 3 and no enable is set, and on release both
divided clocks first rise at the same edge. The divided clocks keep their rising
edges on clk_fast rising edges, and their high phase is that of clk_fast, 416.7 ps.
No register or SRAM uses a falling edge, and the clock-gating checks of the nested
gates are made at the rising edge, so the short high phase only has to meet the
pulse-width limits of the cells (below 100 ps at SS). The generated clocks are
defined on the gate outputs from the edges of clk_fast (edges 1, 2 and 5 for
clk_half, 1, 2 and 9 for clk_qtr).

The test enable of each gate is ``test_mode``, so shifted data can never close a
tree. In shift ``test_mode`` also selects ``scan_clk`` at the root mux, and every
gate then passes it undivided, through the same cells as in func.

``pkt_clk`` and ``trig_clk`` leave through a gate and a buffer each, hung on a leaf
of the clk_half control tree and of the clk_qtr tree. They are generated clocks on
their output ports, with the same short high phase, and the north ports are timed
against their rising edges. The forwarded gates close under ``rst_fast_n`` from the
registered pin, so the pin's path ends at the clock controller's registers.

Every crossing among clk_fast, clk_half and clk_qtr is timed as synchronous, with no
false path, clock group or multicycle path. A path from a divided clock into
clk_fast therefore has one 833 ps period. Phase flags come from the same phase
counter and are registered in each domain. Every pulse that crosses between clocks is
qualified by these flags in the receiving domain, so that it is taken once.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - interface
     - direction
     - launch and capture
   * - probe input registers into the sample register
     - clk_fast to clk_half
     - u_ingress
   * - local select register into the transmit frame registers
     - clk_half to clk_fast
     - u_local, g_link[k].u_link_tx
   * - local select register into the local delay line
     - clk_half to clk_qtr
     - u_local, u_exchange
   * - frame holds into the vector registers
     - clk_fast to clk_qtr
     - g_link[k].u_link_rx, u_exchange
   * - local-live flag into the delay line
     - clk_fast to clk_qtr
     - u_clocks, u_exchange
   * - ``trig_in`` register into the local selects
     - clk_qtr to clk_half
     - u_trigger, u_local
   * - capture trigger into the capture ring
     - clk_qtr to clk_half
     - u_trigger, u_capture
   * - request bridge, both directions
     - clk_half and clk_qtr
     - u_packet, g_seq[j].u_seq
   * - link configuration and status
     - clk_half and clk_fast
     - u_config, g_link[k]
   * - gate-enable write and gate state
     - clk_half and clk_fast
     - u_config, u_clocks
   * - phase flags
     - clk_fast to each domain
     - u_clocks, every flag register

Insertion delay
~~~~~~~~~~~~~~~

Every tree starts at the root mux, and the divided trees and the probe tree one root
gate later (about 35 ps at the slow corner). The clock control branch of clk_half
carries the nested gates of the configuration registers and is the deepest tree, so
the other trees are padded to meet it. The budget, at the slow corner and from the
``clk_fast`` port, is:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - leaves
     - arrival
   * - clk_fast registers, the probe tree's included
     - at most 380 ps
   * - divided registers that launch or capture a crossing
     - within 60 ps of the register at the other end, at most 440 ps
   * - other divided registers and the macros
     - at most 450 ps
   * - skew within each domain, and between the two registers of any crossing,
       clk_half to clk_qtr included
     - at most 60 ps, in both modes and at both corners

The clk_fast window was 340 to 380 ps while the divided trees started a divider and
a bypass mux later than clk_fast, so that the padding of clk_fast stayed bounded.
Every tree now starts at the same root, the crossings' 60 ps bound the padding, and
only the specification's 380 ps remains.

The root gates are taken off the root net while the trees are built, so that the tree
builder makes a tree for each gate and one for the clk_fast registers alone, rather
than one tree balanced through every gate to the deepest gated branch. The trunks run
on M5 and M6 with strong buffers. The fast mux, the root gates, the port buffer and
the divided trees take SLVT cells. Each SRAM clock pin has a leaf buffer of its own
beside the pin. After the trees are built, a scripted step measures the register
pairs of each crossing and adds delay buffers on the trunk of the early side, so
that the middle of each crossing's spread comes to zero. The probe tree leads the
data tree by 10 ps. The insertion delay, the skew within each domain and the
crossing-skew table (each crossing between two trees, its register pairs, and the
worst launch-to-capture skew at every corner in both modes) are measured by the
project's own scripts. The figures are recorded in the run table.


Gating and idle
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - branch
     - root gate enable
     - runs in idle
   * - clk_fast, clock controller
     - none
     - yes
   * - clk_fast, links
     - none, once-per-step registers gated by beat phase
     - yes
   * - clk_fast, probe ingress
     - probe_run
     - no
   * - clk_half control (packet port, configuration, ``pkt_clk``)
     - phase only
     - yes, without traffic
   * - clk_half data (sample path, condition units, local select, capture)
     - half_run, or the clk_half reset
     - no
   * - clk_qtr (exchange, sequencers, program memories, triggers, ``trig_clk``)
     - qtr_run, or the clk_qtr reset
     - no

Idle means links up and all else stopped, and idle standard-cell power must be at
most 15% of full load. The gate-enable register sits on clk_fast leaves, is written
over the packet port and is open after reset. A write changes all three enables at
one step boundary. The control branch reaches every configuration register, so it
is gated below its root as well. One gate in front of all condition units opens for
a write to any unit, a commit under way in any unit, or the clk_half reset. Behind it
each unit has a unit gate, open for a write to the unit, its own commit or the reset,
and behind that one gate for each group of registers that loads together. The local
select registers have one gate, open for a write or the reset. The bridge's staged
program words have a gate for all words and one for each word. The configuration
registers and the capture configuration each have one gate, open for a write or the
reset. The packet port runs only its input valid register, ``pkt_in_ready`` and one
reset flag at every edge; its data register has a gate that opens for a word taken,
and its request logic and output registers one that opens while a request is under
way (section Release 1.2). These gates are instantiated, since synthesis infers no
gate behind an instantiated one. The other control registers are gated by synthesis
from their enables.

On clk_fast, each link receiver keeps one beat register per phase, loaded in that
phase, so that only its input register loads at every edge, and the probe pins are
held low by ``probe_run`` on their way to the stopped input registers.
A request that needs a stopped branch is refused with STOPPED and never waits on a
stopped clock. One step-aligned local-live flag on clk_fast zeroes the local bits
of a step in the transmit frames and in the block's own slot when the data branch did
not run, and the ingress marks a sample invalid unless the probe branch ran for both
beats.

Full-load power and idle power are taken from the workload run of the testbench
(its measured window and its idle phase), with the macros at the figures of the
section Power grid. Both rest on abstract SRAM views and are estimates.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - reset
     - kind
     - clears
   * - rst_fast_n
     - synchronous, registered at the pin on clk_fast with a 420 ps budget
     - the whole block, through the divided domains' synchronizers
   * - rst_half_n
     - asynchronous, three-stage synchronizer on the clk_half control branch
     - packet port, configuration registers, condition units, local select,
       capture ring
   * - rst_qtr_n
     - asynchronous, three stages on the clk_half control branch, then two on
       clk_qtr
     - exchange, sequencers, trigger registers. The program memories keep their
       contents.

The minimum lengths and the behaviour at the ports are given in the Napier-TSQ
interface document, section Resets. The logic uses synchronous resets, so every
functional flop can be a scan flop. The synchronizers of the divided domains are
clocked by the clk_half control branch, which runs in idle, and a synchronized
reset holds its branch gate open, so a reset applied in idle still clears the
logic behind a closed gate. The clk_qtr gate opens on the clk_half stage output,
one clk_qtr edge or two before the clk_qtr stages assert the logic reset. A
clk_fast flag in the clock control, taken at the odd edge before each clk_qtr edge
from the gate setting of the step and the gate hold, marks an edge that the gate
passes only for the reset, and the clk_qtr logic reset is the OR of that flag and
the last clk_qtr stage. With qtr_run at 0 the clk_qtr logic is therefore in reset at
every edge that passes, and makes no transition on its held vector. The flag
reaches the clk_qtr registers within one clk_fast period, and changes only at odd
edges, where no divided clock rises. ``trig_clk`` stays closed while qtr_run is 0,
so the network sees none of these edges.

Each synchronizer has an early output one stage ahead of the logic reset. Under
``rst_fast_n`` the clk_qtr port registers are also cleared from a clk_fast hold
flag, which is settled during the reset, so ``trig_out`` is 0 from edge 4 after the
release even when the divided clocks never ran before it. The port
registers (``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_last``, ``pkt_out_data``,
``trig_out``) are ordinary synchronous-reset flops cleared from it, so they change
only at their own clock edges and are low one edge before the logic enters reset.
Under ``rst_fast_n`` the forwarded clocks ``pkt_clk`` and ``trig_clk`` stop after
the first clk_fast edge that samples the pin low, through a clock gate in front of
each forwarding buffer. The gate's enable is the registered pin and a run flag,
which the release count sets at edge 7, so both first rise again at edge 8 after
the release. The ``trig_clk`` gate also takes qtr_run. The port
registers are cleared by the divided resets at edges 4 and 6, so after the release
the network never sees an edge at which they hold a value from before the reset.
At power-up every register is unknown until the first clk_fast edge, so the
forwarded clocks may rise once at that edge with the port registers at their
power-up values, and not again until edge 8 after the release. The capture ring
runs on through the drain, so the ingress valid flags take the registered pin as
well as the clk_fast reset, and no beat sampled after edge R forms a stored sample.

The clk_qtr side of the request bridge completes an access within two clk_qtr
cycles of taking it. The minimum length of ``rst_half_n`` with the synchronizer's
three release edges covers this, so a completion of an access cut by the reset
never reaches a new request.


Floorplan
---------

The floorplan follows the data flow from west to east. The probe enters on the west
edge, the condition units lie west and centre, the links on the east edge, and the
macros at the edges with their pins facing the logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - place
   * - capture memories
     - two rows of eight along the south edge, in mirrored pairs whose pins share a
       channel, split at the die centre by the clock channel
   * - capture logic
     - north of the capture rows
   * - program memories
     - a 2 x 2 group at the north-east corner, both columns facing one channel
   * - sequencers, exchange
     - west and south of the program group
   * - condition units
     - west and centre, fed from the west
   * - probe ingress
     - a strip along the west edge
   * - links
     - a strip along the east edge, between the program group and the capture rows
   * - packet port
     - north edge, west of centre, above the configuration registers
   * - trigger pins and registers
     - north edge, just west of the program group
   * - clock controller
     - die centre

Macros
~~~~~~

Both macros have all their signal pins on the west edge on M4, power pins on M4
across their width, and obstructions on M1 to M4 only, so M5 to M7 route over them.
Their views are typical-only, so their timing is derated by 10%. Each macro input
needs a hold buffer, 2,240 in all (4 x 264 program inputs and 16 x 74 capture
inputs), and these are placed in the pin channels.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - macro
     - count
     - size (um)
     - placement and orientation
   * - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - two columns of two at the north-east corner. The west column is mirrored
       (MY) and the east column is not (R0), so all pins face a 17.28 um channel
       between them that opens south towards the sequencers.
   * - fakeram_256x64
     - 16
     - 16.72 x 42.00
     - two abutting rows on the south core edge. Each row has two pairs west and
       two pairs east of a 10.80 um clock channel at the die centre. In each pair
       the west macro is mirrored (MY) and the east macro is not (R0), with a
       12.96 um pin channel between them, and pairs stand back to back. One bank
       of four macros is one half row.

Main sizes
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - program macro area, 4 x 33.25 x 46.80
     - 6,224.40 um²
   * - capture macro area, 16 x 16.72 x 42.00
     - 11,235.84 um²
   * - macro area
     - 17,460.24 um²
   * - standard-cell and tap area, A\ :sub:`cells`
     - to be measured, cells by the first synthesis run and taps by its floorplan
   * - core area at 62% utilization
     - (A\ :sub:`cells` + 17,460.24) / 0.62
   * - capture row width, 8 x 16.72 + 4 x 12.96 + 10.80
     - 196.40 um
   * - least core width, row plus two 14.00 um side strips, on the 0.432 um grid
     - 224.64 um
   * - program group, 2 x 33.25 + 17.28 by 2 x 46.80
     - 83.78 x 93.60 um
   * - capture rows, height
     - 84.00 um
   * - east edge left for the links
     - core height − 177.60 um
   * - core to die margin
     - 4.32 um
   * - macro halo for rows and taps
     - 1.08 um

The core is near square, at 62% utilization with cells, taps and macros counted,
and its width is at least 224.64 um because of the capture rows. The side strips
beside the rows are at least 14 um wide so that their rows are wide enough to carry
tap cells. With that width the aspect limit of 1.3 holds for any A\ :sub:`cells`
above 6,607 um², and the core becomes square for A\ :sub:`cells` above
13,827 um². For orientation, 12,500 um² of cells and taps would give a core of
224.64 x 215.1 um, aspect 1.04, and leave 37.5 um of the east edge for the links.
The outline is fixed from the measured area at the first synthesis and frozen after
the trial tree.

The x coordinates of the outline lie on a 0.432 um grid (whole tap pitches of sites
and tracks) and the y coordinates on a 2.16 um grid (whole pairs of rows and
tracks). The taps are placed every 25 um along each row. During global placement the
pin channels are limited to 30% density, so that the hold buffers still find room
there after the clock tree.

Pins and routing
~~~~~~~~~~~~~~~~

East and west pins are on the horizontal layer M4, north and south pins on the
vertical layer M5. Signal routing uses M2 to M7 (M1 inside the cells)
and the clock trees M4 to M7. The pin groups are listed in the Napier-TSQ
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - pins
   * - west
     - ``probe_data``, ``probe_valid``, along the edge above the capture rows
   * - east
     - ``link_rx*``, ``link_tx*``, between the program group and the capture rows
   * - north
     - packet port and ``pkt_clk`` west of centre, ``trig_in``, ``trig_out`` and
       ``trig_clk`` just west of the program group
   * - south
     - ``clk_fast`` at the middle in the clock channel, resets, ``test_mode`` and
       scan ports beside it in the same channel


Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - layers
     - direction
     - use
   * - M1, M2
     - horizontal
     - rails along every cell row
   * - M5
     - vertical
     - straps over the core, tied to the rails through via stacks
   * - M6
     - horizontal
     - straps over the core
   * - M7
     - vertical
     - narrow straps under the M9 straps, joining M6 to M8
   * - M8
     - horizontal
     - top straps
   * - M9
     - vertical
     - top straps, carrying the feed points
   * - M5, M6 over macros
     - both
     - macro grids, tied to the macros' M4 power pins and to the core straps

The core straps keep clear of the macro pin edges by the halo, so that pin access
and the hold buffers in the channels are not blocked.

Static IR drop is at most 3% on each rail, 18.9 mV at 0.63 V. The block is one
level, so this budget is its own. The drop in the chip's grid up to the feed points
adds to it and is budgeted by the chip. The grid is sized to this split:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part of the path
     - share per rail
   * - M8 and M9 top straps from the feed points, with their vias
     - 6.0 mV
   * - M5 and M6 straps
     - 6.0 mV
   * - M1 and M2 rails and the via stacks to M5
     - 5.0 mV
   * - reserve
     - 1.9 mV

.. list-table:: Macro power taken for IR analysis (estimates, abstract views)
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - each
     - total
     - current at 0.63 V
   * - fakeram_256x64, taken as written
     - 3.0 mW
     - 48.0 mW
     - 76.2 mA
   * - fakeram7_64x256, taken as read
     - 1.5 mW
     - 6.0 mW
     - 9.5 mA
   * - macros together
     -
     - 54.0 mW
     - 85.7 mA

Only one capture bank of four macros is written in a clk_half cycle, 12 mW, but the
analysis sets power per macro and cannot tell banks apart, so every capture macro is
taken at the figure of a written one. The capture rows are then the densest load,
48.0 mW on 11,236 um² at the south edge, and the top straps over them may be placed
closer if the analysis asks for it. The standard-cell power comes from the activity
of the workload run and is measured by it. The static IR drop is measured by
sign-off and recorded in the run table.


Test mode
---------

In the shift mode ``test_mode`` selects ``scan_clk`` at the clk_fast root mux, and
the root gates, held open by their test enables, pass it undivided to every tree
through the same cells as in func, so the trees keep their functional balance. The
skew of each tree is measured in both modes.

The scan chains number 16, of equal length within one flop, from ``scan_in[i]`` to
``scan_out[i]``. They are stitched by location after a first global placement, with
a lockup latch wherever a chain passes from one clock branch to another, and
``scan_en`` gets its own buffer tree. After the clock tree is built, and before hold
repair, the chains are linked again in the order of the trees' leaves, so that each
flop feeds one on its own leaf or one whose clock arrives no later. The chain length
is the number of scan flops divided by 16 and is measured after stitching. Only the
reset synchronizers stay out of the chains. The flop swap and stitching are scripts
on the database in the flow, and the RTL carries the scan ports with ``scan_out``
tied low.

Equivalence holds ``scan_en`` and ``test_mode`` at 0 and leaves the scan outputs
out of the comparison. The shift mode is timed at 100 MHz with 40% of the period
for the scan inputs and outputs.


Threshold voltages
------------------

LVT is the primary threshold for flops and clock buffers. RVT and SLVT are available
to the mapper and to repair, and SLVT is held to at most 35% of cells, as measured
by the project's own script.

After detailed routing, logic cells with setup slack to spare take a higher
threshold. The L, R and SL versions of a cell have the same outline, pins and
blockages, so a cell changes threshold in place and no wire moves. From the cell
with the most setup slack to the least, each takes RVT (an SLVT cell LVT where RVT
fails) if setup slack at its outputs stays at 50 ps or more at both corners, setup
slack at the drivers of its inputs stays at 50 ps or falls no lower, hold slack at
those drivers stays over 10 ps or falls no lower, and no slew or capacitance limit is
newly missed. Registers,
clock gates, the clock trees of both modes and the buffers of ``test_mode`` and
``scan_en`` keep their cells. The margin keeps setup slack at SS at 40 ps or more in
sign-off, with 10 ps for the difference between the layout tool's extraction and
sign-off's.

Hold is repaired on placement and global-route estimates with a 10 ps margin. A few
paths can still end short of it on the extracted wires at FF, and a wider margin at
those stages pads nearly every scan input. The routing stage therefore ends with a
hold ECO after the swap: each endpoint under 4 ps at FF on the extracted wires gets
one HB1 delay cell on a free site beside its pin, with every routed cell held in
place, and the router connects the changed nets again. The 4 ps cover the
difference between the two extractions, which was 1.5 ps on the pin that first
needed it.


Release 1.1 change
------------------

Release 1.1 numbers the training frame (Napier-TSQ interface, sections Frames and
Alignment status), so that a link trained with a wrong group latency or with a
partner released steps apart reports ``aligned`` = 0. Release 1.1 (commit c1f63b3)
made it as a functional ECO on the routed release 1.0 database, with the RTL change
as a patch that the build applied to a copy. From release 1.2 on, the change is part
of the RTL and the flow builds it from synthesis on (section Release 1.2). This
section and the count below describe the ECO of release 1.1.

One step counter of 8 bits on clk_fast leaves gives the step number to the three
transmitters. ``rst_fast_n`` sets it to 0xFF, so that it reads *s* when the frame
of step *s* loads at E(s) + 13. One register of 8 bits beside it holds the step
number that the receivers expect, the count less 2 + ⌈L/4⌉, since every link has the
same L. Both registers load in every cycle: synthesis would infer clock gates for
registers that load once per step, and the ECO cannot add a gate to the routed tree.
Each receiver compares its hold with the numbered or fixed frame, as its
``fixed_frame`` bit selects. The three ``fixed_frame`` bits are configuration
registers on the clk_half control branch beside LINK_CTRL, and reach the links like
the training bits. The ID register reads revision 0x02. The change adds 19
registers and no clk_half data, clk_qtr or macro logic. The probe-to-east and
remote-beat latencies are unchanged, since no stage is added to either path.

The new crossings are those of the training bits, from the clk_half control branch
into clk_fast: GROUP_LATENCY into the expected step, and ``fixed_frame`` into the
transmit frames and the status. They are timed as synchronous like every other
crossing, and the clock report's crossing table measures their pairs.

ECO count
~~~~~~~~~

The patch is counted on the synthesized netlist of the changed RTL before any
layout work. The registers whose next state changes are listed by name in
``eco/targets.txt``: 48 transmit frame bits (beat 0 bits 7:0 and beat 3 bits 7:0 of
each link), the six status bits, and read data bits 2:0 of the packet port. Their
fan-in cones are copied from the new netlist as far as a net of the release
database carries the same structure, and the old cones that lose every load are
removed. The structure is read from the database itself, not from the release
synthesis, because the layout flow's repair rebuilt some logic under the names
that synthesis gave.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - count
   * - registers added (scan flops)
     - 19
   * - gates added by the copied cones
     - 761
   * - lockup latches, where a clk_fast register joins a chain of another tree
     - 30
   * - cells added, before repair of the new logic
     - 810
   * - gates removed
     - 702
   * - nets of the patch to route
     - about 2,400
   * - cells moved
     - 0

Read data bits 2:0 take about 470 of the added gates, because the read
multiplexer of those bits is copied whole: the resynthesized multiplexer shares no
structure with the released one. The 16 clk_fast registers sit in the links' part of
the clk_fast tree, which is all on chain 0, so 15 of them go into other chains
between lockup latches to keep the 16 chains within one flop. The ECO's sign-off
configuration holds these counts as goals: no cell moved, at most 1,100 cells added
(810, and up to 290 buffers with which repair drives the nets that the copied cones
load: 117 and 210 in two trials), and at most 4,000 nets rerouted. The router
also reroutes nets around the changed ones to clear congestion, and a trial on a
smaller patch rerouted 1.7 nets for each net it changed.

The new registers are scan flops on the clk_fast and clk_half control trees, which
both run in idle. Their outputs change once per step at most, so idle power grows by
little more than the clock pins of 19 flops and 30 latches.


Release 1.2
-----------

Release 1.2 is a base release. Release 1.1's numbered training frame is part of the
RTL and is built by the flow from synthesis on, with no ECO stage, and the bench of
release 1.1 is the bench of release 1.2. The release lowers idle power and the
number of hold buffers. Nothing changes at the ports or in the registers of the
Napier-TSQ interface document.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

The figures come from the power runs of the release 1.1 layout (run release-1.1:
functional mode, TT, the workload run with seed 1, windows of 5,004 ns), split by
the power table script that writes the document Napier-TSQ power figures. They rest
on the abstract SRAM views and are estimates. Standard-cell power was 3.018 mW in
idle and 20.322 mW at full load, a ratio of 14.85%.

.. list-table:: Power by clock tree, mW (clock cells, then the registers each clocks)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - tree
     - cells, idle
     - registers, idle
     - total, idle
     - cells, full
     - registers, full
     - total, full
   * - clk_fast
     - 0.770
     - 0.678
     - 1.448
     - 0.770
     - 1.072
     - 1.842
   * - clk_fast, probe ingress
     - 0.002
     - 0.168
     - 0.170
     - 0.340
     - 1.058
     - 1.398
   * - clk_half control
     - 0.439
     - 0.232
     - 0.671
     - 0.439
     - 0.232
     - 0.671
   * - clk_half data
     - 0.011
     - 0.010
     - 0.022
     - 1.757
     - 4.343
     - 6.100
   * - clk_qtr
     - 0.006
     - 0.005
     - 0.011
     - 0.403
     - 0.974
     - 1.377
   * - root cells
     - 0.042
     - 0
     - 0.042
     - 0.062
     - 0
     - 0.062

.. list-table:: Power by cell class, mW
   :header-rows: 1
   :widths: 40 15 15 15

   * - class
     - cells
     - idle
     - full
   * - registers
     - 19,354
     - 1.080
     - 7.662
   * - clock buffers and the clock multiplexer
     - 2,343
     - 1.213
     - 3.684
   * - clock gates
     - 409
     - 0.057
     - 0.086
   * - hold buffers
     - 11,475
     - 0.258
     - 0.817
   * - of these, on scan paths
     - 7,678
     - 0.003
     - 0.080
   * - port buffers
     - 443
     - 0.115
     - 0.172
   * - timing and slew repair buffers
     - 8,509
     - 0.139
     - 4.009
   * - other logic and lockup latches
     - 59,004
     - 0.156
     - 3.892

In idle, 0.95 mW goes to the clk_fast and clk_half control trees above their gates,
which run at every edge and reach every gate and every register that loads at
every edge. These registers number 550 and take 0.71 mW. Another 0.23 mW goes to
the 1,876 hold buffers on the probe inputs and 0.17 mW to the data pins of the
stopped probe registers, since the probe bus toggles in idle. Leakage is 0.21 mW in
all, most of it in clock cells and registers, which stay LVT.

.. list-table:: Registers at every edge in idle, release 1.1
   :header-rows: 1
   :widths: 36 10 12 42

   * - registers
     - count
     - idle, mW
     - why at every edge
   * - link receivers, deserializer
     - 192
     - 0.289
     - a shift register moves each beat along
   * - link receivers, input registers
     - 48
     - 0.072
     - a beat arrives at every edge
   * - link transmitters, output registers
     - 48
     - 0.072
     - a beat leaves at every edge
   * - packet port, data register and output registers
     - 97
     - 0.106
     - loaded at every edge whether or not a word moves
   * - packet port, write strobes and request state
     - 62
     - 0.047
     - strobes are cleared at every edge
   * - configuration registers
     - 21
     - 0.016
     - a multiplexer holds registers below four bits wide
   * - clock controller
     - 41
     - 0.068
     - phase, drain, step count, expected step, gate enables
   * - receiver status, ingress valid flags, reset synchronizers, bridge, lockup latches
     - 40
     - 0.037
     - small groups below the inferred gates' four bits

Fixes
~~~~~

Each gain is counted from the table above before the change is made. A register
that leaves the set that loads at every edge saves its idle figure, one that loads
once per step keeps a quarter of it, and each added gate costs what a register on
its tree costs (1.5 uW on clk_fast, 0.75 uW on clk_half).

.. list-table:: Planned fixes and counted gains
   :header-rows: 1
   :widths: 40 16 14 14

   * - fix
     - cells
     - idle, mW
     - full, mW
   * - packet port and configuration registers behind gates
     - +3 gates, +1 register
     - 0.16
     - 0.16
   * - link beat registers, one per phase; step count per step
     - +12 gates
     - 0.21
     - 0.35
   * - probe inputs held low while the probe branch is stopped
     - +256 gates
     - 0.37
     - 0.00
   * - scan chains ordered by clock arrival after the tree
     - about -5,000 hold buffers
     - 0.002
     - 0.05
   * - higher threshold off the critical paths
     - none
     - 0.03
     - 0.03
   * - total
     -
     - 0.77
     - 0.59

The counted total gives 2.25 mW in idle and 19.73 mW at full load, 11.4%. The 3,797
hold buffers off the scan paths stay, so the scan order must leave at most about
1,900 at scan inputs for the count of 5,700. The trees
above the gates lose about 180 register loads on the clk_fast tree and about 150 on
the clk_half control tree, which is not counted.

Packet port and configuration
  In idle only the input valid register, ``pkt_in_ready`` and one reset flag of the
  packet port run at every edge. The data register is clocked by a gate that opens
  for a word taken (``pkt_in_valid`` and ``pkt_in_ready``). The request logic, the
  write strobes and the output registers are clocked by a second gate, open while
  the valid register is set, the port is not in its header state, a word is offered,
  a reset is asserted, or in the edge after a reset, at which ``pkt_out_last`` leaves
  its reset value. In the header state with nothing offered none of these registers
  changes and the strobes are already low, so every edge that the gate removes is an
  edge at which nothing changed. The first word after a long idle is taken at the
  same edge as before, and decoded at the next edge, which the gate passes because
  the valid register is set. The configuration registers have one gate, open for a
  write, the edge after it, which ends the GATES strobe, and the reset.

Links
  Each receiver keeps its input register at every edge and one beat register for
  each phase, loaded in that phase. The frame hold takes the same four beats as the
  shift register gave, selected by the group latency, at the same edge. The step
  count loads only in phase 0, in which it changes. The expected step still loads at
  every edge, so that a new group latency reaches it at the next edge as before.

Probe inputs
  The probe bus may toggle in idle, and each of its pins drives the data pins of two
  stopped input registers and some seven hold buffers, which pad the spread of the
  registers' clock arrival around the mean from which the pins are timed. Each pin
  therefore passes one AND gate with ``probe_run`` before its registers. The gate of
  the probe branch takes the same register, so every edge that reaches the input
  registers sees the bus as before. This is the one place where logic stands between
  an input pin and its register. Balancing the two input branches instead would
  gain nothing: a trial layout of this release measured their mean arrivals at
  364.8 and 365.5 ps at SS.

Scan order
  The chains are ordered again once the clock tree is built: by leaf driver and clock
  arrival in the shift mode, then by placement, so that most flops feed a neighbour
  whose clock arrives no later. There are 16 chains within one flop of each other,
  with a lockup latch only where a chain changes tree.

Thresholds
  Logic cells off the critical paths take RVT where the setup slack at SS stays above
  40 ps after the swap in the functional mode. Registers and clock cells stay LVT.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Every target of the specification stays met in both modes. The release adds three
of its own, which ``make signoff`` holds.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - target
     - release 1.2
     - release 1.1
   * - idle ratio (estimate)
     - at most 13.0%
     - 14.85%
   * - full-load standard-cell power (estimate)
     - below 20.32 mW
     - 20.32 mW
   * - hold buffers in the final netlist
     - at most 5,700
     - 11,475

Verification
~~~~~~~~~~~~

The locked bench runs its twelve tests on the RTL and on the netlists, with its
mutants and coverage. Each changed module was also simulated beside its release 1.1
version with random inputs, and every output compared at every edge: 400,000 cycles
of the packet port with resets and long idle gaps, and 200,000 cycles of a receiver
with changing group latency. Both comparisons were seen to fail on a module with one
enable term or one beat index changed. Equivalence of the routed netlist runs in CI,
and the scan shift simulation, the four-state reset simulation, the clock report,
the SLVT share, the idle ratio and the hold-buffer count run in ``make signoff``.


Spare cells and metal-only changes
----------------------------------

From release 1.3 on, the base layout carries spare cells, so that a late functional
fix can be made in the metal layers alone and the base layers of the block (wells,
diffusion, gates and the contacts to them) stay as they are. Release 1.3 adds the
spares and changes nothing in function. Release 1.4 is the first metal-only change.

Spare set
~~~~~~~~~

The spares stand in clusters of 18 cells, each cluster with one more tie-low cell that
holds every spare input of the cluster at 0.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - kind
     - cell (LVT)
     - per cluster
     - use
   * - sdfh
     - SDFHx1
     - 2
     - new register, scan flop like every other register
   * - nand2, nor2
     - NAND2xp5, NOR2xp33
     - 2 each
     - general logic
   * - aoi21, oai21
     - AOI21xp5, OAI21xp5
     - 1 each
     - an AND or OR term merged into existing logic
   * - xor2, xnor2
     - XOR2xp5, XNOR2xp5
     - 1 each
     - comparisons and inversions under control
   * - ao22
     - AO22x1
     - 1
     - two-input multiplexer with a spare inverter on the select, since the
       library has no multiplexer cell
   * - inv, buf
     - INVx1, BUFx2
     - 2, 1
     - polarity and drive over the longer spare wires
   * - hb
     - HB1xp67
     - 2
     - hold delay on a changed path
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     - constants, for a changed register value or a gate input

The spares are LVT, the primary threshold, since a metal-only change lands on paths
whose slack was already spent. The threshold swap after routing leaves them as they
are. Unused spares serve no function of the release that carries them. They are
there so that a later fix can keep every base layer, and they cost only leakage.

Clusters stand first at the register centre of each unit in which late changes are
likeliest: each link's receiver and transmitter, the configuration registers, the
packet port, the step counters and each of the four sequencers, 13 in all. Further
clusters are then placed at the register farthest from every cluster centre, until
each register is within 26 um of one (Manhattan distance). On the release 1.2
placement that gives 59 further clusters, 72 in all, with 1,296 spares and 72 tie
cells. That is 1.72% of the 79,624 synthesized cells and 137.5 um² of cells, 0.90% of
the cell area, within the limit of 2% for each. On the release 1.5 placement the
rule gives 60 further clusters, 73 in all, with 1,314 spares and 73 tie cells. The spare cells of a cluster spread
over a few rows around its centre, so the largest distance from any register to the
nearest free spare of each kind is bounded at 40 um. At SS a 40 um wire adds about
7 fF and 1.3 kohm, some 30 to 40 ps behind an xp5 gate, so a change on a path with
little slack takes spares from the unit clusters next to its registers, or drives a
longer wire through a spare buffer.

Spares are named ``spare_C_UNIT_KIND_N`` (cluster C, placed for UNIT, N-th of its
kind), and the tie cell of the cluster ``spare_C_UNIT_hold`` on net
``spare_C_UNIT_low``.

Insertion
~~~~~~~~~

The spares are placed by ``flow/spare_cells.tcl`` in the clock-tree stage, after the
tree is built and the scan chains are linked in its leaf order, and before hold and
timing repair. The script finds the free sites of each row by query and places each
spare on the nearest free site to its cluster centre, as placement status FIRM, so
that no later legalisation moves it. Spares and tie nets are marked do-not-touch, so
repair neither sizes nor buffers them.

A spare flop has its clock, data, scan input and scan enable tied low. It is on no
clock tree and on no scan chain, so the spares add no clock power, in idle or at
full load, no sink to any tree and no length to any chain. Their only cost is
leakage, about 1.3% of the standard cells'. A flop that a change takes is joined to a
leaf net of its clock near it, which adds one sink to that leaf, and is linked into a
scan chain of its own clock tree between two flops near it. The scan chain check
treats a spare flop whose output drives nothing as unused, and requires every other
scan flop, a used spare among them, to be on a chain.

Sign-off treats the spares as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - treatment
   * - structure
     - tied inputs and unread outputs pass without an entry, which was seen on the
       release 1.2 layout with the spares added
   * - equiv, rtl
     - an unused spare flop has no clock and reaches no output, and is not
       compared
   * - crossings
     - an unused spare flop has no clock and forms no crossing
   * - frozen (release 1.4)
     - ``base_layers`` holds every cell, spares and fill included, in its place;
       the spares that a change takes keep their names
   * - spare report
     - the project's own script reports the spares by kind and, for each kind, the
       largest distance from any register to the nearest free spare, and fails
       over 40 um. After a metal-only change the bound holds over the spares as
       placed, used ones too, and the report still gives the farthest free spare of
       each kind, for the next change.

Metal-only procedure
~~~~~~~~~~~~~~~~~~~~

A metal-only change starts from the routed database of the base release and its
signed-off parasitics. Every layer from M1 up may change, M1 only inside the
connections to cell pins as the router draws them. No cell is added, removed,
resized or moved, fill included.

1. The changed RTL is synthesized, and the registers whose next state changes are
   listed. Each new or changed function is written as gates of the spare kinds over
   nets that the routed database already carries, found by query from the
   registers and ports that the change names.
2. Each new gate takes the free spare of its kind that is nearest to the centre of
   its loads and drivers, found by query. The spare's inputs are cut from its tie
   net, and it is connected. A late-arriving net enters the change through a single
   gate next to the register, so that the new path is no deeper than the one beside
   it. A new register takes a spare flop. Its clock pin joins the leaf net of the
   register whose timing it shares (for a LINK_STATUS bit, the ``aligned`` register
   of the same link), so that it adds one sink to a leaf that is already balanced.
   Its scan enable joins the ``scan_en`` net of that register.
3. The chains stay within one flop of each other. Today 5 chains hold 1,210 flops
   and 11 hold 1,209, and every clk_fast flop is on the first two. A new flop is
   therefore linked into a chain of 1,209 flops, after the flop of that chain that is
   nearest to it, whatever its clock. In shift every tree takes ``scan_clk`` through
   the same root gates, so the hops into and out of the new flop are timed in the
   shift mode like any other, and a spare delay cell pads the hop into it. No spare
   latch exists, so no lockup latch can be added.
4. Only the nets whose pins changed lose their wires. Global routing runs
   incrementally, and detailed routing routes the touched nets, with the others
   held as they are.
5. Setup and hold are checked at SS and FF in both modes with the extracted wires,
   and the clock report covers every sink that the change adds to a tree. A hold
   miss is mended with a spare delay cell or buffer, a setup miss with a spare buffer
   or by taking a nearer spare. No repair may add or resize a cell.
6. The change is signed off with its own configuration, whose ``[frozen]`` table
   keeps ``base_layers``, ports, pins, pin order and outline, and whose goals hold
   cells added, removed, resized and moved at 0.

Release 1.4 change
~~~~~~~~~~~~~~~~~~

Release 1.4 adds the ``dropped`` bit of LINK_STATUS and reads ID revision 0x03
(Napier-TSQ interface, sections Alignment status and Registers). The RTL, bench and
reset-test changes are patches in ``eco/`` that the build applies to a copy, and the
change itself is ``eco/changes.txt``: 70 spare cells over nets of the release 1.3
database, with two data pins of base cells and three scan hops moved.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - part
     - spares
     - function
   * - status phase taps
     - 2
     - one buffer on S and one on its complement, shared by the receivers
   * - each link receiver
     - 9 or 10 and a flop
     - D = H | K & ~t at the status phase, with H = Q & (E | ~S) and
       K = S & E & ``aligned`` & ``training``, so that the frame compare t, the
       late signal that already ends the ``aligned`` path, passes one OAI21 beside
       its driver. E is the enable with ``rst_fast_n`` folded in, as the ``seen``
       register takes it. A buffer carries the bit to the read logic.
   * - packet port taps
     - 15
     - one buffer on each of cfg_addr[4:0], target_q[2:0], the response load and the
       half reset release, each beside its driver, and the address bits' complements
   * - configuration read
     - 3
     - target 1 on a read that loads the response register
   * - read data bit 2
     - 9
     - the ``dropped`` bit of the link that cfg_addr[4:0] = 0x18 + k selects, ORed
       into the response register's read data term, in place of the inverter that
       drove it
   * - read data bit 0
     - 9
     - 1 at cfg_addr[4:0] = 0 on such a read, ORed after the register's data term,
       which makes the revision 0x03

A base net on a path of little slack is tapped once, by a buffer on the free spare
nearest to its driver, so that the change adds one short load to it. The new flops
take the leaf net of their link's ``aligned`` register, so they share its clock
arrival and add one sink each to that leaf. Each joins a different chain of 1,209
flops after the flop of that chain nearest to it (two exchange vector registers and
a local select register), behind a spare HB1 delay cell, which leaves every chain at
1,210 flops or 1,209.

The other gates take the free spare of their kind nearest to the centre of the cells
that they connect, and then, in rounds, the spare that gives their nets the least
half-perimeter, where a small gate's wire past 25 um counts nine times. The 123 nets
whose pins change are routed with every other net of the database held as it is,
and the router moved no other net. The first mapping, without the taps and with
gates scattered over 50 um, missed setup at SS by 79.6 ps on bits of the response
register that the change does not touch (run record Release 1.4 metal-only ECO).
