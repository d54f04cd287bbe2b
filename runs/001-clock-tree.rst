Clock tree trial on the placed database
=======================================

The first trial of the project's clock scripts was run on a copy of the placed
database of 23:01, before the outline is frozen. The tree was built in one
session with flow/cts.tcl, the builder's own call with the settings of
flow/flow.mk, and flow/clock_attach.tcl. The balancing step
(flow/clock_balance.tcl) ran in a second session on the saved result. The
figures below come from flow/clock_report.tcl in one timer session per mode
and corner, with placement estimates of the wires. Nothing was routed, and the
hooks were not yet run through the make flow.

Cause of the first failure
--------------------------

The stock tree of the earlier run clocked the divider as a clk_fast leaf at
430 ps, so the clk_half leaves landed near 1,040 ps. In this trial the divider,
the bypass legs and the root gates hang on the root net at the die centre, the
root cells are fixed while the tree is built, and the buffers that the builder
put between the bypass muxes and the root gates are removed. The macros and the
forwarded clocks are hung on the nearest leaf of their own tree afterwards.

The placement stage had removed both bypass delay legs and the two forwarding
buffers, since global placement strips every buffer that is not dont_touch.
For this trial the legs were put back as synthesized in a scratch session.
flow/cts.tcl now stops when a leg is missing.

Before and after the balancing step
-----------------------------------

The balancing step measures every crossing register pair at the slow corner
and delays the early trunks. Its own figures (late arrivals, the router's
estimate of trunk layers) were as follows.

========================  =======  ==============  ==============
crossing                  pairs    before (ps)     after (ps)
========================  =======  ==============  ==============
clk_fast to clk_half_ctrl      34  -238 to -226    -34 to -21
clk_fast to clk_qtr          3137  -130 to -114    -3 to 13
probe to clk_half_data        512  -224 to -177    -20 to 28
clk_half_ctrl to clk_fast     811  208 to 240      4 to 36
clk_half_ctrl to clk_qtr    11768  -41 to 112      -118 to 35
clk_half_data to clk_fast     192  173 to 252      -31 to 48
clk_qtr to clk_half_data      279  -101 to -22     -25 to 55
========================  =======  ==============  ==============

It added 228 ps to the clk_fast trunk, 231 ps to the probe trunk, 103 ps to
clk_qtr and 26 ps to each clk_half trunk.

The project's report (func, slow corner, mean of early and late arrival)
disagrees with these figures, because it prices the clock wires by the
estimate of a plain timer session:

=========================  ===================  ===================
func, slow                 before               after
=========================  ===================  ===================
clk_fast insertion         117 to 375           116 to 592
clk_half insertion         210 to 813           234 to 835
clk_qtr insertion          459 to 597           552 to 691
macros                     531 to 813           588 to 835
clk_fast to clk_half       224 worst            334 worst
clk_fast to clk_qtr        111 worst            35 worst
clk_half to clk_fast       244 worst            345 worst
clk_half to clk_qtr        381 worst            451 worst
clk_qtr to clk_half        261 worst            332 worst
=========================  ===================  ===================

At the fast corner the crossing skews after the step were 46 to 305 ps. In
the shift mode 10,553 clk_half, 1,167 clk_fast and 32 clk_qtr registers showed
no clock edge in the report, so the shift figures are incomplete.

What misses and why
-------------------

Every target is missed. At the slow corner the divided gates switch at 315 ps:
92 ps from the pin to the root, 111 ps in the divider register, 31 ps in its
inverter, 43 ps in the bypass mux and 38 ps in the gate. The clk_half_ctrl
tree adds about 230 ps below its gate, so its leaves come near 546 ps. Padding
clk_fast to meet them breaks the 340 to 380 ps window. The clk_half_ctrl tree
also spreads by about 160 ps between gated and free branches, which no trunk
delay can remove. Six capture macros were hung on one leaf, which explains
the latest macro figures. The next trial should make the root cells faster
(low threshold divider, inverter, muxes and gates, a stronger pin buffer),
spread the macros over several leaves, and compare the two estimates against
a routed extraction.
