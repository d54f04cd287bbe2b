Napier-TSQ interface
====================

Napier-TSQ is the cross-device trigger sequencer of the emulation debug chip. It
takes 256-bit probe beats from the emulation fabric, pairs them into 512-bit
samples, and evaluates the condition units on every sample. It exchanges 64 local
condition bits per step with up to three partner chips over virtual-wire links, and
runs four sequencers on the 256-bit condition vector of the group once per step. A
capture ring stores eight selected lanes of every sample. Configuration and capture
readout use a 32-bit packet port.

This document specifies what is seen at the ports and registers of the block
``napier_tsq``. The parameter ``NUM_COND`` (16 to 40) sets the number of condition
units and can be read from the PARAMS register.


Ports
-----

Every functional input is registered at the pin, except ``pkt_out_ready``, which
enables the output registers of the packet port in the same cycle. Each probe pin
passes one AND gate with ``probe_run`` on its way to its registers, and
``pkt_in_valid`` also opens the clock gate of the packet port's data register in the
cycle in which a word is taken. ``rst_half_n``
and ``rst_qtr_n`` enter synchronizers, and ``test_mode``, ``scan_en`` and
``scan_in`` drive the clock multiplexers and the scan flops directly. Every output
comes from a register, and no path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 16 7 16 19

   * - port
     - dir
     - bits
     - clock
     - edge
     - budget
     - while in reset
   * - probe_data
     - in
     - 256
     - clk_fast
     - west
     - input 375 ps
     - ignored
   * - probe_valid
     - in
     - 1
     - clk_fast
     - west
     - input 375 ps
     - ignored
   * - link_rx0, link_rx1, link_rx2
     - in
     - 16 each
     - clk_fast
     - east
     - input 420 ps
     - ignored
   * - link_tx0, link_tx1, link_tx2
     - out
     - 16 each
     - clk_fast
     - east
     - output 420 ps
     - 0
   * - pkt_clk
     - out
     - 1
     - clk_half, forwarded
     - north
     -
     - stops low during rst_fast_n
   * - pkt_in_data
     - in
     - 32
     - pkt_clk
     - north
     - input 750 ps
     - ignored
   * - pkt_in_valid, pkt_in_last
     - in
     - 1 each
     - pkt_clk
     - north
     - input 750 ps
     - ignored
   * - pkt_out_ready
     - in
     - 1
     - pkt_clk
     - north
     - input 750 ps
     - ignored
   * - pkt_in_ready
     - out
     - 1
     - pkt_clk
     - north
     - output 750 ps
     - 0
   * - pkt_out_data
     - out
     - 32
     - pkt_clk
     - north
     - output 750 ps
     - 0
   * - pkt_out_valid, pkt_out_last
     - out
     - 1 each
     - pkt_clk
     - north
     - output 750 ps
     - 0
   * - trig_clk
     - out
     - 1
     - clk_qtr, forwarded
     - north
     -
     - stops low during rst_fast_n
   * - trig_in
     - in
     - 4
     - trig_clk
     - north
     - input 1800 ps
     - ignored
   * - trig_out
     - out
     - 4
     - trig_clk
     - north
     - output 1800 ps
     - 0
   * - clk_fast
     - in
     - 1
     -
     - south
     -
     -
   * - scan_clk
     - in
     - 1
     -
     - south
     -
     -
   * - rst_fast_n
     - in
     - 1
     - clk_fast
     - south
     - input 420 ps
     -
   * - rst_half_n, rst_qtr_n
     - in
     - 1 each
     - asynchronous
     - south
     -
     -
   * - test_mode
     - in
     - 1
     - static
     - south
     -
     -
   * - scan_en
     - in
     - 1
     - scan_clk
     - south
     - shift, 40% of period
     -
   * - scan_in
     - in
     - 16
     - scan_clk
     - south
     - shift, 40% of period
     -
   * - scan_out
     - out
     - 16
     - scan_clk
     - south
     - shift, 40% of period
     -

An input budget is the latest arrival of the signal after the rising edge of its
clock. An output budget is the time that the receiver needs before the next rising
edge. The budgets of the west, east and south ports count from the mean clock
arrival at the port registers. The budgets of the north ports count from the rising
edge of the forwarded clock at its own pin (``pkt_clk`` or ``trig_clk``). The
budget of ``rst_fast_n`` equals that of the links, because its release is
distributed to the group in the same way. Every port is specified with a
BUFx4_ASAP7_75t_R driver and a 4 fF load.

The minimum budgets are 0 at every port that has a budget. An input may change
from the rising edge of its clock on, and an output changes no earlier than that
edge, each counted where its budget counts. For the north ports this is the
forwarded clock's edge at its own pin, so the receiver needs no hold margin beyond
its own.

In the functional mode ``test_mode`` and ``scan_en`` are held at 0, and
``scan_out`` carries no information. ``test_mode`` may change only while ``clk_fast``
and ``scan_clk`` are both stopped low, since the root clock mux is not glitch-free.
Shift loads every register with scanned data and writes the SRAMs at random, so
their contents are lost, and a group-wide ``rst_fast_n`` must follow before
functional use. Scan is described in the Napier-TSQ design
document, section Test mode.


Clocks and timebase
-------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - clock
     - source
     - frequency
     - period
   * - clk_fast
     - port ``clk_fast``, chip PLL
     - 1.2 GHz
     - 833.3 ps
   * - clk_half
     - divide-by-2 of clk_fast on the block
     - 600 MHz
     - 1666.7 ps
   * - clk_qtr
     - divide-by-4 of clk_fast on the block
     - 300 MHz
     - 3333.3 ps
   * - scan_clk
     - port ``scan_clk``, test controller, shift mode only
     - 100 MHz
     - 10 ns

The divided clocks are synchronous to clk_fast. Each is made by passing one clk_fast
pulse in two (clk_half) or four (clk_qtr), so a divided clock rises at a rising edge
of clk_fast, is high for the high phase of clk_fast (416.7 ps) and falls at the next
falling edge of clk_fast. clk_qtr rises together with every other rising edge of
clk_half. ``pkt_clk`` carries clk_half and ``trig_clk`` carries clk_qtr, with the
same waveform. Every rising edge of ``trig_clk`` coincides with a rising edge of
``pkt_clk``. The receivers of the north ports use only the rising edges. Both
forwarded clocks are held low through ``rst_fast_n`` and restart together, one step
after the divided clocks (section Resets).

Edges, steps and phases
~~~~~~~~~~~~~~~~~~~~~~~

The rising edges of clk_fast are numbered from the end of the last ``rst_fast_n``.
Edge 0 is the first rising edge at which the ``rst_fast_n`` pin is sampled high.
Cycle *c* is the clk_fast cycle from edge *c* to edge *c* + 1, and a value presented
on an input pin in cycle *c* is sampled at edge *c* + 1.

clk_half and clk_qtr first rise at edge 4. From then on clk_half rises at every even
edge and clk_qtr at edges 4 + 4k. ``pkt_clk`` and ``trig_clk`` first rise at edge 8
and then follow clk_half and clk_qtr. A trigger step is one clk_qtr cycle. Step *s*
starts at edge

   E(s) = 4 + 4s

and ends at E(s + 1). The phase of cycle *c* is (*c* − 4) mod 4, so phase 0 begins a
step. Every chip of a group releases ``rst_fast_n`` in the same clk_fast cycle, so
edge numbers, steps and phases are the same on every chip of the group.

All times below are given as edges relative to E(s). The group latency L and the
rounded value 4⌈L/4⌉ appear in several of them.


Probe bus and samples
---------------------

A beat is the 256-bit value on ``probe_data`` in one clk_fast cycle. Lane *l* of a
beat (0 to 7) is ``probe_data[32l+31:32l]``. ``probe_valid`` qualifies the beat
presented in the same cycle.

A sample is two consecutive beats. The beat presented in a cycle of phase 1 or 3 is
the low half of a sample and gives sample lanes 0 to 7. The beat of the following
cycle is the high half and gives sample lanes 8 to 15, so sample lane 8 + *l* is
lane *l* of the high beat. A step holds two samples:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sample of step s
     - low beat in cycle
     - high beat in cycle
   * - first
     - E(s) + 1
     - E(s) + 2
   * - second
     - E(s) + 3
     - E(s) + 4

A sample is valid only if ``probe_valid`` was 1 with both of its beats, the probe
branch took both beats, and the clk_half data branch ran when the sample entered
the sample register (section Gating and idle). An invalid sample is neither
matched, counted nor captured.


Condition units and local bits
------------------------------

Condition unit *u* (0 to NUM_COND − 1) compares one lane of every valid sample. A
sample matches when

   LOW ≤ (lane & MASK) ≤ HIGH

in unsigned 32-bit arithmetic, with the lane chosen by the lane field of UNIT_CTRL.
For each step an enabled unit gives two bits:

* matched: at least one of the two samples of the step matched.
* reached: the event counter, after the counts of this step, is at least THRESHOLD.

The event counter counts matching samples, so it grows by 0, 1 or 2 per step, and it
saturates at 0xFFFF_FFFF. A disabled unit gives 0 on both bits and its counter holds.
A unit leaves reset disabled, with LOW = 0xFFFF_FFFF and HIGH = 0, an empty range.

UNIT_CTRL, MASK, LOW, HIGH and THRESHOLD are shadowed. A write changes the shadow
value, which is also what a read returns. A write of UNIT_CTRL commits the set of
its unit: the enable and lane of the UNIT_CTRL word and the shadow values written
before it become the active set, and each step is evaluated entirely with the old
set or entirely with the new one. To change a unit within one step, write MASK to
THRESHOLD first and UNIT_CTRL in a later request. A write of any value to COUNT
clears the counter, also of a disabled unit. The step from which a commit or a clear applies is given in
section Write timing.

The 64 local bits of step *s* are chosen by the 64 local selects. Local bit *j* is
the input chosen by LOCAL_SELECT[j]:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - select value
     - input
   * - 0
     - constant 0
   * - 1 + 2u
     - matched of unit u
   * - 2 + 2u
     - reached of unit u
   * - 1 + 2·NUM_COND + t
     - ``trig_in[t]``, t = 0 to 3
   * - any larger value
     - constant 0

The value of ``trig_in`` used for step *s* is the one sampled at the ``trig_clk``
rising edge E(s) + 8. Every select leaves reset at 0. The local bits of step *s* are
in the local select register from edge E(s) + 12.


Virtual-wire links
------------------

Frames
~~~~~~

Each link carries one 64-bit frame per step in four 16-bit beats. Beat *b* carries
bits [16b+15:16b] of the frame. The frame of step *s* holds the local bits of step
*s*, and its beat *b* is on ``link_txK`` in cycle E(s) + 14 + *b* (phases 2, 3, 0
and 1).

A link is controlled by LINK_CTRL[k]. A disabled link sends zeros and contributes
zeros to the vector. An enabled link in training mode sends the training frame of
step *s* in the frame of step *s*. It carries the step number n(s) = *s* mod 256 in
bits [7:0] of beat 0:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - training frame
     - beat 0
     - beat 1
     - beat 2
     - beat 3
   * - numbered (``fixed_frame`` = 0)
     - 0xB400 + n(s)
     - 0x5A1E
     - 0xE12D
     - 0x3C78
   * - fixed (``fixed_frame`` = 1)
     - 0xB4C3
     - 0x5A1E
     - 0xE12D
     - 0x3C87

The upper bytes of the four beats differ from each other, so a frame received one to
three beats off its phase never equals a training frame of either kind. The two kinds
differ in beat 3, so a numbered frame never equals the fixed one. The fixed frame is
the only training frame of release 1.0 (section Mixed groups). The frame register loads
the whole frame of step *s* at edge E(s) + 13 with the enable, training and
``fixed_frame`` settings held before that edge, so no frame mixes beats of two settings.

The frame carries the local bits of step *s* only if the clk_half data branch ran
in each of the steps *s* to *s* + 3 (section Gating and idle). Otherwise the frame
of step *s* is zero on every link in data mode, and the block's own slot of the
vector of step *s* is zero.

Group position and group latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chip of a group has a distinct group position (GROUP_POS, 0 to 3). Field
``partner`` of LINK_CTRL[k] holds the position of the chip at the other end of
link *k*.

The group latency L (GROUP_LATENCY, 0 to 31) is the number of clk_fast cycles from a
beat's cycle on a chip's ``link_tx`` pins to its cycle on the partners' ``link_rx``
pins. It must be the same on all links of the group. Beat *b* of a partner's frame
of step *s* is therefore on ``link_rxK`` in cycle E(s) + 14 + L + *b*. The receiver
registers each beat at the following edge and loads the whole frame into its frame
hold at edge E(s) + 19 + L, or E(s) + 20 + L where L mod 4 = 1.

Alignment status
~~~~~~~~~~~~~~~~

LINK_STATUS[k] reports the alignment of link *k*. Its bits are updated once per
step, at the edge U(s) that follows the hold's load of the partner's frame of step *s*:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - L mod 4
     - hold of step *s* loads at
     - status update U(s)
   * - 0 or 2
     - E(s) + 19 + L
     - E(s) + 21 + L
   * - 1
     - E(s) + 20 + L
     - E(s) + 22 + L
   * - 3
     - E(s) + 19 + L
     - E(s) + 20 + L

At U(s), bit ``aligned`` becomes 1 if the link is enabled and in training mode and
the hold equals the training frame of step *s* of the kind that ``fixed_frame``
selects, all with the LINK_CTRL settings in effect before U(s), and 0 otherwise. The
receiver takes *s* from its own count. Bit ``seen`` is set at the same update as
``aligned``, is kept while the link stays enabled, also in data mode, and is cleared
while the link is disabled and by ``rst_fast_n``.

With the right L and a partner released in the same cycle, the hold of step *s*
equals the expected frame exactly when the partner's link was enabled in training
mode with the same ``fixed_frame`` setting before its edge E(s) + 13. ``aligned`` is
therefore 1 from the first update U(s) for which that holds on the partner and this
chip's own setting is in effect before U(s).

With numbered frames, ``aligned`` is 0 for a partner whose frames arrive one to three
cycles off the programmed phase, and for one whose frames arrive a whole number of
steps early or late, unless that number is a multiple of 256. A wrong L gives such
offsets (at most 8 steps), as does a partner released from ``rst_fast_n`` one or more
steps apart from this chip. A partner released a multiple of 1,024 cycles apart
trains as aligned, so training does not replace the reset of the whole group that a
lone ``rst_fast_n`` requires (section Resets). With fixed frames a whole-step error
cannot be seen, as in release 1.0.

Release 1.4 adds bit ``dropped``. It is set at an update U(s) at which ``aligned``
reads 1, as set at the update before, and the hold does not equal the training
frame of step *s* while the link is enabled and in training mode, all with the
LINK_CTRL settings in effect before U(s). It is kept while the link stays enabled,
also in data mode, and is cleared while the link is disabled and by ``rst_fast_n``.
Like ``seen``, it changes only at the updates, so a disable clears it at the first
update after the write takes effect. A switch of this chip's link from training to
data mode clears ``aligned`` and never sets ``dropped``, and neither does a disable.
``dropped`` therefore tells software that a link lost a training frame after it had
aligned, even when ``aligned`` has become 1 again.

The partner's writes act through its frames. When the partner switches to data mode
or disables its link before this chip's link leaves training, this chip's hold
carries a frame other than the training frame at the next update and ``dropped`` is
set. To end training without setting it, software switches this chip's link to data
mode no later than the partner's, or reads ``dropped`` before the switch and takes a
value set after it as part of the switch.

Other writes to an aligned link act on ``dropped`` as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - write while ``aligned`` = 1
     - effect on ``dropped``
   * - ``fixed_frame`` changed on either chip
     - set at the first update at which the kind of frame that this chip expects
       and the kind in its hold differ, whichever chip changes first. It is
       therefore set unless both chips change within the same step, and
       ``fixed_frame`` is meant to be changed with the link disabled.
   * - ``partner`` changed
     - none, since the partner position places the frame in the vector only
   * - training cleared (data mode)
     - none, ``aligned`` becomes 0
   * - enable cleared
     - cleared at the first update after the write takes effect
   * - GROUP_LATENCY written
     - not specified until the link is disabled, as for ``aligned`` and ``seen``

After GROUP_LATENCY is written while a link is enabled, that link's ``aligned``,
``seen`` and ``dropped`` are not specified until the link is disabled, because the
expected step number follows the new L before the hold has taken a frame at the new
phase. A search for L therefore writes GROUP_LATENCY with every link disabled and
then enables the links in training mode.

Mixed groups
~~~~~~~~~~~~

Release 1.0 of the block (ID revision 0x01) sends and expects only the fixed frame,
and has no ``fixed_frame`` bit. A release 1.1 link with ``fixed_frame`` = 0 and a
release 1.0 partner never report ``aligned`` = 1 on either side, because the numbered
and fixed frames never match. To train a group that holds both releases, set
``fixed_frame`` on every release 1.1 link whose partner is a release 1.0 chip. Those
links then train as in release 1.0 and cannot see a whole-step error. The revision
byte of the ID register tells the releases apart. Data mode is the same in both
releases, so a trained mixed group exchanges vectors as a group of either release.

Slot placement
~~~~~~~~~~~~~~

The vector of step *s* has four 64-bit slots. Bits [64k+63:64k] hold the local bits
of step *s* of the chip at position *k*. The block places its own local bits in the
slot of GROUP_POS and the frame of each enabled link in the slot of that link's
partner position. A slot with no source is zero. Two sources with the same position
are a programming error, and the slot then holds the OR of their bits. An enabled
link in training contributes the frame it receives, so in release 1.1 a training
slot carries the partner's step number in bits [7:0] and 0x3C78 in bits [63:48]
where release 1.0 carried the fixed frame.

Local delay
~~~~~~~~~~~

The vector register of step *s* loads at clk_qtr edge

   V(s) = E(s) + 20 + 4⌈L/4⌉

and the block delays its own local bits by D = 2 + ⌈L/4⌉ steps to meet it. The
local bits are ready at E(s) + 12 and the partners' bits of the same step are in the
frame hold at E(s) + 19 + L. That is 7 + L cycles later (frame register 1, output
register 1, three further beats, L, input register 1, frame hold 1). The vector
register takes both at the first step boundary after the frame hold loads, which is
(8 + 4⌈L/4⌉) / 4 = 2 + ⌈L/4⌉ steps after E(s) + 12.

After GROUP_LATENCY is written while a link is enabled, the vectors of the next 12
steps are not specified, because the frame hold moves to the new phase at once. It
is meant to be written while every link is disabled. The vectors follow a write of
GROUP_POS as section Write timing gives.


Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - cycles
     - specification
   * - low beat of the first sample of a step on ``probe_data`` to the last beat
       of its frame on ``link_tx``
     - 16 (cycle E(s) + 1 to cycle E(s) + 17)
     - at most 17
   * - beat 0 of a partner frame on ``link_rx`` to the sequencer state that uses
       it
     - 10 + (4⌈L/4⌉ − L), at most 13
     - at most 14 plus the alignment

The second path runs from cycle E(s) + 14 + L to the clk_qtr edge V(s) + 4 at which
the sequencers make the transition that uses the vector of step *s*. The term
4⌈L/4⌉ − L (0 to 3 cycles) is the alignment to the next step boundary. Other
latencies follow from the same edges:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event for the vector of step s
     - edge
   * - vector register loads
     - V(s)
   * - sequencer transition
     - V(s) + 4
   * - ``trig_out`` holds the trigger bits of that transition
     - V(s) + 4 to V(s) + 8
   * - capture ring takes the capture trigger of that transition
     - V(s) + 6


Sequencers
----------

Program word
~~~~~~~~~~~~

Each sequencer has 64 states and a 256-bit program word per state.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [10i+7:10i]
     - literal i (0 to 7), vector index
   * - 10i+8
     - literal i, invert
   * - 10i+9
     - literal i, enable
   * - 80
     - branch 0 combine (0 AND, 1 OR) of literals 0 to 3
   * - [86:81]
     - branch 0 next state
   * - [90:87]
     - branch 0 trigger bits
   * - 91
     - branch 0 capture trigger
   * - 92
     - branch 0 halt
   * - 93
     - branch 1 combine of literals 4 to 7
   * - [99:94]
     - branch 1 next state
   * - [103:100]
     - branch 1 trigger bits
   * - 104
     - branch 1 capture trigger
   * - 105
     - branch 1 halt
   * - [255:106]
     - stored and read back, no function

Transitions
~~~~~~~~~~~

The value of a literal is bit ``index`` of the vector, inverted when ``invert`` is
set. A disabled literal counts as 1 under AND and as 0 under OR, so a branch with
four disabled literals fires under AND and never under OR. Branch 0 has priority.
The taken branch sets the next state, and its trigger bits, capture bit and halt
bit take effect. With neither branch the state holds and there is no action.

A running sequencer makes one transition per step, at V(s) + 4 with the vector of
step *s*. A halt bit stops the sequencer after it has moved to the next state, and
its trigger and capture bits still take effect.

``trig_out[t]`` is the OR over the four sequencers of trigger bit *t* of their taken
branches. It is registered at the edge of the transition and held for one
``trig_clk`` cycle. The capture trigger is the OR
of the taken branches' capture bits.

Commands
~~~~~~~~

SEQ_CTRL takes two commands. ``run`` loads the state from SEQ_START and starts the
sequencer, and ``halt`` stops it with its state kept. A command takes effect at the
clk_qtr edge at which it reaches the sequencer, and the sequencer makes no
transition at that edge. A SEQ_CTRL data word that moves at ``pkt_clk`` edge W
reaches the sequencer at the first clk_qtr edge after W + 6, which is W + 8 or
W + 10. When both bits are written as 1, ``halt`` applies. A SEQ_CTRL write with
neither bit set has no effect. ``run``
on a running sequencer restarts it from SEQ_START. The response to a SEQ_CTRL write
is sent after the command has taken effect.

The sequencers leave reset halted in state 0. The program memory is accessed over
the packet port only while its sequencer is halted.


Capture ring
------------

The capture ring stores up to 1,024 entries. Entry *i* holds eight 32-bit words, and
word *k* is sample lane CAP_LANE[k] of one valid sample. Entry *i* is in bank
i[9:8], row i[7:0]. Macro *m* of a bank holds word 2m in its bits [31:0] and word
2m + 1 in its bits [63:32].

A write of CAP_CTRL with ``start`` clears the write pointer, CAP_TRIG_PTR and the
status bits and begins storing. Each valid sample is then written to the entry at the write pointer,
which advances by one and wraps from 1023 to 0, setting ``wrapped``. The sample of
low beat cycle *c* is written at clk_half edge *c* + 7. It takes its entry at edge
*c* + 5, where the write pointer moves on and ``wrapped`` is set. ``running`` falls
at the edge at which the last sample takes its entry, or at the edge that takes the
trigger if that is later. A write with ``stop`` ends storing. Both commands take effect before their response is sent. When both bits
are 1, ``stop`` applies. ``start`` on a running capture starts it again from entry 0.

The first capture trigger taken while the capture is running and not yet triggered
sets ``triggered``. The sample written at the edge that takes the trigger, or the
next valid sample if none is written there, is the trigger sample. Its entry is
recorded in CAP_TRIG_PTR. If the capture stops before the trigger sample is
stored, CAP_TRIG_PTR holds the entry that the trigger sample would have used. After it, CAP_POST further valid samples are stored and
the capture stops. For the vector of step *s*, the trigger is taken at clk_half edge
V(s) + 6, so the trigger sample is the second sample of step s + 4 + ⌈L/4⌉ or the
first valid sample after it. Other triggers are ignored.

The write pointer in CAP_STATUS is the entry that the next sample will use. Capture
data are read at address 0x10000 + 8·entry + word, and only while the capture is
stopped. The memories are not cleared by any reset.


Packet port
-----------

Handshake
~~~~~~~~~

A word moves at a rising edge of ``pkt_clk`` at which valid and ready are both 1.
A word is sent at the edge at which it moves.
Both sides keep valid, data and last unchanged from the cycle in which valid rises
until the word moves. The port may hold ``pkt_in_ready`` low between words and
between requests. It handles one request at a time and takes no word of a new
request at or before the edge at which the last word of the previous response
moves. Responses come in
request order. Each wait of the port, for the next input word or the next response
word, is at most 32 clk_half cycles while the network is ready.

Requests
~~~~~~~~

A request starts with a header word:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [31:28]
     - opcode: 1 WRITE, 2 READ
   * - [27:20]
     - count: the request covers count + 1 words (1 to 256)
   * - [19:0]
     - word address of the first word

A WRITE is the header followed by count + 1 data words, with ``pkt_in_last`` on the
last data word. A READ is the header alone, with ``pkt_in_last`` on it. The words
of a burst go to consecutive addresses. A header with an unknown opcode is answered
FORMAT once the words up to ``pkt_in_last`` have been taken.

Responses
~~~~~~~~~

Every request gets one response. Its header is:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - field
   * - [31:28]
     - opcode of the request
   * - [27:24]
     - status
   * - [23:20]
     - 0
   * - [19:0]
     - address of the request

A READ with status OK is answered with the header and count + 1 data words, with
``pkt_out_last`` on the last. Every WRITE and every refused request is answered with
the header alone, with ``pkt_out_last`` on it.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - code
     - status
     - meaning
   * - 0
     - OK
     - performed
   * - 1
     - STOPPED
     - a word needs a clock branch that is stopped
   * - 2
     - BUSY
     - a program memory of a running sequencer, or capture data while the
       capture is running
   * - 3
     - RESET
     - a word needs the clk_qtr logic, which is in reset
   * - 4
     - ADDRESS
     - a word is unmapped, or a WRITE covers a read-only word
   * - 5
     - FORMAT
     - unknown opcode, a burst that leaves its window, ``pkt_in_last`` early or
       missing

Windows and permission
~~~~~~~~~~~~~~~~~~~~~~

A burst must lie within one window of the address map. A request whose first
address is in no window is answered ADDRESS. The status is decided once, at the
header, for the whole burst, from every word that it covers, in the order FORMAT,
ADDRESS, STOPPED, RESET, BUSY, except that a length error found later gives FORMAT,
also on a request that the header refuses. A request refused at its header writes and reads
nothing, and a refused WRITE still takes its data words up to ``pkt_in_last``.

A length error can only be seen as the words arrive. When ``pkt_in_last`` comes
early, the words received are written. When it is missing on the last data word,
the count + 1 words are written and the extra words are taken and dropped up to
``pkt_in_last``. A READ header without ``pkt_in_last`` is not performed, and its
extra words are dropped in the same way. All of these are answered FORMAT.

Program memory is written a whole line at a time. Words 0 to 6 of a line are kept in
a staging register of that memory, and the write of word 7 writes the line made of
the staged words and word 7. A line is therefore written with words 0 to 7 in
order, normally as one burst. Each word read from program memory reads the line.


Register map
------------

Addresses are word addresses. Unused bits read as 0 and are ignored on writes. The
reset column names the narrowest reset that clears the register, and ``rst_fast_n``
also clears every register that the other two clear. The last column also names
what a request needs, in addition to the port itself being out of reset.

.. list-table::
   :header-rows: 1
   :widths: 17 17 7 14 13 32

   * - address
     - register
     - access
     - reset value
     - reset
     - contents and condition
   * - 0x00000
     - ID
     - R
     - 0x5453_5102 (0x5453_5103 in release 1.4)
     -
     - block identity, [7:0] revision (0x01 in release 1.0, 0x02 in releases 1.1
       to 1.3, 0x03 in release 1.4)
   * - 0x00001
     - GATES
     - RW
     - 0x7
     - rst_fast_n
     - [0] probe_run, [1] half_run, [2] qtr_run. Reads the setting in effect.
   * - 0x00002
     - GROUP_POS
     - RW
     - 0
     - rst_half_n
     - [1:0] group position of this chip
   * - 0x00003
     - GROUP_LATENCY
     - RW
     - 0
     - rst_half_n
     - [4:0] group latency L in clk_fast cycles
   * - 0x00004
     - STATUS
     - R
     -
     -
     - [2:0] gate setting in effect, [4] clk_qtr logic in reset (section rst_half_n and rst_qtr_n), [8+q] sequencer
       q running
   * - 0x00005
     - PARAMS
     - R
     - NUM_COND
     -
     - [7:0] number of condition units
   * - 0x00010 + k
     - LINK_CTRL[k]
     - RW
     - 0
     - rst_half_n
     - [0] enable, [1] training, [2] ``fixed_frame`` (release 1.1), [5:4] partner
       position
   * - 0x00018 + k
     - LINK_STATUS[k]
     - R
     - 0
     - rst_fast_n
     - [0] aligned, [1] seen, [2] dropped (release 1.4)
   * - 0x00100 + 8u
     - UNIT_CTRL[u]
     - RW
     - 0
     - rst_half_n
     - [0] enable, [7:4] lane. Shadowed, a write commits the unit's set.
   * - 0x00101 + 8u
     - UNIT_MASK[u]
     - RW
     - 0
     - rst_half_n
     - mask, shadowed
   * - 0x00102 + 8u
     - UNIT_LOW[u]
     - RW
     - 0xFFFF_FFFF
     - rst_half_n
     - lower bound, shadowed
   * - 0x00103 + 8u
     - UNIT_HIGH[u]
     - RW
     - 0
     - rst_half_n
     - upper bound, shadowed
   * - 0x00104 + 8u
     - UNIT_THRESHOLD[u]
     - RW
     - 0xFFFF_FFFF
     - rst_half_n
     - counter threshold, shadowed
   * - 0x00105 + 8u
     - UNIT_COUNT[u]
     - RW
     - 0
     - rst_half_n
     - read: event counter, write: clear. Needs half_run.
   * - 0x00800 + j
     - LOCAL_SELECT[j]
     - RW
     - 0
     - rst_half_n
     - [6:0] select of local bit j
   * - 0x00900 + 16q
     - SEQ_CTRL[q]
     - W
     - 0
     - rst_qtr_n
     - [0] run, [1] halt. Reads 0. Needs qtr_run and clk_qtr out of reset.
   * - 0x00901 + 16q
     - SEQ_START[q]
     - RW
     - 0
     - rst_qtr_n
     - [5:0] start state. Same condition.
   * - 0x00902 + 16q
     - SEQ_STATE[q]
     - R
     - 0
     - rst_qtr_n
     - [5:0] state, [8] running. Same condition.
   * - 0x00A00
     - CAP_CTRL
     - W
     - 0
     - rst_half_n
     - [0] start, [1] stop. Reads 0. Writes need half_run.
   * - 0x00A01
     - CAP_POST
     - RW
     - 0
     - rst_half_n
     - [9:0] samples stored after the trigger sample
   * - 0x00A02
     - CAP_STATUS
     - R
     - 0
     - rst_half_n
     - [0] running, [1] triggered, [2] wrapped, [25:16] write pointer
   * - 0x00A03
     - CAP_TRIG_PTR
     - R
     - 0
     - rst_half_n
     - [9:0] entry of the trigger sample
   * - 0x00A08 + k
     - CAP_LANE[k]
     - RW
     - 0
     - rst_half_n
     - [3:0] sample lane stored as word k
   * - 0x04000 + 512q + 8n + w
     - program memory q
     - RW
     - not reset
     -
     - word w of the program word of state n. Needs qtr_run, clk_qtr out of
       reset and sequencer q halted.
   * - 0x10000 + 8i + w
     - capture data
     - R
     - not reset
     -
     - word w of entry i. Needs half_run and the capture stopped.

.. list-table:: Windows
   :header-rows: 1
   :widths: 30 35 35

   * - window
     - addresses
     - mapped words
   * - global registers
     - 0x00000 to 0x0001F
     - 0x00 to 0x05, 0x10 to 0x12, 0x18 to 0x1A
   * - unit u, u < 40
     - 0x00100 + 8u, 8 words
     - offsets 0 to 5 of units below NUM_COND
   * - local selects
     - 0x00800, 64 words
     - all
   * - sequencer q
     - 0x00900 + 16q, 16 words
     - offsets 0 to 2
   * - capture registers
     - 0x00A00, 16 words
     - offsets 0 to 3 and 8 to 15
   * - program memory q
     - 0x04000 + 512q, 512 words
     - all
   * - capture data
     - 0x10000, 8,192 words
     - all, read only

A READ of the global registers takes each word from its register at an edge R and
returns the value that the register holds before R, so a value that the register
takes at an edge before R is returned. For a header that moves at edge H, the words
are taken at these edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - word of the response
     - taken at edge
   * - first data word
     - H + 6, before the response header is offered, whatever ``pkt_out_ready`` does
   * - each later data word
     - P + 4, where P is the first rising edge of ``pkt_clk`` at which
       ``pkt_out_valid`` is 1 with the word before it

While ``pkt_out_ready`` stays 1, data word *i* (0 for the first) is therefore taken at
H + 6 for *i* = 0 and at H + 8 + 6i for *i* ≥ 1. Back-pressure moves the later words
but never the first, and an idle gap before the header or a request that follows the
previous response back to back leaves these edges as they are. Other registers that
are read while the logic behind them changes return the value of one clk_half cycle
within the request.


Write timing
------------

Each data word of a WRITE moves at a rising edge W of ``pkt_clk``. The register that
it writes takes the new value at edge A = W + 4, and reads answered after the
response return it. The logic behind the register uses the new value as the table
gives, with the steps and edges of section Edges, steps and phases. V is the edge
at which the vector register loads (section Local delay), and *c* is the clk_fast
cycle in which the low beat of a sample is on ``probe_data``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - register
     - the new value is used
   * - GATES
     - from step *n*, the first step with E(n) > A (section Gating and idle)
   * - GROUP_POS
     - in the vectors loaded at edges V > A + 4
   * - GROUP_LATENCY
     - by the frame hold of each link from edge A, and for the own slot in the
       vectors loaded at edges V > A + 4
   * - LINK_CTRL[k]
     - in the frames of the steps *s* with E(s) + 13 > A, and in the vectors loaded
       at edges V > A + 4
   * - UNIT_CTRL[u]
     - the committed set, from the first step *s* with E(s) ≥ W
   * - UNIT_MASK[u] to UNIT_THRESHOLD[u]
     - in the shadow from A, and in the active set from the next commit
   * - UNIT_COUNT[u]
     - the counter restarts from 0 with the first sample of the first step *s*
       with E(s) ≥ W, so it holds the count of the samples of step *s* on
   * - LOCAL_SELECT[j]
     - in the local bits of the steps *s* with E(s) + 12 > A
   * - SEQ_CTRL[q], SEQ_START[q]
     - at the first clk_qtr edge after W + 6 (section Commands)
   * - program memory
     - words 0 to 6 in the staging register from A, and word 7 writes the line at
       the first clk_qtr edge after W + 6
   * - CAP_CTRL
     - ``start``: the first sample stored, at entry 0, is the first valid one with
       *c* + 3 ≥ A. ``stop``: the last sample stored is the last valid one with
       *c* + 3 ≤ A − 4.
   * - CAP_POST
     - if A comes before the clk_half edge that takes the capture trigger
   * - CAP_LANE[k]
     - as word *k* of the entries of samples with *c* + 5 > A

Each step *s* therefore uses every unit, select and link setting entirely old or
entirely new. UNIT_CTRL and UNIT_COUNT apply to the step that starts at W or W + 2,
LOCAL_SELECT to the local bits loaded at the first step boundary after A, and
LINK_CTRL to the frame loaded at the first edge E(s) + 13 after A. These steps
assume that the clk_half data branch runs through them. With the branch stopped, the
samples held in the unit pipeline are evaluated with the set in effect when they
move on.


Gating and idle
---------------

GATES controls three root clock gates. The chip idles through most of an emulation
run with the links up and everything else stopped, which is GATES = 0 with the links
enabled.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - enable
     - branch
     - requests refused with STOPPED while 0
   * - probe_run
     - clk_fast probe ingress
     - none
   * - half_run
     - clk_half data: sample path, condition units, local select, capture ring
     - UNIT_COUNT, CAP_CTRL writes, capture data
   * - qtr_run
     - clk_qtr: exchange, sequencers, program memories, trigger outputs,
       ``trig_clk``
     - sequencer registers, program memory

The clk_fast links and clock control, and the clk_half control branch (packet port,
configuration registers, ``pkt_clk``), always run. A packet can therefore always
leave idle. A write of GATES changes all three gates together, in the last cycle of
a step while both divided clocks are low, and its response is sent once the new
setting is in effect. A stopped branch keeps its register contents and continues
from them when it starts again.

The setting written by a GATES write is in effect from step *n*, the first step
that starts after the edge A at which the write's register takes it (section Write
timing). The gates change at edge E(n) − 1, so edge E(n) is the first edge of each
branch with the new setting. Every step then has one setting, and the effects of a
change from step *n* are these:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - enable
     - cleared in step n
     - set in step n
   * - probe_run
     - The second sample of step n − 1 and later samples are invalid.
     - The second sample of step n − 1 is the first that can be valid.
   * - half_run
     - The samples of steps n − 1 onward are not evaluated. The samples of earlier
       steps that are in the unit pipeline are held there, and are evaluated and
       counted after the restart. The frames of steps n − 3 onward carry zeros.
     - The samples of step n − 1 onward are evaluated. The frames of steps n − 3
       to n − 1 carry zeros as well, and step n is the first whose local bits are
       carried.
   * - qtr_run
     - The sequencers, the exchange and ``trig_clk`` stop after edge E(n − 1).
     - They restart at edge E(n).

The samples of step *s* are evaluated when half_run is in effect in step *s* + 1,
in which they enter the sample register, and the frame of step *s* and the own slot
of the vector of step *s* carry its local bits when half_run is in effect in each of
the steps *s* to *s* + 3. Steps *s* to *s* + 3 cover the evaluation of step *s* and
the load of its local bits at edge E(s) + 12.

While half_run is 0 the capture ring stores nothing, and a capture trigger that
comes and goes while the branch is stopped is not taken. While qtr_run is 0
``trig_clk`` is stopped low and ``trig_out`` keeps the value of its last edge. The
receiver, which saw no edge since, takes that value once, at the first ``trig_clk``
edge after the branch restarts.
The capture trigger is held in the same way, and so is the ``trig_in`` register,
whose value the local bits keep using. A capture started while the clk_qtr branch is
stopped takes a held capture trigger at once. To avoid a repeated trigger, halt every
sequencer and wait two steps before qtr_run is cleared. The vectors of the first
D + 1 steps after the clk_qtr branch restarts are not specified.

A reset of a divided domain runs that domain's branch while it is asserted, even
with its gate closed, so that the logic behind it is cleared. The logic is in reset
at every edge that the branch passes only for the reset, so a stopped branch makes
no transition and takes no ``trig_in`` value or capture trigger before it is cleared. ``trig_clk`` stays low
through a ``rst_qtr_n`` while qtr_run is 0, and the receiver sees the cleared
``trig_out`` at the first ``trig_clk`` edge after the branch restarts. GATES is
cleared to 0x7, all branches running, only by ``rst_fast_n``.


Resets
------

No port takes or offers a transfer while the logic behind it is in reset. At every
rising edge of ``pkt_clk`` or ``trig_clk`` at which that logic is in reset,
``pkt_in_ready`` and ``pkt_out_valid`` are 0 and ``trig_out`` is 0. The port
registers are cleared one edge of their clock before the logic enters reset, and
they leave reset at the same edge as the logic.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 44

   * - reset
     - kind
     - minimum length
     - clears
   * - rst_fast_n
     - synchronous to clk_fast, sampled at the pin
     - low at 16 consecutive clk_fast edges
     - the whole block, GATES and LINK_STATUS included. Memories keep their
       contents.
   * - rst_half_n
     - asynchronous, synchronized in clk_half
     - 4 clk_half cycles (8 clk_fast cycles)
     - packet port and program line staging (the staged words become 0), GROUP_POS, GROUP_LATENCY, LINK_CTRL,
       the sample register, unit registers, pipelines and counters, local selects
       and the local select register, capture registers and state
   * - rst_qtr_n
     - asynchronous, synchronized in clk_half, then in clk_qtr
     - 4 clk_qtr cycles (16 clk_fast cycles)
     - exchange, sequencers (halted, state 0, SEQ_START 0), ``trig_out``, capture
       trigger, ``trig_in`` register. Program memories keep their contents.

rst_fast_n
~~~~~~~~~~

Let edge R be the first edge at which the pin is sampled low. ``pkt_clk`` and
``trig_clk`` may rise at edge R, and they do not rise again until the release. A
word that moves at edge R or earlier is taken by logic that is not yet in reset, and
the reset then cuts its packet as ``rst_half_n`` does (section Transfers cut by a
reset). Cycle R is the clk_fast cycle that edge R starts, and no probe beat
presented from cycle R on is stored. A sample whose two beats were both presented
before cycle R may be stored or not. The links send zeros from edge R + 3 or R + 4.

Behind the stopped forwarded clocks, the port registers of the divided domains and
then their logic enter reset. The divided clocks run on for a drain of eight
clk_fast cycles, which gives at least two clk_qtr edges with the divided resets
asserted, and then stop low. They have stopped by the last edge of a minimum-length
pulse.

After release the divided clocks first rise at edge 4. The clk_half logic is held in
reset at edges 4, 6, 8 and 10, and the clk_qtr logic at edges 4 and 8. When the pin
has been low since power-up, the divided clocks may not have run before the release,
so the logic is certain to be in reset only from edge 8, and the port registers from
edge 6 (clk_half) and edge 4 (clk_qtr). ``pkt_clk`` and ``trig_clk`` first rise at
edge 8, the start of step 1, so after the release they never carry the power-up
values of the port registers. At power-up edge R is the first clk_fast edge, and a
forwarded clock that rises there carries the power-up values. The receivers must
be held in reset with the block until the release. At their edges 8 and 10, ``pkt_in_ready`` and ``pkt_out_valid`` are 0,
and at edge 8 ``trig_out`` is 0. All logic works from edge 12, the start of step 2,
where ``pkt_in_ready`` rises, so a request word presented in the first ``pkt_clk``
cycle after that edge is taken at edge 14.

The network's logic at the north ports must be reset with every ``rst_fast_n`` of
the block, since it gets no ``pkt_clk`` or ``trig_clk`` edge from edge R + 1 to
edge 7 in which to drop a word that it presented across the reset.

The release is a timed event that aligns the dividers of a group. Every chip of the
group must release ``rst_fast_n`` in the same clk_fast cycle. A ``rst_fast_n`` of
one chip alone takes that chip out of step with the group, and the whole group must
then be reset together.

rst_half_n and rst_qtr_n
~~~~~~~~~~~~~~~~~~~~~~~~

Both pins pass a three-stage synchronizer on the clk_half control branch, which
runs in idle but stops with the other divided clocks under ``rst_fast_n``. The
synchronized ``rst_qtr_n`` then passes two further stages on clk_qtr. Edge H1 is the
first rising edge of clk_half at which the first stage takes the new value of the
pin. That is the first edge after the change, or the next one when the change falls
within the setup window of the first stage. H2, H3 and so on are the following
rising edges of clk_half. Outside ``rst_fast_n`` these are the rising edges of
``pkt_clk``. A pin of either domain released while ``rst_fast_n`` holds the block
counts from the clk_half edges 4 and 6 after the release, which ``pkt_clk`` does not
carry, so the logic of both domains then works from edge 12 as after ``rst_fast_n``
alone. For ``rst_qtr_n``, edge Q1 is the first rising edge of clk_qtr after H3, which is H4 or H5, and Q2 and Q3 are the
clk_qtr rising edges that follow. A fall and a rise of the pin are counted in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - event
     - rst_half_n
     - rst_qtr_n
   * - port registers cleared (pin falls)
     - H3
     - Q2
   * - logic in reset (pin falls)
     - from H4
     - from Q3
   * - logic in reset (pin rises)
     - up to H3
     - up to Q2
   * - logic and port registers work again (pin rises)
     - H4
     - Q3

For ``rst_half_n``, ``pkt_in_ready`` rises at the edge at which the logic works
again. Its clears take effect as writes taken at edge A = H4 (section Write timing).
A capture write that falls at H4 still takes place. GATES and the clk_qtr domain are not affected. Because LINK_CTRL and the
local selects are cleared, the links send zeros from the reset on. The reset
therefore takes the chip out of the group's exchange. When the local select
register is cleared between the frame load of a step (E(s) + 13) and its load into
the delay line (E(s) + 16), the partners hold that step's bits while the block's
own slot holds zeros. The group must bring the chip back as after a first
configuration: GROUP_POS, GROUP_LATENCY and LINK_CTRL written, the links trained. LINK_STATUS is
not reset, but with its link disabled its bits read 0 from the first update after
LINK_CTRL is cleared, one step later at most.

For ``rst_qtr_n``, STATUS bit 4 is set at edge H3 of the pin's fall and cleared at
edge Q3 − 2 of its rise, and while it is set every request for a sequencer register
or a program memory is answered RESET. The local
delay line is cleared, so for the first D steps after the reset the block's own slot
is zero while its partners hold its bits. The sequencers are halted and do not use
these vectors.

Transfers cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - transfer
     - reset
     - outcome
   * - request words into the packet port
     - rst_half_n
     - A partly received request is dropped without response. The network must
       drop the rest of the packet and send it again after the reset.
   * - response words out of the packet port
     - rst_half_n
     - The response is cut and ``pkt_out_last`` is not seen. The network must drop
       the partial response.
   * - sequencer or program request, clk_half to clk_qtr
     - rst_qtr_n
     - A pending WRITE is answered RESET. A program line is then either the old or
       the new line, never a mix, and a register either old or new. A READ whose
       header has been sent returns 0 for each word not yet read. A READ whose
       header has not been sent is answered RESET.
   * - sequencer or program request, clk_half to clk_qtr
     - rst_half_n
     - No response. The access is either done or not, with the same outcomes for
       the data.
   * - GATES write, clk_half to clk_fast
     - rst_half_n
     - The new setting takes effect entirely or not at all.
   * - unit commit or counter clear in progress
     - rst_half_n
     - Cancelled. The unit leaves reset with the reset values of its shadow and
       active sets and a counter of 0.
   * - capture trigger, clk_qtr to clk_half
     - rst_qtr_n
     - The trigger is taken once or not at all.
   * - ``trig_in`` bits into the local bits, clk_qtr to clk_half
     - rst_qtr_n
     - The bits read 0 from the reset on.
   * - local bits into frames and the delay line, clk_half to clk_fast and
       clk_qtr
     - rst_half_n
     - Zero from the reset on, in whole frames.
   * - frame hold into the vector, clk_fast to clk_qtr
     - rst_qtr_n
     - The vector is cleared, and the partners' slots refill at the first clk_qtr
       edge after the reset.

``rst_fast_n`` cuts every transfer, and after it the block starts from its reset
state.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - program memory access while its sequencer runs
     - BUSY, nothing read or written. The other program memories can be accessed.
   * - sequencer register access while the sequencer runs
     - Allowed. SEQ_STATE returns the state at the clk_qtr edge that serves the
       read. SEQ_START is used by the next ``run``.
   * - SEQ_CTRL command at the edge at which a branch halts the sequencer
     - The command applies.
   * - capture data read while the capture writes
     - BUSY.
   * - capture registers read while the capture writes
     - Allowed. The value of one clk_half cycle within the request.
   * - unit configuration written during evaluation
     - Each step uses the old or the new set entirely, switching at the step of
       section Write timing.
   * - UNIT_COUNT cleared during counting
     - The counter restarts from 0 at the step of section Write timing. The counts
       of earlier steps are lost.
   * - LOCAL_SELECT or LINK_CTRL written during evaluation
     - The bit or frame of each step follows the old or the new value entirely,
       switching at the step of section Write timing.
   * - CAP_LANE written during capture
     - Each word of an entry follows the old or the new value, switching at the
       sample of section Write timing.
   * - CAP_POST written during capture
     - Used if its register takes it before the edge that takes the trigger.
   * - CAP_CTRL written while samples arrive
     - The samples stored are those of section Write timing.
   * - capture trigger in the clk_half cycle of a stop or start
     - Order free. The capture stops or restarts, and ``triggered`` may be set.
   * - several sequencers on one trigger bit or on the capture trigger
     - The OR of their bits. Only the first capture trigger of a capture counts.
   * - request to a stopped branch
     - STOPPED at once, without waiting on the stopped clock.
   * - request to the clk_qtr logic in reset
     - RESET at once.
   * - request while the packet port is in reset
     - Not taken, ``pkt_in_ready`` is 0.
   * - two link sources with the same position, or a link on GROUP_POS
     - The slot holds the OR of the sources.
