Exact write timing in the testbench
===================================

Runs: ``signoff run --only lock,design,bench``, ``--only mutants`` and ``--only
coverage``, each with its own out folder, on commit 0f6fe77 (before) and on commit
6c4b3fb (after). No layout step ran.

Before, the testbench left every frame and tracked sequencer transition unchecked
from 14 steps before a write of a register below the sequencer window until four
steps after its response. That window hid the step at which the local bits stop
and restart around a half_run change, and mutant 12 survived:

::

  note: survivor 12 (all): rtl/tsq_clock_control.sv:278: 'phase_q == 2'd0' stuck at 1 as the condition of 'if (fast_reset_q) begin', in the logic of u_clocks.local_live_q

With that mutant the history of half_run shifts at every clk_fast edge, so after a
stop the last beat of the frame of step n − 4 goes to zero, and after a restart the
frames of steps n − 3 to n − 1 carry stale local bits. The specification now gives
the step from which each configuration write is used (section Write timing) and
what each gate enable does around a GATES write (section Gating and idle). The
reference model applies every write's effect at that step, the window is gone, and
an idle section stops and restarts the data branch in both clk_half cycles of a
step and checks every frame around the change. Mutant 12 now fails run
test=idle,seed=7. The wall time of the runs depends on the load of the machine,
which other jobs shared. Coverage equals the figures of record 009.

==================================  ================  ================
figure                              0f6fe77           6c4b3fb
==================================  ================  ================
bench runs passing                  11 of 11          11 of 11
bench, simulated and wall time      716 us, 63 s      717 us, 72 s
mutants, all                        96.7% (29 of 30)  100% (30 of 30)
mutants, control                    90% (18 of 20)    90% (18 of 20)
lines, branches                     not run           99.4%, 98.7%
==================================  ================  ================

Two control mutants survive, and no bench can observe either:

* Mutant 98, ``~access_program`` stuck at 1 in the register write of a sequencer.
  Only word 7 of a program line crosses to clk_qtr as a write, and its address bits
  [1:0] are 3, which select no sequencer register, so the mutant never issues a
  command or a SEQ_START write.
* Mutant 105, the reset of the commit pipeline of one condition unit lost. During a
  reset of legal length the pending flag clears at the first clk_half edge of
  half_step_phase and the three delay stages empty behind it, and every register
  that a stage loads is itself held at its reset value by the reset. A stage still
  set when the reset ends copies shadow registers that the reset has set to the
  same values as the active set, and no request can write a shadow before then.

Not checked by the testbench: the exact step of a GROUP_LATENCY write, which moves
the frame hold at once and is specified only with every link disabled; the CAP_POST
edge relative to the trigger; and the step at which ``trig_clk`` stops and restarts
around a qtr_run change, which the testbench checks from four steps after the
response of the GATES write.
