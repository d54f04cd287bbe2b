First whole sign-off run
========================

The first whole run of the sign-off command (``signoff run
signoff/napier_tsq.toml``, out folder full1) was made on the routed layout of
the flow with the project's clock tree, at 01:00 on the netlist of 85,517
cells. It took 34 minutes. Verdict: SIGNOFF FAIL, 22 checks passed, failed
gatesim, equiv, rtl, slack, clocks, electrical and record.

What passed
-----------

Lock, design, bench (11 runs), coverage (99.4% of lines, 98.9% of branches),
mutants, size, structure, crossings, placement, macros, grid, routing, power,
IR drop, DRC, LVS, corners, parasitics, sdc, constrained, exceptions and goals.

=============================  ============
figure                         value
=============================  ============
setup slack, func SS           +43.8 ps
setup slack, func FF           +172.9 ps
hold slack, func FF            +4.4 ps
hold slack, func SS            +20.4 ps
setup slack, shift SS          +561.4 ps
hold slack, shift SS           -99.4 ps
clock latency (largest)        707 ps
clock skew                     486 ps
clock slew at TT               182.7 ps
port skew                      71.6 ps
IR drop                        2.27% (15.9 mV)
power, workload window         110.8 mW (86.0 mW of it macros, estimate)
cell area                      16,392 um2
utilization                    66.4%
die                            235.0 x 235.4 um
=============================  ============

Power and every path through the SRAMs rest on their typical-only abstract
views, so those figures are estimates.

Misses and what followed
------------------------

::

  fail hold/shift/SS: -0.099384 ns (at least 0), scan_en to u_capture/read_bank_d_q[1]$_DFF_P_/SE
  fail slew/func/SS: 4 pins over; worst ... u_clocks/u_qtr_gate/u_icg/SE 0.3202 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
  fail slew/func/TT: 182.66 ps (at most 60), g_cond[11].u_cond/clear_delay_q[2]$_SDFF_PP0_/CLK; 59 of 19341 pins over
  fail registers: 11780 of 19345 registers' next states differ from the synthesised netlist
  fail synth/test=capture,seed=6: ... capture trigger at sample 347, expected 346

- scan_en and test_mode are held at 0 by the functional constraints, so
  repair left their nets unbuffered and scan_en's hold unrepaired. The flow
  now buffers both nets after placement (repair_design -case_ports) and repairs
  scan_en's hold after the tree with the case lifted.
- The inferred clock gates take test_mode on their test pins after synthesis,
  so equiv and rtl saw gates opened by test_mode. The configuration now holds
  test_mode at 0 under [[inserted]], as it does scan_en.
- Gate simulation from random starts found a bench check that judged port
  levels during a power-up reset, which the specification does not promise,
  and a real fault: the capture ring recorded the trigger one sample late. Both
  are fixed (commits "Bench judges port levels..." and "Record the trigger
  sample...").
- The clock slew at one clk_half_data leaf is not yet understood and stays
  open.

Not run: the project's own scan, reset, SLVT, clock and idle scripts on this
layout (they are part of ``make signoff``, which did not exist yet).
