Second whole sign-off run
=========================

The second whole run (out folder full2, 32 minutes) was made on the layout of
commit 58393fd: the capture trigger fix, the bench's corrected power-up check,
the buffered test nets, the scan_en hold repair after the tree and a 10 ps
hold margin in the flow. Verdict: SIGNOFF FAIL, 22 checks passed; slack and
clocks fail, record is open.

================================  ================  ================
figure                            full1             full2
================================  ================  ================
setup slack, func SS              +43.8 ps          +65.7 ps
hold slack, func FF               +4.4 ps           +4.5 ps
hold slack, func SS               +20.4 ps          -1.8 ps
hold slack, shift SS              -99.4 ps          -17.0 ps
clock slew at TT                  182.7 ps          154.0 ps
clock skew                        486 ps            530 ps
IR drop                           2.27%             2.13%
gatesim                           11 of 22 fail     pass
equiv and rtl                     fail              pass
electrical                        fail              pass
================================  ================  ================

::

  fail hold/func/SS: -0.001824 ns (at least 0), scan_in[5] to g_cond[10].u_cond/mask_shadow_q[22]$_SDFFE_PP0P_/SI
  fail hold/shift/SS: -0.017042 ns (at least 0), pkt_in_data[5] to u_packet/in_data_q[5]$_DFF_P_/D; 35 of 62088 endpoints miss
  fail slew/func/TT: 154.03 ps (at most 60), g_cond[27].u_cond/match_enabled_q$_SDFF_PP0_/CLK; 72 of 19341 pins over

The remaining hold misses are in paths that the flow's functional repair does
not see the same way: one scan input hop at SS after extraction, and the packet
inputs timed against scan_clk in the shift mode. The clock slew sits at leaves
of clk_half_data in the condition units and is not yet explained. The clock
insertion and crossing skew budgets of the plan are still missed by the tree,
as the clock report of record 001 showed.

The CI script, run once from a fresh clone with an empty HOME on the commit
before this record, took 18 min 24 s and ended "8 passed, 0 failed".
