Release 1.5 reset faults
========================

Release 1.5 mends four reset faults seen at the ports of releases 1.3 and 1.4, in
logic that the release 1.4 ECO did not touch. The change is laid out anew from
synthesis, with the release 1.4 function folded into the sources, rather than as a
second metal-only change, since two of the mends sit on reset and valid nets of
thousands of loads.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - fault
     - cause
     - mend
   * - After ``rst_qtr_n`` cut a sequencer request, every READ of a register behind
       no bridge was answered RESET until a later bridge request completed.
     - The bridge's reset flag stayed set after the cut, and the packet port took it
       as the refusal of every READ, whatever the target.
     - The flag now goes with the bridge's done pulse, and the port takes it only
       for sequencer and program words.
   * - A program memory READ cut by ``rst_qtr_n`` returned 0 for the words that met
       the reset and then real words again.
     - Nothing held the refusal for the rest of the response.
     - A per-response flag, set when a word meets the reset, makes every later word
       of that response read 0.
   * - After ``rst_fast_n`` was sampled low, the capture ring stored samples of
       beats presented in reset, over contents that the reset must keep.
     - The ingress valid flags took the clk_fast reset, which follows the pin by two
       or three edges, while the ring runs on through the drain.
     - The valid flags also take the registered pin, so no beat sampled after edge
       R forms a valid sample.
   * - ``rst_qtr_n`` with qtr_run 0 let the clk_qtr logic take two ordinary edges:
       a transition, a capture trigger and a ``trig_in`` sample.
     - The gate opened on the clk_half synchronizer output, two clk_qtr edges before
       the clk_qtr stages asserted the logic reset.
     - A clk_fast flag, taken at the odd edge before each clk_qtr edge, holds the
       clk_qtr logic in reset at every edge that passes only for the reset.

Tests
-----

Five tests were added to the release's bench patch, in run 12 of the bench, written
from the interface document and run on release 1.4's RTL (commit 7b9bb44) and on the
mended RTL in the simulator:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - test
     - checks
     - on release 1.4
   * - ``reset_qtr_refusal``
     - a sequencer READ cut by a minimum ``rst_qtr_n`` 0 to 11 cycles after its
       header; then ID, STATUS and every register and capture data that needs no
       clk_qtr logic answered OK with the model's value; STATUS bit 4 set at H3 of
       the fall and cleared at Q3 − 2 of the rise
     - ``status RESET to request 20000004 at 00004, expected OK``, 420 errors
   * - ``reset_qtr_read_cut``
     - a 64-word program memory READ cut after data word 0, 1, 2, 3, 6, 21, 47 and
       62: stored words up to the first 0 and 0 from there on
     - ``word 5 is c0224107 after word 2 read 0``, 20 errors
   * - ``reset_fast_capture``
     - a capture cut by a minimum ``rst_fast_n`` with cycle R in each phase and
       marked lanes from cycle R on: no marked word stored, older entries kept
     - ``entry 21 word 1 holds lane 1 of a beat presented in cycle R or later``,
       22 errors
   * - ``reset_qtr_stopped``
     - inputs (a) and (b) of the fault in each pin phase: the capture stays
       untriggered, the frames carry the held ``trig_in`` value up to the fall and
       0 from Q3 + 5
     - ``CAP_STATUS running and triggered bits ... got 3, expected 1``, 24 errors
   * - ``reset_qtr_stopped_out``
     - as (a): ``trig_out`` keeps its held value or is 0 from Q1 to Q2
     - ``trig_out 4 in cycle 596 ... expected 8 or 0, no transition at Q1``, and
       the same on the first mend (below)

The first mend (commit 244ffb4) held the clk_qtr logic in reset at Q1 and Q2, but
``trig_out``, whose port register took the sequencers' trigger outputs and was
cleared only from Q2, still took a running sequencer's trigger bits at Q1:

::

  ERROR 651.041 ns: trig_out 4 in cycle 596 with qtr_run 0, rst_qtr_n Q1 596 Q2 600: expected 8 or 0, no transition at Q1

The same flag now clears that port register (commit 28a3390), and every test of the
bench passes, in the simulator and under the sign-off command. What the tests leave
open: a drain sample whose beats both came before cycle R is allowed to be written or
not, but every run wrote all of them; only entries 0 to 63 are read back; where the
first 0 of a cut READ falls is bounded only by the words offered up to Q3 of the
rise; the edge at which the local bits clear after a stopped ``rst_qtr_n`` is bounded
between the fall and Q3 + 5.

Layout
------

The first layout of the mended RTL (commit 244ffb4, hold margin 10 ps) met setup
with +51.3 ps at SS, but ``signoff run --only slack,electrical`` failed on hold:

::

  FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.001161 ns (at least 0), u_packet/cfg_wdata[9]$_SDFFE_PP0P_/QN to
          g_seq[3].u_seq/u_program/u_ram/wd_in[233]; 1 of 41356 endpoints miss, by 0.001161 ns in all

The flow's own extraction after the threshold swap showed -1.8 ps on a
condition-unit scan input. Hold repair runs on placement and global-route estimates,
and these paths ended some 12 ps short of the 10 ps margin on the extracted wires.

A second layout with a 15 ps hold margin met hold (+6.6 ps on the flow's
extraction) but gave 9,151 hold buffers, 4,002 of them at scan inputs, against the
release target of 5,700. Most scan inputs sit within 15 ps of the hold limit at FF,
so a wider margin pads nearly every chain link.

The third layout (commit b947034) keeps the 10 ps margin and adds a hold ECO to the
detailed-route stage: every endpoint under 4 ps at FF on the flow's extracted wires
gets one HB1 delay cell on a free site beside its pin, with every routed cell held,
and the router connects the changed nets again. Five endpoints took one:

::

  hold eco: 5 endpoints under 4 ps at FF
  hold eco: hold20410 before u_ingress/input_low_q[23]$_DFF_P_/D, 2.7 ps
  hold eco: hold20411 before g_cond[11].u_cond/high_q[21]$_SDFF_PP0_/SI, -1.8 ps
  hold eco: hold20412 before g_seq[3].u_seq/u_program/u_ram/wd_in[233], 0.3 ps
  hold eco: hold20413 before g_seq[3].u_seq/u_program/u_ram/wd_in[250], 2.6 ps
  hold eco: hold20414 before g_seq[3].u_seq/u_program/u_ram/wd_in[249], 3.9 ps
  hold eco: worst hold slack 4.7 ps, worst setup slack 49.6 ps

The router reported no violation. Sign-off's slack check then passed 36 of 36 items
with setup +51.3 ps and hold +4.1 ps. The program memory pin that failed at 0.3 ps on
the flow's extraction failed at -1.2 ps in sign-off, so the ECO's margin of 4 ps
leaves about 2.5 ps over that difference.

.. list-table:: Layouts of the mended RTL
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - 244ffb4, margin 10 ps
     - 244ffb4, margin 15 ps
     - b947034, hold ECO
     - 28a3390, hold ECO
   * - setup, func, SS (sign-off)
     - +51.3 ps
     - not run
     - +51.3 ps
     - +54.6 ps
   * - hold, func and shift, FF (sign-off)
     - -1.2 ps
     - not run
     - +4.1 ps
     - +4.5 ps
   * - worst hold on the flow's extraction
     - -1.8 ps
     - +6.6 ps
     - +4.7 ps
     - +7.0 ps
   * - delay cells from the hold ECO
     -
     -
     - 5
     - 0
   * - hold buffers, all / at scan inputs
     - 5,201 / 133
     - 9,151 / 4,002
     - 5,206 / 134
     - 4,531 / 107

The trig_out mend (commit 28a3390) gave a new placement, on which hold repair left
no endpoint under the hold ECO's margin, with 670 fewer hold buffers than the first
layout.

Release runs
------------

A clone of commit 28a3390 with ``build/`` empty made the layout, identical DEF for
DEF to the working build's, and ``make signoff-record`` gave SIGNOFF PASS with 27
checks. That clone stood away from the locked limits, so the lock check was not
applicable. Its rows of ``runs/signoff.csv`` were committed as 1f4c250.

Run release-1.5 cloned commit 1f4c250 beside the locked limits with ``build/``
empty. Synthesis and layout gave the same DEF again, and ``make signoff
SIGNOFF_ARGS=--release`` passed all eight parts:

::

  PASS command (2260 s): SIGNOFF PASS napier_tsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS scan-sim (13 s): BENCH PASS
  PASS reset-x-sim (1 s): BENCH PASS
  PASS slvt-share (2 s): PASS slvt share 2.90% within 35%
  PASS clock-report (383 s):   qtr       half_data     319    -10.5      3.1     10.5
  PASS idle-ratio (908 s): PASS idle ratio 9.21% within 15% and the target 13.0%, full load under 20.32 mW
  PASS hold-count (8 s): PASS hold buffers 4531 within 5700
  PASS spare-report (8 s): PASS spare cells: every register within 40.0 um of a free spare of each kind

The worst crossing skew is 49.0 ps, from clk_half_ctrl to clk_qtr at SS in both
modes, against 30.5 ps in release 1.3. The clk_qtr leaves arrive 354.8 to 390.9 ps
after the clock pin at SS, some 15 to 20 ps later than in release 1.3, while the
other domains moved little. The cause was not traced.

Synthesis gives 78,946 cells by the synthesis tool's count, against 79,752 for the
release 1.4 sources at commit 7b9bb44. Synthesizing single mends put about 500 of
the difference on the ingress valid flags and about 400 on the clk_qtr logic reset.
The synthesis tool rebuilt the logic behind those nets, and how it did so was not
traced. The sign-off equivalence, register and gate-level simulation checks pass.

``make -j 2 handoff`` in the clone wrote every view at 1f4c250 with a clean tree, and
every read-back passed. A CI rehearsal of 1f4c250 from a fresh clone with an empty
home passed its 10 steps in 1,037 s, beside the release run's own scripts and the
hand-off.
