Threshold swap on the routed design
===================================

Runs: the layout of commit 849d04c (run r12, before) and the same layout with the
threshold swap of commit dd8039f (run vt1, after). The flow of run vt1 reproduced
floorplan, placement and clock tree of run r12 bit for bit, so the two layouts differ
only by the swap. Two builds of run vt1 gave the same final DEF. ``signoff run
--only slack,electrical`` ran on both layouts. Power was not measured by sign-off.

Standard cells of three threshold voltages are open to synthesis and repair. Flops
are LVT, and the clock tree is built from LVT and SLVT buffers and gates. Logic off
the critical paths can take RVT, which leaks less, but run r12 kept 2,720 SLVT and
1,763 LVT logic cells beside 2,506 SLVT clock buffers and clock gates.

Where the swap runs
-------------------

The L, R and SL cells of the kit have the same size, pins and blockages in their
LEF views, and differ only in the implant layers (LVTN and LVTP, RVTN and RVTP,
SLVTN and SLVTP) of their blockages. A cell can therefore change threshold on the
routed design without any wire moving, and the timing that decides the swap is that
of the extracted wires. ``flow/threshold_swap.tcl`` runs at the end of detailed
routing (POST_DETAIL_ROUTE_TCL), before fillers are placed. The final DEF of run vt1
differs from that of run r12 only in the masters of 3,697 logic cells and of 3,285
fillers and decaps, which the filler step matches to their neighbours' implants.
Every net is wired as before.

The router's power recovery (``repair_timing -recover_power``) was tried on the
routed database of release 1.1 first. With ``-skip_size_down`` it took back every
pass, since a pass that only swaps thresholds saves no area. Without it, it sized
12,815 cells down, moved 18,825 flops to RVT and added 67 buffers, which took the
detailed wires off 53 nets. ``-match_cell_footprint`` changed nothing, because the
kit's Liberty gives no footprints. The script therefore swaps cells itself, one at a
time with ``replace_cell``, from the cell with the most setup slack to the least.
A cell keeps the new threshold if setup slack at its outputs stays at 50 ps or more
at both corners and hold slack at the drivers of its inputs falls no lower, or stays
over 10 ps. RVT input pins are about 3% lighter than LVT ones, so those drivers
become slightly faster. SLVT cells try RVT and then LVT. Registers, latches, clock
gates, the clock trees of both modes and the buffers of test_mode and scan_en keep
their cells. The stage fails if worst setup slack ends under the margin, worst hold
slack falls, or a slew or capacitance limit is newly broken. It takes 150 s.

Results
-------

Cells by threshold are counted by ``make slvt-share`` and ``make cell-leakage``.
Leakage is the typical Liberty's state-independent leakage of each cell (0.7 V,
25 C), summed over the standard cells without taps, fillers and decaps.

==============================  ================  ================
figure                          r12               vt1
==============================  ================  ================
standard cells                  101,365           101,365
LVT                             21,259 (20.97%)   19,914 (19.65%)
RVT                             74,880 (73.87%)   78,371 (77.32%)
SLVT                            5,226 (5.16%)     3,080 (3.04%)
cells swapped                                     3,697
of them SLVT to RVT                               1,940
of them SLVT to LVT                               206
of them LVT to RVT                                1,551
typical leakage, LVT cells      54.0 uW           52.2 uW
typical leakage, SLVT cells     164.5 uW          133.9 uW
typical leakage, all            227.5 uW          195.6 uW
==============================  ================  ================

Of the 3,080 SLVT cells left, 2,506 are clock buffers and clock gates and 574
are logic cells on paths with less slack. 418 LVT logic cells are left. The clock
cells carry most of the remaining SLVT leakage. The same standard cells all at RVT
would leak 16.3 uW.

Slack by mode and corner, from the router's timer with its own extraction and the
project's constraints of each mode, in ps:

=========================  ==========  ==========
check                      r12         vt1
=========================  ==========  ==========
func, setup, SS            +103.9      +49.5
func, hold, SS             +27.9       +27.9
func, setup, FF            +229.1      +210.8
func, hold, FF             +8.8        +8.8
shift, setup, SS           +556.4      +556.4
shift, hold, SS            +12.4       +12.4
shift, setup, FF           +589.6      +589.6
shift, hold, FF            +5.2        +5.2
=========================  ==========  ==========

Sign-off (slack and electrical only) passed on both layouts. Its worst slacks, in
ps:

=========================  ==========  ==========
check                      r12         vt1
=========================  ==========  ==========
func, setup, SS            +99.2       +61.0
func, setup, TT            +192.3      +161.1
func, setup, FF            +230.0      +211.3
func, output setup, SS     +185.7      +117.2
func, hold, SS             +27.6       +27.6
func, hold, TT             +15.4       +15.4
func, hold, FF             +8.5        +8.5
shift, setup, SS           +611.0      +611.0
shift, hold, SS            +27.6       +27.6
shift, hold, TT            +15.4       +15.4
shift, hold, FF            +5.6        +5.6
worst slew, limit 320      266.5       299.7
=========================  ==========  ==========

::

  PASS  electrical   13 of 13 items passed, 858 s
  PASS  slack        36 of 36 items passed, 862 s
  figures: period_ns=0.8333 setup_slack_ns=0.061004 hold_slack_ns=0.005623

Hold is the same at every corner of both modes, at the same ends. The worst setup
path at SS now runs from a condition unit's counter into the local select. The
router's timer read the worst setup at SS 4.7 ps above sign-off on run r12 and
11.5 ps below it on run vt1, where the worst path is another one, so the 50 ps
margin leaves 21 ps over the +40 ps asked. The worst slew is now at
``hold21737``, a hold buffer that went from SLVT to RVT, 20 ps under its limit.

Power was estimated with the router's ``report_power`` at TT on the extracted
wires, without a workload (the timer's default input activity). That puts the
standard cells at 48.65 mW against 20.3 mW in the workload's full-load window, so
only the difference counts:

=========================  ==========  ==========
figure, mW                 r12         vt1
=========================  ==========  ==========
logic, internal            6.789       6.557
logic, switching           15.848      15.818
logic, leakage             0.036       0.014
registers and clock trees  25.972      25.961
standard cells, all        48.646      48.349
=========================  ==========  ==========

The swap saves 0.30 mW (0.6%) there, 0.23 mW of it in internal power. Taken in
proportion to the full-load window it would be about 0.12 mW, which is an estimate
only.

Not checked
-----------

Full-load and idle power were not run by sign-off on either layout, so the saving
at full load is not measured. The leakage figures are from the typical Liberty and
the router's power report, not from a power run. The stage's own failure
conditions were not seen to fail on a bad case. The clock report, DRC, LVS, IR drop and the rest of sign-off
were not run on run vt1.
