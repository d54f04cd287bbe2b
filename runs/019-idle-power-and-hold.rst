Idle power and hold buffers
===========================

Runs: release-1.1 (the release 1.1 layout, for the diagnosis), fold (commit c6c4c8d,
release 1.1's RTL in the base flow), gate (commit 250dda3), iso (commit 825b055) and
int (commit 4ce253c, the release 1.2 candidate). Power comes from the project's power
windows (``make power-windows idle-ratio``: functional mode, TT, the workload run with
seed 1) and rests on the abstract SRAM views, so every power figure here is an
estimate. Hold buffers are counted by ``make hold-count`` or, for the earlier layouts,
by the same rule on their final DEF.

Diagnosis
---------

The power table of run release-1.1, split by clock tree, unit and cell class
(Napier-TSQ design, section Release 1.2), put 3.018 mW of standard-cell power in idle
against 20.322 mW at full load. Of the idle power, 0.95 mW was in the clk_fast and
clk_half control trees above their gates, 0.71 mW in 550 registers that loaded at
every edge of those trees, 0.23 mW in 1,876 hold buffers behind the probe pins and
0.17 mW in the data pins of the stopped probe registers. The testbench drives the
probe bus during its idle window, and each probe pin fed two input registers and
about seven hold buffers, which pad the spread of the input registers' clock arrival
around the mean from which the pins are timed. The largest group of every-edge
registers was the 64-bit shift register of each link receiver (192 registers, 0.289
mW), then the packet port, whose data and output registers loaded at every edge
and whose 36 write strobes were cleared at every edge (0.15 mW).

Of the 11,475 hold buffers of release 1.1, 7,678 fed scan inputs and drew only
0.003 mW in idle. The SI pin has a hold check in both modes, and the chains, stitched
by location before the clock tree existed, joined flops of different leaves in no
order of clock arrival. The fold layout of the same RTL had 7,290 of 11,410 at scan
inputs, and the gate layout, whose placement differed, 2,579 of 6,212, so the count
followed the stitch order rather than the design.

Fixes
-----

The packet port, the configuration registers and the capture configuration were put
behind instantiated gates (section Release 1.2 of the design document); each
receiver keeps one beat register per phase in place of its shift register; the step
count loads once per step. Each changed module was simulated beside its release 1.1
version with random inputs and every output compared at every edge (packet port
400,000 cycles with resets and idle gaps, receiver 200,000 cycles with changing
latency, ingress 200,000 cycles with probe_run changing); each comparison failed on a
module with one term changed. The probe pins pass one AND gate with ``probe_run``.
A balance of the two probe input branches was tried first and dropped: the trial
layout measured their mean arrivals at 364.8 and 365.5 ps at SS, so the padding
serves the spread within a branch. After the clock tree, before hold repair, the
chains are linked again along the trees. After detailed routing, logic cells with
setup slack to spare take a higher threshold (record Threshold swap on the routed
design). The swap ended 0.01 ps under its 50 ps margin on the int layout, and three
swaps raised a slew over its limit; each swap now also checks its drivers' setup and
the count of slew and capacitance misses, and the final check allows 1 ps for the
rounding of pin slacks.

.. list-table:: Before and after each fix
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - figure
     - release-1.1
     - fold
     - gate
     - iso
     - int
   * - synthesized cells
     - 79,994
     - 80,014
     - 79,037
     - 79,644
     - 79,644
   * - idle standard-cell power, mW
     - 3.018
     - not run
     - 2.318
     - 2.037
     - 2.024 (release-1.2)
   * - full-load standard-cell power, mW
     - 20.322
     - not run
     - 19.239
     - 19.446
     - 19.522 (release-1.2)
   * - idle ratio
     - 14.85%
     - not run
     - 12.05%
     - 10.48%
     - 10.37% (release-1.2)
   * - hold buffers, all
     - 11,475
     - 11,410
     - 6,212
     - 11,586
     - 4,810
   * - hold buffers at scan inputs
     - 7,678
     - 7,290
     - 2,579
     - 7,871
     - 139
   * - hold buffers fed from probe pins
     - about 1,500
     - not counted
     - 834
     - 0
     - 0
   * - SLVT share
     -  5.23%
     - not run
     - not run
     - not run
     - 2.88%

The probe AND gates cost 0.2 mW at full load (gate to iso), where the bus toggles at
every edge, and saved 0.28 mW in idle. The scan order cut the hold buffers at scan
inputs from 7,871 to 139 on the same RTL. The int layout's route check reads 49.5
ps of setup slack at SS (router's extraction) and 6.2 ps of hold at FF, with no
router violation. Its routed netlist is equivalent to the RTL, its scan shift
simulation passes through 16 chains of up to 1,210 flops, and its four-state reset
simulation passes.

The int column's power comes from run release-1.2, whose layout adds one port buffer
to it (record Release 1.2). Not run or not checked: the power of the fold layout; the hold buffers fed from the
probe pins of release 1.1 were counted by unit (1,876 in u_ingress), not by source.
