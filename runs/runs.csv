run,date,commit or state,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,utilization %,note
000-first-synthesis,2026-12-23,RTL of 22:13 and NUM_COND trials,synthesis,-9,,,,,11698.8,,first synthesis 78453 cells at NUM_COND 32; NUM_COND 36 gives 84924 and is chosen
001-clock-tree,2026-12-23,placed database of 23:01,clock tree trial,,,,,,,,crossing skew after balancing 35 to 451 ps by the clock report against 60; divided leaves up to 835 ps; targets missed
002-stock-tree-hold,2026-12-23,af23461 and uncommitted flow fixes,global route,-798.5,-24777,0.0,40,,34681.0,67.6,stock tree; 20608 hold buffers for the offset of the divided trees; detailed route not started; slack and area after the tree
003-route-overflow,2026-12-23,af23461 and uncommitted flow fixes,detailed route,-979.2,-101417,-1075.7,43,16,32686.9,63.7,no repair after the tree; violations where stacked macros abut; macro gap and overflow check added
003-route-overflow,2026-12-23,af23461 and uncommitted flow fixes,global route,-863.9,-31497,-0.1,23,,34945.6,68.1,M4-M7 reserve 0.10; west capture channel mouth at 68% cell density
003-route-overflow,2026-12-23,af23461 and uncommitted flow fixes,global route,-813.4,-29618,-8.3,2,,37010.2,70.7,placement density 0.60; hold repair stopped at its buffer limit in this run only
004-stock-tree-final,2026-12-23,af23461 and uncommitted flow fixes,GDS,-836.6,-42540,0.4,0,0,35060.4,68.3,stock tree; M2-M3 reserve 0.20; 24244 hold buffers; setup misses at scan_out ports
005-equivalence,2026-12-24,af23461 and uncommitted flow fixes,route,-836.6,-42540,0.4,0,0,35060.4,68.3,equivalence of the routed netlist with the RTL: no answer (exit 2) within 1200 s; 1836 clock gates unpaired
006-first-signoff,2026-12-24,632518f and uncommitted flow,signoff,43.8,,-99.4,0,0,16392,66.4,first whole sign-off: 22 checks pass; hold in shift on scan_en; clock slew 183 ps at one leaf; equiv and rtl on clock-gate test pins; gatesim capture offset
007-second-signoff,2026-12-24,58393fd,signoff,65.7,,-17.0,0,0,16683,66.8,22 checks pass; gatesim equiv rtl electrical now pass; hold -1.8 ps func and -17 ps shift; clock slew 154 ps
008-clock-root-and-idle,2026-12-24,trial x1 (flow of 00b1143 without later fixes),signoff --only slack,98.9,,-31.6,0,0,,,SLVT root and divided trees; SRAM leaf buffers; clock slew met; hold in shift on rst_half_n
008-clock-root-and-idle,2026-12-24,trial x3,signoff --only slack,96.2,,5.1,0,0,,,unit group select and bridge word gates; idle ratio 15.8%; test_mode slew 335 ps
008-clock-root-and-idle,2026-12-24,trial x5 (3934051 at density 0.58),signoff --only slack,,,-1.3,0,0,,,gates for all units; idle ratio 13.5%; crossings within 54 ps; insertion up to 511 ps
009-signoff-pass,2026-12-24,c928dbe,signoff,,,,0,0,,,full3: gatesim and LVS pass after the forwarded gate fix; electrical 467 ps on test_mode; stale pending rows
009-signoff-pass,2026-12-24,dc2502b,signoff,0.8,0,7.6,0,0,15919.1,66.3,full5: SIGNOFF PASS; idle ratio 14.1%; crossings within 57.5 ps; insertion 444 to 517 ps open
010-divider-output,2026-12-24,t1 (e9368de with divider and group gate changes),global route,,,,1,,,,one M2 edge at capacity; placement wire 7.6% longer; not adopted
010-divider-output,2026-12-24,t2 (e9368de with the divider change),"signoff --only slack,electrical,clocks",38.1,,7.1,0,,,,slack electrical and clocks pass; insertion 397 to 486 ps; crossing 60.3 ps over 60; not adopted
012-exact-write-timing,2026-12-24,6c4b3fb,"signoff --only bench,mutants,coverage",,,,,,,,bench 11 of 11; mutants 100% of all and 90% of control; survivors 98 and 105 unobservable; lines 99.4% and branches 98.7%
013-dividing-root-gates,2026-12-24,t1 (6d00774 with root gates on the root net during the tree),clock tree,,,,,,,,placement wires: clk_fast 455 to 482 ps and clk_half up to 583 ps; one tree through every gate; not adopted
013-dividing-root-gates,2026-12-24,t2 (root gates held off the root net),clock tree,40.4,0,10.0,,,,,placement wires: clk_fast 405 to 433 ps and clk_half 423 to 516 ps
013-dividing-root-gates,2026-12-24,t3 (t2 routed),detailed route,98.8,0,-0.4,0,0,,,flow extraction: clk_fast 307 to 346 ps; divided 358 to 414 ps; crossings within 59.5 ps
013-dividing-root-gates,2026-12-24,t4 (4d19b5e),detailed route,78.1,0,9.4,0,0,,,flow extraction: clk_fast 313 to 377 ps with the probe leaves early; divided 347 to 384 ps; crossings within 45.2 ps; equivalence exit 0 with gate cuts
013-dividing-root-gates,2026-12-24,t5 (4c51468 and probe leads 20 and 25 ps),global route,,,,1,,,,one edge a track over its reserve with free tracks in each
013-dividing-root-gates,2026-12-24,t6 (75979c6),detailed route,99.3,0,6.9,0,0,,,frozen outline: clk_fast 333.5 to 362.7 ps; divided 337.8 to 381.9 ps; crossings within 38.9 ps
013-dividing-root-gates,2026-12-24,t7 (8bb9025 with clk_fast 10 ps behind),detailed route,99.3,0,6.9,0,0,,,same delay buffers and layout as t6; not adopted
013-dividing-root-gates,2026-12-24,75979c6,signoff,100.1,0,7.9,0,0,15425.1,65.4,full6: SIGNOFF PASS; clk_fast 336.6 to 367.0 ps and divided 341.8 to 388.1 ps at SS; crossings within 41.0 ps; the clock report's former 340 ps floor missed
013-dividing-root-gates,2026-12-24,a67b341,signoff and handoff,100.1,0,7.9,0,0,15425.1,65.4,release-1.0: clean checkout; SIGNOFF PASS and --release SIGNOFF PASS; every own script passes; clk_fast 336.6 to 367.0 ps and divided 341.4 to 388.1 ps at SS; crossings within 41.0 ps; idle ratio 14.60%; hand-off read-back passes
015-synthesis-cell-count,2026-12-24,dc2502b,synthesis,-6,,,,,12383.6,,84604 cells and 19337 registers with 4 threads as recorded; 15166 inverters; condition-unit paths estimated within one clk_fast period
015-synthesis-cell-count,2026-12-24,dc2502b with clk_qtr generated by edges 1 2 9,synthesis,-6,,,,,12172.0,,79218 cells; 10321 inverters; the short high phase of clk_qtr alone removes the inverters
015-synthesis-cell-count,2026-12-24,a67b341,synthesis,-8,,,,,12206.0,,79806 cells and 19335 registers as recorded; 10371 inverters; 4798 fewer cells than dc2502b of which 4795 inverters
016-release-1.1-eco,2026-12-25,eco trial on 33d4cc3 (ID change only),route,,,,0,0,,,ECO stage trial: 381 cells added and 346 removed for read data bits 1:0; 1925 nets rerouted; router clean
016-release-1.1-eco,2026-12-25,2b2fa2e with names matched by synthesis,signoff parts,-546.0,,,0,0,,,without repair of the new logic: read data bits -546 ps and status bits -243 ps at SS; sign-off equivalence found 19 registers wrong (names trusted)
016-release-1.1-eco,2026-12-25,4152450 working build (eco-full1),signoff,80.1,0,7.9,0,0,15463.6,65.4,SIGNOFF FAIL: parasitics power ir on unescaped names of the new registers; equiv and rtl pass; frozen passes
016-release-1.1-eco,2026-12-25,086fc8d working build (eco-full2),signoff,80.1,0,7.9,0,0,15463.6,65.4,SIGNOFF PASS 29 checks on napier_tsq_eco1 with --record; cells added 1020 removed 702 moved 0; nets rerouted 3524; clock report passes (clk_fast 336.7 to 371.5 ps); scan and reset simulations pass on the ECO netlist
017-release-1.1,2026-12-25,c1f63b3 clean checkout (release-1.1),release,80.1,0,7.9,0,0,15463.6,65.4,make signoff with the ECO under --release: SIGNOFF PASS 29 (release 1.0) and 30 (ECO) with record passing; all 13 parts pass in 182 min; make handoff read-back passes at a clean tree
018-threshold-swap,2026-12-25,dd8039f (vt1) on the layout of 849d04c (r12),final and sign-off slack and electrical,61.0,0,5.6,0,0,,,threshold swap of 3697 logic cells on the routed design with no wire moved; SLVT 5.16% to 3.04%; typical leakage 227.5 to 195.6 uW; setup SS 99.2 to 61.0 ps and hold unchanged in both modes
019-idle-power-and-hold,2026-12-25,250dda3 (gate),power windows,,,,0,0,,,RTL gates of packet port configuration links and step count: idle 2.318 mW full 19.239 mW ratio 12.05% (estimate); hold buffers 6212 of which 2579 at SI
019-idle-power-and-hold,2026-12-25,825b055 (iso),power windows,,,,0,0,,,probe pins held low while stopped and capture configuration gated: idle 2.037 mW full 19.446 mW ratio 10.48% (estimate); hold buffers 11586 of which 7871 at SI
019-idle-power-and-hold,2026-12-25,4ce253c (int),signoff,56.9,0,9.95,0,0,15264.8,65.1,scan chains along the trees and threshold swap: hold buffers 4810 of which 139 at SI; SLVT 2.88%; SIGNOFF FAIL 27 passed with the probe_valid port buffer missing; record written
020-release-1.2,2026-12-25,4083a8e clean checkout (release-1.2),release,55.3,0,9.4,0,0,15264.9,65.1,make signoff --release passes all 7 parts in 84 min (SIGNOFF PASS 29 with record); idle ratio 10.37% (2.024 of 19.522 mW estimate); hold buffers 4810; make handoff: every read-back but the shift SDC at SS (2.3 ps against 1 ps)
021-release-1.2-handoff,2026-12-25,37a2111 clean checkout then e04e14d for the hand-off (release-1.2b),release,55.3,0,9.4,0,0,15264.9,65.1,make signoff --release passes all 7 parts in 94 min with figures equal to release-1.2; make handoff of 37a2111 stopped on a stale netlist-check rule; make handoff of e04e14d in the same clone: every view clean and every read-back passing
021-release-1.2-handoff,2026-12-25,e04e14d clean checkout (release-1.2c),release,55.3,0,9.4,0,0,15264.9,65.1,make signoff --release passes all 7 parts in 94 min and make -j 3 handoff writes every view clean with every read-back passing; layout and figures equal to release-1.2
022-release-1.3-spares,2026-12-25,9372369 (working build),signoff,47.0,0,8.8,0,0,15351.4,65.2,72 clusters of spares placed in the clock-tree stage; SIGNOFF PASS 28 with record written; hold buffers 4948; SLVT 3.10%; spare report farthest 33.8 um
022-release-1.3-spares,2026-12-26,1819205 clean checkout (release-1.3),release,47.0,0,8.8,0,0,15351.4,65.2,make signoff-lane-base --release: SIGNOFF PASS 29 with record 30 of 30; layout identical to the working build
023-release-1.4-eco,2026-12-26,fdf5bf3 (first mapping),eco signoff,-79.6,-792.2,,0,0,15351.4,65.2,53 spares and 104 nets rerouted; frozen and equiv pass; 17 setup misses at SS on the response register through a tapped decode net; one slew miss
023-release-1.4-eco,2026-12-26,9db7e9d (second mapping),eco slack,,0,,0,0,15351.4,65.2,taps beside their drivers: slack 36 of 36; four slew misses on long decode wires from NOR2xp33
023-release-1.4-eco,2026-12-26,1819205 (third mapping),eco slack,41.5,0,9.8,0,0,15351.4,65.2,69 spares and 123 nets rerouted with every other net held: slack and electrical pass; own checks pass
023-release-1.4-eco,2026-12-26,9f9d89c clean clone of run release-1.3 (release-1.4),eco signoff --record,41.5,0,9.0,0,0,15351.4,65.2,SIGNOFF PASS 29 with frozen 5/5 and goals 9/9: cells added/removed/resized/moved 0/0/0/0; 123 nets rerouted; own scripts pass after the clock report ran again with this run's parasitics; record rows written
023-release-1.4-eco,2026-12-26,c517da3 same clone,eco signoff --release,,,,,,,,started on the committed record and stopped unfinished after design bench macros crossings and coverage passed; hand-off views of 1.3 and 1.4 written clean with every read-back passing
024-release-1.5-resets,2026-12-26,244ffb4 (working build),slack,51.3,0,-1.2,0,0,,,mended RTL; hold margin 10 ps: one hold miss at FF on a program memory write-data pin; 5201 hold buffers
024-release-1.5-resets,2026-12-26,244ffb4 and a 15 ps hold margin (working build),final,,,,0,0,,,flow hold +6.6 ps but 9151 hold buffers; 4002 at scan inputs; over the target of 5700; not signed off
024-release-1.5-resets,2026-12-26,b947034 (working build),slack,51.3,0,4.1,0,0,,,hold ECO after routing: 5 delay cells; flow hold -1.8 to +4.7 ps; 5206 hold buffers
024-release-1.5-resets,2026-12-26,28a3390 clean clone (record),signoff --record,54.6,0,4.5,0,0,15344.8,65.2,trig_out mend; hold ECO found no endpoint under 4 ps; SIGNOFF PASS 27 with the record written (lock not applicable away from the locked limits); 4531 hold buffers
024-release-1.5-resets,2026-12-26,1f4c250 clean checkout (release-1.5),release,54.6,0,4.5,0,0,15344.8,65.2,make signoff --release: all 8 parts pass; SIGNOFF PASS 29 with lock 3 of 3 and record 30 of 30; idle 9.21%; 4531 hold buffers; crossings within 49.0 ps; hand-off views clean with every read-back passing
