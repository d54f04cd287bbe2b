Clock root, SRAM leaves and the idle ratio
==========================================

Five trial layouts (x1 to x5) were built after the second whole sign-off run,
each through GDS with the make flow into a folder of its own, and judged with
``signoff run --only slack,electrical,clocks`` and the two power windows. The
clock report of each was run on the sign-off run's extracted wires. Trials x1
to x4 used NUM_COND 36 and the scripts as they then stood; x5 is the state of
commit 3934051 with placement density 0.58. Nothing here is a whole sign-off
run.

Causes found on the layout of run full2
---------------------------------------

The clock slew of 154 ps at TT came from one leaf buffer (BUFx8) of
clk_half_data that drove 21 flops and four capture SRAMs of bank 3, 127 fF in
all. The attach step had hung each SRAM on the leaf nearest its origin, and the
four macros of a row share one nearest leaf. Each SRAM now gets a buffer of its
own beside its clock pin, in parallel with the nearest leaf buffer.

The project's clock report had priced clock wires by the placement estimate and
had lost the root latency of the control tree, whose gate enable is tied high,
so its insertion figures (up to 888 ps) were wrong. With the sign-off run's
SPEF and the gate enables taken off in its own session, the same layout read
530 to 565 ps on every tree, with crossings within 60 ps. The root alone took
about 315 ps at SS before the divided gates: port buffer and wire 38 ps, fast
mux 47 ps, divider 118 ps, inverter 41 ps, bypass mux 46 ps and gate 38 ps.

The power windows on that layout gave an idle ratio of 27.6% (standard cells
6.76 mW idle, 24.47 mW full). The control tree of clk_half, which runs in
idle, took 2.72 mW of the idle power: it reached 1,656 inferred gates in the
condition units and 448 ungated select registers across the die. Review item
P1 records the fix.

Trials
------

==========  ==========================================================  ==========  ==========  ===========
trial       change                                                      slack       idle ratio  divided
                                                                                                leaves, SS
==========  ==========================================================  ==========  ==========  ===========
full2       layout of commit 58393fd                                    2 fail      27.6%       530 to 565
x1          SLVT root cells and divided trees, SRAM leaf buffers,       1 fail      (not run)   434 to 502
            clk_fast set 30 ps ahead, shift-mode hold for north ports
x2          unit and group gates, select gate (RTL)                     1 fail      18.6%       (not run)
x3          word gates in the bridge, delay cells for hold, bypass      pass        15.8%       446 to 482
            legs matched, margin only on north and scan ports
x4          tree builder without waits between trees, same tree as x3   (no run)    (no run)    (no run)
x5          gate for all units and for the bridge words, second         1 fail      13.5%       457 to 511
            test_mode repair, placement density 0.58
==========  ==========================================================  ==========  ==========  ===========

The slack failures: x1 missed hold in shift by 30 ps from rst_half_n to its
synchronizer, whose functional false path hid it from repair; x2 missed it by
27 ps from scan_in[15] into the clk_qtr tree, since bypass legs of HB4 and HB3
in RVT (188 ps) overshot the SLVT divider and inverter (128 ps); x5 missed it by
1.3 ps at FF on four link inputs against the shift mean, which the flow now
times as well. x3 failed electrical on 12 test_mode pins (335 ps of slew
against 320), which the second repair after the tree cleared in x5.

At 0.60 the x5 placement left two global-route edges in condition unit 17 one
track over the reserve; 100 rounds of rip-up in place of 30 changed nothing,
and a density of 0.58 routed clean.

Trial x5 in figures
-------------------

=====================================  ======================
figure                                 x5
=====================================  ======================
setup slack, all modes and corners     met (route +58.6 ps)
hold, all but one path                 met
clock slew at register pins, TT        met (signoff clocks)
clk_fast leaves, SS                    422 to 474 ps
divided leaves and SRAMs, SS           457 to 511 ps
worst crossing skew, SS / FF           54.4 / 35.2 ps
worst skew within a domain, SS         52.1 ps
idle / full standard-cell power        2.81 / 20.77 mW, 13.5%
=====================================  ======================

Power rests on the SRAMs' typical-only abstract views and is an estimate.

What is still missed
--------------------

The insertion budget is missed by about 60 to 90 ps. Every divided tree is
padded to the control tree of clk_half, whose deepest branch (the condition
units' registers behind three gates) sets its latency, and clk_fast is padded
to stay within 60 ps of them. A tree built from the port with its own root
cells ends near 460 ps at SS, against 450 for divided leaves and 380 for
clk_fast.
