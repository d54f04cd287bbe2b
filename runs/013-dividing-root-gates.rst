Dividing root gates
===================

The clock report of run full5 missed the insertion delay at SS: clk_fast leaves at
444 to 471 ps against 380, divided leaves and SRAM clock pins at 473 to 517 ps
against 450. Record 008 shows the cause. The root took about 315 ps before the
divided trees (figures of run full2), and the balancing step then padded the
clk_fast trunk by 153 to 203 ps to meet them. The attempts of records 008 and 010
trimmed cells of that structure. This change removes the divider register, its
inverter and the bypass muxes from the clock path.

Change
------

Each divided branch is gated straight from the clk_fast root, and its gate is the
divider: its enable is set in one clk_fast cycle of two (clk_half) or four
(clk_qtr), from the phase counter, ANDed with the branch's run flag or its reset
hold-open. ``test_mode`` opens every gate, so shift passes ``scan_clk`` undivided
through the same cells. The divided clocks keep their rising edges and have a high
phase of half a clk_fast period, and the constraints generate them at the gate
outputs from edges 1, 2, 5 and 1, 2, 9 of clk_fast. The forwarded clock gates take
the registered ``rst_fast_n`` pin, and the ``trig_clk`` gate also takes qtr_run
(review finding F2). The equivalence job cuts the divided clocks at the three gate
outputs.

Delay of each root cell at SS, late, on extracted wires (before: run full2, record
008; after: trial t4 below, the flow's extraction):

==========================================  ==========  ==========
root cell                                   before      after
==========================================  ==========  ==========
port buffer and wire to the mux             38 ps       44 ps
fast mux                                    47 ps       47 ps
divider register                            118 ps      (removed)
inverter                                    41 ps       (removed)
bypass mux                                  46 ps       (removed)
root gate                                   38 ps       33 to 38 ps
divided tree starts at                      about 315   124 to 130
==========================================  ==========  ==========

Trials
------

Each trial ran the flow from synthesis to the routed database in the main build
(about five minutes), and the project's clock report read the flow's own
extraction unless stated. None of t1 to t7 is a whole sign-off run.

t1
  Root gates on the root net while the tree was built. The tree builder made one
  tree for clk_fast through every gate (19,339 sinks, 14 levels) and balanced the
  clk_fast registers to the deepest gated branch. On placement wires: clk_fast 455
  to 482 ps, clk_half 483 to 583 ps, against 502 to 593 ps for the old structure
  on the same wires.
t2
  Root gates held off the root net while the trees are built, as the divider was
  before. On placement wires: clk_fast 405 to 433 ps, clk_half 423 to 516 ps.
t3
  t2 routed: clk_fast 307 to 346 ps, clk_half 358 to 392 ps, clk_qtr 372 to 414 ps,
  crossings within 59.5 ps. The balancing step had padded the control tree, the
  latest one, with a whole delay buffer for a wish of 12 ps.
t4
  No padding for a wish below one buffer's delay, and clk_fast no longer set 30 ps
  ahead of the divided trees: clk_fast 313 to 377 ps, divided 347 to 384 ps,
  crossings within 45.2 ps. The probe registers, which the report counts among the
  clk_fast leaves, sat at 313 ps, so that domain spread over 64 ps.
t5
  The probe tree's lead over the data tree cut from 40 to 10 ps. Global routing
  left one edge among the condition units a track over its reserve (with free
  tracks). Leads of 20 and 25 ps, and reserves of 17% on M2 and M3 or 9% on M4,
  left the same edge or its neighbour over.
t6
  The synthesis of the dividing gates gave 4,798 fewer cells, and the sizing had
  shrunk the core to 224.640 um square. With the outline frozen at RTL freeze again
  (225.504 x 224.640 um, 61.8% filled), global routing ended with no overflow:
  clk_fast 333.5 to 362.7 ps, divided 337.8 to 381.9 ps, crossings within 38.9 ps.
t7
  clk_fast set 10 ps behind the divided trees, to clear the plan's former 340 ps
  floor: the balancing step added the same buffers as in t6, and the layout was
  unchanged. The floor was dropped instead (design document, section Insertion
  delay), and the budget is the specification's 380 ps.

Run full6 is ``make signoff`` of commit 75979c6 (t6) with the flow's build. It gave
SIGNOFF PASS (28 passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), and the scan shift simulation, the four-state reset simulation and the
SLVT share passed. Its clock report still held the 340 ps floor and failed on it
alone.

Run release-1.0 is ``make signoff`` and ``make handoff`` from a clean checkout of
commit a67b341, with ``build/`` empty. It rebuilt the layout of full6 (the final DEFs
are equal apart from their header), gave SIGNOFF PASS again, and its clock report,
with the specification's 380 ps for clk_fast, passed in both modes at SS, TT and FF.

Results
-------

=============================================  ==============  ==============
figure                                         full5           full6 and
                                                                               release-1.0
=============================================  ==============  ==============
clk_fast leaves, func, SS                      444 to 471 ps   336.6 to 367.0
divided leaves, func, SS                       473 to 517 ps   341.4 to 388.1
SRAM clock pins, func, SS                      up to 517 ps    357.9 to 388.1
worst crossing skew, func, SS                  46.4 ps         41.0 ps
setup slack, func, SS / TT / FF                +0.8 / +98.7 /  +100.1 / +200.1
                                               +155.6 ps       / +250.6 ps
setup slack, shift, SS                         +410 ps         +564.3 ps
hold slack, FF / SS                            +7.6 / +26.2    +7.9 / +29.8 ps
clock slew at register pins, TT                37.9 ps         26.9 ps
synthesized cells                              84,604          79,806
cell area                                      15,919 um2      15,425 um2
utilization                                    66.3%           65.4%
SLVT share                                     6.33%           5.24%
IR drop                                        2.12%           2.09%
power, full-load window (estimate)             106.3 mW        106.2 mW
=============================================  ==============  ==============

The setup path from ``rst_fast_n`` to the ``trig_clk`` gate, +0.8 ps in full5, now
ends at two registers of the clock controller (``reset_pin_q`` and
``forward_run_q``) and is not among the worst paths. The worst
setup and hold paths of each mode and corner in full6, from the sign-off timing
reports (the worst path of each group):

::

  func SS setup   +100.1  link_rx0[2] -> g_link[0].u_link_rx/rx_q[2]
                  +100.6  link_rx0[0] -> g_link[0].u_link_rx/rx_q[0]
                  +105.7  link_rx2[12] -> g_link[2].u_link_rx/rx_q[12]
                  +108.8  link_rx1[10] -> g_link[1].u_link_rx/rx_q[10]
                  +109.7  link_rx1[7] -> g_link[1].u_link_rx/rx_q[7]
                  +126.7  scan_in[12] -> u_ingress/sample_q[341]
                  +131.9  scan_in[5] -> g_cond[24].u_cond/threshold_next_q[3]
                  +131.9  scan_in[7] -> g_cond[5].u_cond/high_shadow_q[28]
                  +142.4  scan_lockup_0_0 -> u_ingress/input_high_q[27]
                  +149.1  scan_in[3] -> g_cond[32].u_cond/threshold_next_q[8]
  func SS hold     +29.8  g_cond[15].u_cond/low_q[2] -> low_shadow_q[2]
                   +30.2  u_exchange/delay_q[222] -> delay_q[227]
                   +30.3  g_cond[24].u_cond/threshold_shadow_q[0] -> g_cond[25].u_cond/threshold_q[20]
                   +30.5  u_capture/word_q[114] -> g_cond[31].u_cond/lane_q[24]
                   +30.6  g_cond[15].u_cond/threshold_shadow_q[4] -> low_shadow_q[1]
                   +30.6  u_ingress/input_low_q[87] -> input_low_q[86]
                   +30.8  g_cond[13].u_cond/threshold_next_q[13] -> threshold_q[16]
                   +30.9  g_cond[16].u_cond/low_q[1] -> g_cond[17].u_cond/lane_shadow_q[0]
                   +30.9  u_exchange/delay_q[516] -> delay_q[243]
                   +31.3  u_exchange/delay_q[340] -> delay_q[532]
  func FF setup   +250.6  scan_lockup_0_0 -> u_ingress/input_high_q[27]
                  +251.1  link_rx0[2] -> g_link[0].u_link_rx/rx_q[2]
                  +251.2  link_rx0[0] -> g_link[0].u_link_rx/rx_q[0]
                  +252.4  link_rx2[12] -> g_link[2].u_link_rx/rx_q[12]
                  +253.4  scan_in[7] -> g_cond[5].u_cond/high_shadow_q[28]
                  +255.7  link_rx1[10] -> g_link[1].u_link_rx/rx_q[10]
                  +256.1  link_rx1[7] -> g_link[1].u_link_rx/rx_q[7]
                  +258.9  scan_lockup_1_1 -> g_cond[30].u_cond/threshold_q[20]
                  +260.0  scan_in[15] -> u_exchange/delay_q[219]
                  +293.6  scan_in[5] -> g_cond[24].u_cond/threshold_next_q[3]
  func FF hold      +7.9  u_packet/cfg_wdata[19] -> g_seq[1].u_seq/u_program/u_ram
                    +8.0  u_exchange/delay_q[222] -> delay_q[227]
                    +8.6  g_cond[13].u_cond/threshold_next_q[13] -> threshold_q[16]
                    +8.8  g_cond[22].u_cond/threshold_q[29] -> commit_delay_q[0]
                    +8.9  g_cond[24].u_cond/threshold_shadow_q[0] -> g_cond[25].u_cond/threshold_q[20]
                    +8.9  g_cond[30].u_cond/threshold_next_q[5] -> threshold_q[8]
                    +8.9  u_exchange/delay_q[516] -> delay_q[243]
                    +9.1  g_cond[24].u_cond/low_q[22] -> low_shadow_q[23]
                    +9.2  u_exchange/delay_q[277] -> delay_q[144]
                    +9.3  u_exchange/delay_q[340] -> delay_q[532]
  shift SS setup  +564.3  u_clocks/u_qtr_gate/u_icg/GCLK -> trig_clk
                  +597.8  u_clocks/u_half_ctrl_gate/u_icg/GCLK -> pkt_clk
                 +4208.6  scan_lockup_14_3 -> u_exchange/delay_q[376]
                 +4299.1  scan_lockup_11_2 -> g_cond[30].u_cond/count_q[30]
                 +4442.9  scan_lockup_0_0 -> u_ingress/input_high_q[27]
                 +4489.2  scan_lockup_1_1 -> g_cond[30].u_cond/threshold_q[20]
                 +4631.0  g_cond[18].u_cond/count_q[28] -> scan_lockup_14_3
                 +4643.5  u_ingress/input_high_q[245] -> scan_lockup_1_1
                 +4645.0  u_bridge/stage_q[662] -> scan_lockup_11_2
                 +4645.8  u_clocks/gates_q[2] -> scan_lockup_0_0
  shift SS hold   the func SS hold paths above, with scan_in[0] ->
                  g_link[0].u_link_rx/rx_q[0] at +30.2 in second place
  shift FF setup  +613.7  u_clocks/u_qtr_gate/u_icg/GCLK -> trig_clk
                  +623.2  u_clocks/u_half_ctrl_gate/u_icg/GCLK -> pkt_clk
                 +4445.5  scan_lockup_14_3 -> u_exchange/delay_q[376]
                 +4475.3  scan_lockup_11_2 -> g_cond[30].u_cond/count_q[30]
                 +4552.7  scan_lockup_0_0 -> u_ingress/input_high_q[27]
                 +4586.1  scan_lockup_1_1 -> g_cond[30].u_cond/threshold_q[20]
                 +4659.2  g_cond[18].u_cond/count_q[28] -> scan_lockup_14_3
                 +4663.7  u_clocks/gates_q[2] -> scan_lockup_0_0
                 +4667.8  u_ingress/input_high_q[245] -> scan_lockup_1_1
                 +4672.5  u_bridge/stage_q[662] -> scan_lockup_11_2
  shift FF hold   the func FF hold paths above, the same ten

Hold at FF stays near the 10 ps margin that the flow repairs to. The sign-off
reports list the worst path of each path group, so the ten above are the worst of
those groups, not of every endpoint.

The divided clocks' short high phase meets every pulse-width check: the sign-off
minimum pulse width report of func at SS has 345 ps of slack at its worst pin, and
no register or SRAM of the RTL uses a falling edge. The synthesis of the new RTL gave 4,798 fewer cells than that of the
frozen RTL, 4,795 of them inverters. Record 015 gives the cause.
