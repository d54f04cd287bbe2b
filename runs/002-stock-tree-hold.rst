Hold repair after the stock clock tree
======================================

The placed design of 23:05 was taken through the flow's clock tree stage with
the builder's own settings, before the project's clock scripts existed, to see
what the hold repair does with the unbalanced tree. The same stage ran again in
the route attempt of 23:23 with the same result.

What was seen
-------------

The builder made one tree from clk_fast with the divider as one of its leaves,
so the divided domains are clocked about 600 ps after the clk_fast leaves
(``Latency 393.8 - 418.0 ps, skew 24.2 ps`` for the clk_fast sinks alone). Hold
repair then found 3,583 failing endpoints and inserted 20,608 buffers, 5.8% of
the area, and ended at +5 ps:

::

  [INFO RSZ-0046] Found 3583 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 20608 hold buffers.

It did not reach its buffer limit in this run, so it did not run away as in the
earlier trial, but the buffers serve only the tree's offset.

The failing endpoints before repair, counted on a copy of the placed database
with the same tree built and nothing repaired, were these:

==================================  =========  =============  ==================
capture from launch                 endpoints  worst (ps)     pins
==================================  =========  =============  ==================
clk_qtr_gated from clk_fast             1,089  -184           D, fast corner
clk_half_data from clk_fast_probe         512  -259           D, fast corner
clk_fast_probe from clk_fast_probe        513  -69            D, fast corner
other D and macro pins                   ~200  -246           D, wd_in, ce_in
clk_half_ctrl from clk_half_ctrl          776  -16            SI, both corners
clk_fast_probe from clk_fast_probe        116  -7             SI, fast corner
other SI within one tree                   33  -7             SI
SI launched from another tree              31  -111 to -920   SI, both corners
==================================  =========  =============  ==================

Diagnosis
---------

Three quarters of the failing endpoints, and nearly all of the needed delay,
are functional crossings into the divided domains. They fail by the offset of
the divided trees, which the project's clock script removes, so buffering them
against the stock tree is wasted and would cost setup once the trees are
balanced.

The scan input pins are timed in the functional mode although scan_en is held
at 0, because the flop's Liberty has an unconditional hold arc on SI beside the
conditional ones. Within one tree the chain hops fail by a few picoseconds, as
they would in the shift mode, whose trees are the same below the root gates.
Repairing them in the functional mode therefore also repairs the shift mode,
and the flow keeps them timed. Only the 31 hops from one tree into another
fail by hundreds of picoseconds, because there the functional clocks of two
different trees meet, while in the shift mode both sides are scan_clk and the latch
covers the skew.

Decision
--------

The flow's constraints stay as they are, and hold repair stays on. The stock
tree is kept only as a baseline until the project's clock scripts replace it.
The runs that follow use the stock tree with this repair, so their hold buffer
counts (about 24,000 in all) are an artefact of that tree and not a figure of
the design.

Not done: the hops between trees are not excluded from the functional timing,
since the flow reads its constraints before the chains and their lockup
latches exist.
