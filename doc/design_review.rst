Napier-TSQ design review
========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case through
the plan, and the plan was changed as stated. A second review of the revised design
found five further cases, C1 to C5. Bench runs are named by their testbench run, and
flow checks by their script.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With an asynchronous ``rst_fast_n``, a release close to the first
       synchronizer flop's clock edge starts one chip's divider a cycle late. That
       chip pairs the wrong beats and its partners frame its beats across two
       steps, and nothing reports it.
     - serious
     - ``rst_fast_n`` is synchronous and timed at the pin, and the divider starts a
       fixed number of cycles after release. Links send a training frame during
       bring-up and report whether beat 0 arrived at the programmed phase. A lone
       ``rst_fast_n`` requires a group reset.
     - reset_fast (release to divider phase at the forwarded clocks), misalign
       (partner released a cycle late reads not aligned)
   * - R2
     - ``rst_fast_n`` stopped the divided clocks with ``pkt_in_ready``,
       ``pkt_out_valid`` and ``trig_out`` frozen, possibly at 1, so the network
       completed handshakes into logic in reset. A random power-on state does the
       same.
     - serious
     - ``rst_fast_n`` resets the whole block, and the divided domains stay in reset
       for their minimum length after the divider restarts. The handshake and
       trigger outputs are cleared ahead of the logic (see C2).
     - reset_fast, reset_half, reset_qtr, reset_all (minimum length, mid-packet,
       random start, no handshake output high while a reset behind it is asserted)
   * - R3
     - In idle the macros have no clock. A capture read returned stale data or
       waited for ever, and held up the packet that would end idle. A program write
       was accepted and lost.
     - serious
     - A request that needs a stopped branch is refused with STOPPED at once.
     - idle (capture read and program write give STOPPED, then succeed after the
       branch is started)
   * - R4
     - Configuration reset to zero makes 0 ≤ (lane & 0) ≤ 0 true and a zero
       threshold reached, and the identity select sent 64 ones to the partners
       after a lone ``rst_half_n``.
     - serious
     - Units leave reset disabled with an empty range, and every local select
       leaves reset at constant 0.
     - reset_half, reset_all (local bits on the links are zero until programmed)
   * - R5
     - Four program macros in one row need about 155 um with channels, against
       about 108 um in the east half of the die.
     - serious
     - The program memories form a 2 x 2 group at the north-east corner, the
       columns facing one shared channel.
     - floorplan check (macro placement and orientation)
   * - R6
     - The divider, phase flags and gate enables sat at the clk_fast root, about
       85 ps, against leaves near 360 ps. Their register pairs had 140 to 300 ps of
       skew and needed over 100 ps of hold padding at the fast corner.
     - serious
     - Only the divider, bypass muxes and root gates are at the root, and the
       divider drives only the muxes. The phase counter and gate-enable register
       sit on clk_fast leaves.
     - crossing-skew script at every corner
   * - R7
     - The packet and trigger ports ran on divided clocks that no port carried. A
       network launching a clk_fast cycle off phase had 33 ps left after its 750 ps
       budget, and a clk_fast receiver took each word two or four times.
     - serious
     - ``pkt_clk`` forwards clk_half and ``trig_clk`` forwards clk_qtr, each a
       generated clock on its port, and the north ports are timed against them.
     - sign-off timing in func, registers (north ports driven from the forwarded
       clocks)
   * - R8
     - A binary count 00, 01, 10, 11 makes clk_qtr rise on a falling edge of
       clk_half, so the timer gives clk_half to clk_qtr paths 1,667 ps where the
       silicon gives 833 ps.
     - serious
     - The divider counts 00, 11, 10, 01, so both divided clocks rise together.
     - assertion in every bench run that each ``trig_clk`` edge meets a
       ``pkt_clk`` edge, on RTL and netlists
   * - R9
     - About 175 ps of divider, mux and gate delay precede the divided trees at SS.
       Padding clk_fast to match breaks its 380 ps target, and keeping it at
       380 ps leaves crossing pairs 50 to 95 ps apart.
     - serious
     - The insertion budget is set per crossing: clk_fast leaves 340 to 380 ps,
       divided crossing registers within 60 ps of their partners and at most
       440 ps, other divided leaves at most 450 ps. A trial tree is measured before
       the outline is frozen.
     - insertion-delay script and crossing-skew script, on the trial tree and each
       routed run
   * - R10
     - In shift the bypass skipped the divider's clock-to-output, 74 to 78 ps at
       SS, and the scan_clk skew reached about 118 ps.
     - serious
     - Each bypass leg has a delay matched to the divider.
     - skew script in shift mode
   * - R11
     - No chip knew its position, so each put its own bits in the same slot and the
       four vectors of a group were permutations of one another.
     - serious
     - Each chip has a group position and each link its partner's position, and
       slot k holds the bits of the chip at position k.
     - exchange (partner models at positions other than the block's own, checked
       against the reference model)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - The probe latency table left out the transmit frame register.
     - minor
     - Added. The probe path takes 16 of the 17 cycles.
     - conditions (probe to ``link_tx`` latency)
   * - M2
     - The local delay is not simply the group latency in steps.
     - minor
     - The delay is 2 + ⌈L/4⌉ steps, derived in the interface specification.
     - exchange, at several group latencies
   * - M3
     - Pulses from a divided clock into clk_fast, such as the capture trigger and
       write strobes, are seen at several edges.
     - minor
     - Every pulse between clocks is qualified by the phase flags in the receiving
       domain.
     - capture (one trigger taken once), registers (each write takes effect once)
   * - M4
     - A link enable written mid-step mixes zero and live beats in one frame.
     - minor
     - Link enables take effect at a step boundary.
     - exchange
   * - M5
     - In idle the links kept sending the frozen local bits.
     - minor
     - The links send zeros while the data branch is stopped.
     - idle
   * - M6
     - Separate writes of the bounds leave a mixed range for some samples.
     - minor
     - Bounds and mask are shadowed and take effect together at a step boundary.
     - conditions (writes during evaluation)
   * - M7
     - Root and configuration gate enables are scan flops, so shifted data could
       close a tree.
     - minor
     - The test enable of every clock gate is ``test_mode``.
     - scan shift simulation through every chain
   * - M8
     - The clk_fast trunk from the south pin had to cross the capture rows.
     - minor
     - The pin and trunk use a channel at the centre of the rows.
     - floorplan check (pin sides, keep-outs)
   * - M9
     - A plain 32-bit event counter wraps and drops the reached bit.
     - minor
     - The counter saturates.
     - conditions covers counting and thresholds. Saturation needs 2\ :sup:`32`
       matches and is not reached in simulation.
   * - M10
     - Correcting tree means does not bound the skew of register pairs.
     - minor
     - The correction step measures the register pairs of each crossing.
     - crossing-skew script
   * - M11
     - Sequencers running from unwritten memory after reset give unknown outputs,
       and program writes need a halted sequencer.
     - minor
     - Sequencers leave reset halted.
     - reset_qtr, four-state reset simulation
   * - M12
     - A registered ``pkt_out_ready`` loses or repeats a word when ready changes.
     - minor
     - ``pkt_out_ready`` enables the output registers directly, with no path from
       an input port to an output port.
     - registers (random back-pressure)
   * - M13
     - The throughput figures depend on the program.
     - minor
     - The workload programs every unit to match every sample and every sequencer
       to advance in every step.
     - workload
   * - M14
     - A ``rst_half_n`` in mid-response truncates a packet.
     - minor
     - The interface specification states the outcome.
     - reset_half
   * - M15
     - Hold buffers at about 2,240 macro inputs add roughly 11,000 cells after
       synthesis.
     - minor
     - Room is left in the pin channels, and the planned cell count refers to the
       synthesized netlist.
     - floorplan check (channel widths), sign-off hold at the fast corner
   * - M16
     - Link registers that load once per step are clocked at 1.2 GHz in idle.
     - minor
     - They are clock-gated by beat phase.
     - workload (idle phase, idle power ratio)
   * - M17
     - The trigger pins above the program row were far from their registers.
     - minor
     - The trigger pins are just west of the program group.
     - floorplan check (pin sides)
   * - M18
     - All 16 capture macros at 3 mW give 48 mW, where one written bank gives
       12 mW.
     - minor
     - None. The sign-off setting is per macro and cannot tell banks apart, so the
       figure covers whichever bank is written.
     - sign-off static IR
   * - M19
     - Per-clock uncertainty puts 50 or 100 ps on one-period crossings into the
       divided clocks where 25 ps would do.
     - minor
     - None. Sign-off holds each clock's uncertainty to its own 3%, and the capture
       clock's value is the conservative one.
     - sign-off timing in func
   * - M20
     - The RTL ties ``scan_out`` low while the netlist drives it from the chains.
     - minor
     - Equivalence holds ``scan_en`` and ``test_mode`` at 0 and leaves the scan
       outputs out.
     - equivalence check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A ``rst_half_n`` in idle reaches no logic behind the closed data gate. When
       the branch starts again, the units run with their old configuration while
       the registers read their reset values. ``rst_qtr_n`` has the same fault.
     - serious
     - The synchronized reset holds the branch gate open until the logic behind it
       has been cleared, for both divided domains.
     - reset_half and reset_qtr with the branches stopped, idle
   * - C2
     - Port outputs cleared asynchronously change between their clock edges, so
       the receiver can see ready or valid fall inside its setup window. Under
       ``rst_fast_n`` the forwarded clocks stopped before the outputs were low.
     - serious
     - The port registers are synchronous-reset flops cleared one edge ahead of the
       logic. A later random-start simulation showed that the divided clocks may
       not run at all during a power-up reset, so the forwarded clocks are now
       gated: they stop at the first edge that samples ``rst_fast_n`` low and first
       rise at edge 8 after release, when the port registers have been cleared.
     - reset_fast, reset_all, four-state and random-start reset simulation
       (outputs change only at forwarded clock edges, no offer at a forwarded edge
       while the logic behind is in reset)
   * - C3
     - With probe_run cleared the input registers held their last beats and the
       sample register kept pairing them, so counters kept counting and the
       capture kept storing the frozen sample.
     - serious
     - A sample is valid only if both beats were sampled with the probe branch
       running and ``probe_valid`` high.
     - idle, conditions (``probe_valid`` low)
   * - C4
     - With the data branch stopped the links sent zeros, but the exchange still
       placed the frozen local bits in the block's own slot, so this chip's vector
       differed from its partners'.
     - serious
     - One step-aligned flag zeroes the local bits of a step on the links and in
       the own slot alike.
     - idle, exchange
   * - C5
     - A sequencer or program request made while ``rst_qtr_n`` held the clk_qtr
       logic in reset waited for a completion that never came, and the packet port
       stopped answering.
     - serious
     - Such requests are answered RESET at the header, and a pending write ends
       with RESET when the reset asserts.
     - reset_qtr (requests in each cycle around the reset)

Findings from the layout
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first power windows on the routed layout gave an idle ratio of 27.6%
       against 15%. In idle the control branch of clk_half still toggled its whole
       tree, which reached 1,656 inferred gates in the condition units and 448
       ungated select registers across the die. That tree took 2.7 mW of the
       6.8 mW of idle standard-cell power.
     - serious
     - The configuration registers are gated below the control root: a gate for
       all condition units, a unit gate and one gate for each register group in
       each unit, one gate for the select registers, and a gate for the bridge's
       staged words with one for each word. The control tree in idle then reaches
       the packet port, the configuration registers and these few gates.
     - idle ratio script on the two power windows, conditions (shadow writes
       commit only with the control write, threshold bits), registers

The unit and group gates and the select gate were worked through as the plan was.
The previous and the gated units were run side by side on random inputs in every
cycle, with writes on consecutive cycles, control writes during a pending commit
and resets in every cycle of the commit pipeline, and no difference was found. The
gate in front of all units and the bridge gates came later and were checked only by
the bench and the four-state reset simulation.

Review of the dividing root gates and the forwarded clocks
-----------------------------------------------------------

The clock report of run full5 missed the insertion delay, and the divided clocks
were then made by the root gates themselves (section Clock structure of the
design document), and the forwarded clock gates were moved onto the registered
``rst_fast_n`` pin. Two further reviewers had only the requirements, the revised
design document and the interface document. One worked through the dividing
gates (D1 to D12), the other the forwarded clocks under ``rst_fast_n`` (F1 to F8).
Each finding was then checked against the RTL with a directed simulation or the
constraints. One was a fault of the RTL. The others were faults of the documents,
or are handled by the RTL or the constraints as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F2, D1
     - With GATES = 0 and a sequencer left running, a ``rst_qtr_n`` pulse holds the
       clk_qtr branch open. ``trig_clk`` rose six times while qtr_run was 0, and
       the network took the held ``trig_out`` (0101) at the first two of them.
     - serious
     - The ``trig_clk`` gate also takes qtr_run. The clk_qtr logic is held in
       reset at every edge that passes the stopped branch only for the reset
       (design document, section Resets).
     - directed simulation before and after the fix; testbench check that
       ``trig_clk`` never rises while qtr_run is 0, and the idle test's
       ``rst_qtr_n`` pulse with a sequencer left running (``make
       test-bench-trig-clk`` shows it failing on the earlier RTL)
   * - D2
     - After half_run is cleared and set again, the frames and the block's own
       slot of the steps around the restart were said to carry stale local bits.
       Simulation showed zeros for every step until the data branch had run for
       four steps, so the RTL is stricter than the interface's rule.
     - minor
     - The interface states exactly when the local bits stop and restart around a
       half_run change, and that samples in flight at the stop are counted and
       written when the branch restarts.
     - testbench idle test, frames checked around a stop and a restart of the
       data branch in both clk_half cycles
   * - D3
     - ``rst_half_n`` whose first reset edge falls two cycles after a step's frame
       load leaves that step's bits in the frames but not in the own slot, so the
       group applies different vectors in that step.
     - minor
     - No change of the RTL. ``rst_half_n`` clears LINK_CTRL and GROUP_POS, so it
       takes the chip out of the exchange in any case. The interface states this
       and that the group is formed again as after a GROUP_POS write.
     - none; the interface states the outcome
   * - D4
     - The design document said only that the forwarded gates take the registered
       pin, which would restart them at edge 4 with the port registers at their
       power-up values.
     - minor
     - The document states the run flag, set at edge 7 by the release count, that
       the enable also takes.
     - four-state reset simulation; testbench reset_fast
   * - D5, F4
     - From power-up the clk_half logic is certainly in reset only from edge 8, so a
       pending GATES write or LINK_CTRL value could reach clk_fast earlier.
     - none
     - None needed: a clk_fast hold flag, settled during the reset, clears the
       links, the frames and the local-live flag and overrides GATES writes through
       edge 11. Simulated with those values forced until edge 7.
     - four-state reset simulation, random start states
   * - D6, F1
     - The north ports had only setup budgets, so data could reach a pin before
       the forwarded clock edge and be taken a cycle early.
     - minor
     - The constraints already time hold at the pins against the forwarded clocks
       (minimum input and output delay 0). The interface now gives those
       minimum budgets.
     - sign-off hold in func at both corners
   * - D7
     - A unit commit was said to judge the two samples of a step with different
       settings.
     - none
     - None needed: each unit stages its active settings along its pipeline.
     - testbench, commit timing and single-unit commits
   * - D8, D9
     - The section Insertion delay still described the divider, its inverter and
       the bypass legs, and the budget table had no row for the clk_half to clk_qtr
       crossings.
     - minor
     - Both sections were rewritten for the root gates.
     - clock report
   * - D10, D11, F6, F7
     - The interface did not say when a link setting is taken, what a local select
       on ``trig_in`` reads while clk_qtr is stopped, or how often the receiver sees
       a ``trig_out`` held across a qtr_run stop.
     - minor
     - The interface states the frame register load, the held ``trig_in`` value and
       that the held ``trig_out`` is seen once, at the first edge after the restart.
     - none; wording
   * - D12
     - Leaving shift can glitch the root mux, and the phase counter, GATES and the
       memories then hold scanned data.
     - minor
     - The interface states that ``test_mode`` changes only with both clocks
       stopped, that a group-wide ``rst_fast_n`` follows shift, and that memory
       contents are lost in shift.
     - none; wording
   * - F3
     - Built like the clk_half synchronizer, the clk_qtr port registers would be
       cleared only at edge 8 after a power-up, and ``trig_clk`` edge 8 would carry
       a value loaded from unreset logic.
     - none
     - None needed: the clk_qtr port registers are also cleared from the clk_fast
       hold flag, so ``trig_out`` is 0 at edge 8. The design document now says so.
     - four-state reset simulation; testbench reset_fast
   * - F5
     - Edges H and Q of the divided resets were counted on ``pkt_clk``, which does
       not run under ``rst_fast_n``. A ``rst_half_n`` released three cycles before
       edge 0 makes ``pkt_in_ready`` rise at edge 12, where the definition gives 14.
     - minor
     - H and Q are counted on clk_half and clk_qtr edges, and the combined release
       is stated.
     - testbench reset_all
   * - F8
     - A word that the network presents across a ``rst_fast_n`` was said to be
       dropped, but the network gets no ``pkt_clk`` edge from edge R + 1 to edge 7.
     - minor
     - The interface states that the network's north-port logic is reset with every
       ``rst_fast_n``.
     - none; wording


Review of the release 1.1 change
--------------------------------

Release 1.1 numbers the training frame (section Release 1.1 change of the design
document). One further reviewer had only the requirements, the design document, the
interface document and the change to both, and worked the cases through the
interface's own edge numbering with a small arithmetic model of the beats, holds,
step count and status updates, over every true and programmed L from 0 to 31. The
findings were then checked against the RTL by a loop-back simulation of two patched
blocks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A GROUP_LATENCY write while a link trains. With the true latency 3 and L
       written from 7 to 6, the status update between the write and the next hold
       load compares the hold of partner frame 23 with the number formed from the
       new L, which is 23, so ``aligned`` reads 1 with L three cycles wrong and
       ``seen`` stays set.
     - serious
     - The interface states that ``aligned`` and ``seen`` are not specified after a
       GROUP_LATENCY write while the link is enabled, until it is disabled, and
       that a search for L writes GROUP_LATENCY with every link disabled. The RTL
       is not changed, because the expected number is shared by the three links.
     - testbench run 12, tests wrong_latency and right_latency (L written with the
       links disabled)
   * - E2
     - The first ``aligned`` = 1 was given only as a bound after the first training
       frame of both ends. With L = 31 and the partner training first, the update
       that first reads 1 is about 36 edges before the stated point, so two benches
       could disagree.
     - minor
     - The interface defines the update edge U(s) and the first 1 as the first U(s)
       whose hold carries a training frame that the partner sent with the same kind
       selected, with this chip's setting in effect before U(s).
     - testbench tests right_latency and reset_count (status predicted from the
       beats on ``link_rx``)
   * - E3
     - The status update edge was not given. With L = 1 an update at the step
       boundary and one an edge after the hold both met the bound of four edges.
     - minor
     - The interface gives U(s) for each L mod 4, the same for both bits, and the
       late hold of L mod 4 = 1 at E(s) + 20 + L.
     - testbench checks every LINK_STATUS read against the values allowed
       between its request and response; the exact edge is not checked (a status
       one step late was not caught)
   * - E4
     - A partner released a multiple of 256 steps apart trains as aligned.
     - minor
     - Stated in the interface, with the rule that training does not replace the
       reset of the whole group after a lone ``rst_fast_n``.
     - none; wording
   * - E5
     - A training slot of the vector now carries the step number and 0x3C78, so a
       program that looks for the release 1.0 frame in a slot no longer finds it.
     - minor
     - Stated in the interface, section Slot placement.
     - testbench test training_to_data checks the vectors against the model
   * - E6
     - The plan did not say how the 19 registers join the routed database: the new
       crossings from the clk_half control branch, scan chains across clock
       branches, and the ECO's own sign-off configuration.
     - minor
     - The design document gives the crossings, the lockup latches and chain
       lengths, and the ECO count with the goals of the ECO configuration.
     - clock report and scan shift simulation on the ECO layout; sign-off of the
       ECO configuration

Review of the release 1.2 change
--------------------------------

Release 1.2 gates the registers that ran at every edge in idle (section Release 1.2 of
the design document). One further reviewer had only the requirements, the design
document, the interface document and the RTL change, and worked the first packet
after a long idle, writes in the cycle a gate opens, each reset alone with the gates
closed, scan through the new gates, the crossings out of the gated branches, the idle
window and every group latency of the receivers. The whole block of release 1.1 and
of the change were simulated side by side from one seeded stimulus (20 seeds, 5.6
million clk_fast edges, requests with gaps of 2,000 to 6,000 cycles, resets of each
pin in mid-request, every GATES value and every group latency), and every output and
forwarded clock was identical at every edge. The locked bench passed with the same
figures, and the scan shift simulation passed on the netlist of the trial layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Synthesis of the changed RTL inferred no gates for the capture configuration
       (``lane_select_q``, ``post_q``), which release 1.1's synthesis had put behind
       ten. Its 42 registers then loaded at every edge of the idle control branch,
       about 0.03 mW in idle.
     - minor
     - One instantiated gate clocks them for a write or the reset, like the
       configuration registers.
     - idle ratio of the release run; the power table lists the registers that run
       at every edge in idle
   * - G2
     - The new gates add a level to the configuration and packet port branches,
       which launch into clk_fast and clk_qtr. With placement estimates the clk_half
       control to clk_fast crossing of the trial layout reached 65.2 ps against 31.2 ps
       before, and clk_half skew 134 ps against 79 ps.
     - none
     - Not a fault: with the wires extracted, the same layout gives 6.4 ps on that
       crossing at SS and 17.6 ps at FF, at most 28.3 ps on any crossing of the
       functional mode at SS, TT and FF, and 43.6 ps of clk_half skew at SS. The
       estimates are pessimistic for both layouts alike.
     - clock report at every corner and mode in ``make signoff``
   * - G3
     - The packet port's inferred gates are replaced by one gate over its request
       logic, so those registers load at every edge of a request, where some had
       loaded only with their enables.
     - minor
     - Accepted: requests are rare at full load, and the gate is closed in idle.
     - full-load power of the release run

Review of the spare cells and the release 1.4 change
----------------------------------------------------

The spare cells of release 1.3 and the metal-only change of release 1.4 (sections
Spare cells and metal-only changes of the design document, and the ``dropped`` bit of
the interface document) were reviewed by one further reviewer, who had only the
requirements, the design document and the interface document. The reviewer worked a
spare flop on a clk_fast leaf, the new bit's path to the packet port, a far spare at
SS, hold at FF with no new cell, scan through a used spare flop, each reset alone, the
idle window, tied spares in the checks, and the definition of the bit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - "The nearest leaf net of its clock" can be a gated leaf of the receivers,
       which runs in one phase only, or an ungated leaf up to 60 ps from the one that
       clocks ``aligned``. The new bit then loads at the wrong edge, or the crossing
       into the clk_half readout takes the leaves' difference on top of its own skew.
     - serious
     - The new flop joins the leaf net of the ``aligned`` register of its link, found
       by query from that register.
     - clock report and crossing table on the ECO layout
   * - S2
     - The new bit depends on the frame compare at the end of the ``aligned`` cone
       (+55 to +68 ps at SS in release 1.2). Built two or three spare levels deeper,
       with a spare 40 um away, it misses setup at SS.
     - serious
     - The compare enters through one OAI21 next to the flop: D = H | K & ~t, with
       H and K from early signals. The path is then one gate, like the ``aligned``
       register's own.
     - setup at SS and FF in the sign-off of the ECO configuration
   * - S3
     - Every clk_fast flop is on the first two chains, of 1,210 flops. Three new
       flops there give 1,213 against 1,209, and no spare latch exists for a hop into
       another tree.
     - serious
     - Each new flop is linked into a different chain of 1,209 flops, after its
       nearest flop, with a spare delay cell on the hop into it. The hops are timed
       in the shift mode, where every tree takes ``scan_clk``.
     - scan shift simulation of the ECO netlist, shift-mode hold in sign-off
   * - S4
     - The read data bits 0 and 2 are constant 0 today, so the read multiplexer has
       no input for them, and release 1.1's copy of the resynthesized multiplexer took
       about 470 gates.
     - serious
     - The read side is written by hand over the address decode and load nets that
       the database carries (11 gates for bit 2, 7 for bit 0), and the whole change
       is counted on the release 1.3 database before it is mapped.
     - equivalence of the ECO netlist with the changed RTL; the bench on the ECO
       netlist
   * - S5
     - The ``fixed_frame`` row held only for this chip's write. When the partner
       changes first, the hold carries the new kind while this chip expects the old,
       and the main rule sets the bit.
     - serious
     - The row states that the bit is set whichever chip changes first, unless both
       change within one step, and that ``fixed_frame`` is meant to change with the
       link disabled.
     - interface document; bench test of the row
   * - S6
     - A partner that leaves training or disables its link first makes this chip's
       hold differ while it still trains, so the bit is set at an ordinary end of
       training and stays set in data mode.
     - serious
     - Kept as the change defines the bit. The interface document states the effect
       of the partner's writes and the order in which software ends training.
     - interface document
   * - S7
     - "``aligned`` was 1" could be read as the ``seen`` bit after a return from data
       mode to training.
     - minor
     - The condition is the value of ``aligned`` set at the update before U(s).
     - interface document; bench
   * - S8
     - The reset paragraph said that both bits of LINK_STATUS read 0.
     - minor
     - It says that its bits read 0.
     - interface document
   * - S9
     - The used spare flops keep their spare names, while the changed RTL names the
       register in the receiver, so a match by name leaves them unmatched.
     - minor
     - Sign-off's equivalence matches renamed registers by their function. The
       project's own equivalence run states its result on the ECO netlist.
     - equiv and rtl checks of the ECO configuration
   * - S10
     - The spare flops have their clock tied low, and CI fails on an unconstrained
       endpoint.
     - minor
     - A tied clock pin is a constant. The structure and crossing checks passed on
       the release 1.2 layout with the spares added, and the release 1.3 sign-off
       runs every timing check with them.
     - sign-off of release 1.3
   * - S11
     - The requirements ask that every cell serve the function, and the unused
       spares drive nothing.
     - minor
     - The design document gives the reason: a later fix that keeps every base
       layer.
     - design document

Worked without a fault: a read of LINK_STATUS sees all three bits from one update,
since the read registers load on even edges and U(s) is odd. Hold into the new flop
has three or more gate levels or a long wire. ``rst_fast_n`` clears the bit through
its synchronous reset term, ``rst_half_n`` through LINK_CTRL within one step, and
``rst_qtr_n`` leaves it. The three used flops add about 5 uW of clock power by
estimate, which the idle ratio of the ECO layout measures. Unused spares have no clock and no load, so they form no
compare point and no crossing. The spare count and area are within 2% of the cells
and of the cell area.
