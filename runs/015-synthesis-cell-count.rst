Synthesized cell count
======================

The sign-off record of run full5 (commit dc2502b, RTL freeze) counts 84,604
synthesized standard cells, and that of run release-1.0 (commit a67b341) counts
79,806. Release 1.0 therefore has 4,798 fewer cells (5.7%). The summary line of
the synthesis log also counts the 20 SRAMs and reads 84,624 and 79,826. The figure
of 3,863 fewer cells given earlier in record 013 and the README compared two
figures of different kinds. It was 83,844 minus 79,981, where 83,844 matches no
count recorded for run full5, and 79,981 is the summary line, SRAMs included, of
the synthesis in trial t1 of record 013, which ran on an uncommitted state. Only
the two sign-off counts compare, and record 013 and the README now give 4,798.

Both commits were exported into scratch folders and synthesized with the
project's synthesis command, run from the checkout's root with the platform
folder set, on 4 threads instead of 8. Each run took about 40 s and gave exactly
its recorded count, with 19,337 and 19,335 registers. No layout was built.

Cell types
----------

Cells of each type are summed over the three threshold voltages. Every logic type
whose count changed by 400 or more is listed, and the others are summed in one
row.

=========================  ========  ========  ========
cell type                  dc2502b   a67b341   change
=========================  ========  ========  ========
INVx1                      14,800    9,794     -5,006
INVx2 to INVx13            366       577       +211
AND2x2                     5,934     3,113     -2,821
OR2x2                      3,741     2,068     -1,673
OA332x1                    4,413     3,090     -1,323
AO221x1                    5,042     3,775     -1,267
AO32x1                     8,918     8,232     -686
OAI22x1                    778       314       -464
OR4x1                      1,534     1,099     -435
OA331x1                    834       2,107     +1,273
OR3x1                      474       1,845     +1,371
OA22x2                     693       2,167     +1,474
AO332x1                    4,333     5,919     +1,586
NAND2x1                    2,416     4,045     +1,629
NOR2x1                     2,045     4,132     +2,087
other logic                8,437     7,684     -753
logic, all                 49,592    49,590    -2
DFFHQNx1                   19,205    19,326    +121
DFFHQNx2                   132       9         -123
clock gates                409       409       0
buffers                    94        100       +6
delay cells (HB1, HB3)     4         0         -4
tie cells                  2         1         -1
total                      84,604    79,806    -4,798
standard-cell area         12,383.6  12,206.0  -177.6 um2
=========================  ========  ========  ========

The whole difference is in inverters (4,795 fewer). The logic gates other than
inverters number the same within two cells, although the mapping differs (fewer
AND2 and OR2, more NAND2, NOR2 and complex gates). The four delay cells, the two
divider flops and the two bypass muxes with their select inverters left with the
divider, and the gate enables added a few cells. Registers and clock gates are
equal in every unit except the clock controller (41 to 39 registers).

Units
-----

The netlist keeps the names of registers and clock gates but not of logic cells.
Each logic cell was therefore attributed to the units whose registers, SRAMs or
output ports its output reaches before the next register. A script in the scratch
folder did this on both netlists.

==============================================  =======  =======  =======  ==========
logic reaching the registers of                 dc2502b  a67b341  change   inverters
==============================================  =======  =======  =======  ==========
condition units and packet port                 4,572    449      -4,123   -4,123
condition units, local select and packet port   1,015    120      -895     -895
condition units and local select                66       1,079    +1,013   +922
condition units alone                           26,261   25,884   -377     -9
local select alone                              10,374   10,646   +272     -330
packet port alone                               5,705    5,122    -583     -251
local select and packet port                    594      360      -234     -235
condition units and capture                     297      514      +217     +215
all other                                       15,974   15,888   -86      -89
all logic                                       64,858   60,062   -4,796   -4,795
==============================================  =======  =======  =======  ==========

The kit's flops have an inverting output only. In the frozen netlist, 5,587
inverters restore the true value of one condition-unit register each, and that
value is read both by the unit and by the packet port's readback. In release 1.0
only 569 remain, and 922 inverters more sit where the condition units' counters
meet the local select. The other gates take the inverted output.

Cause
-----

The cause is the constraints that synthesis reads, not the RTL. Each line below is
one synthesis of a scratch copy with a single change. The last column gives the
time by which the synthesis's own layout estimate requires the worst path from a
condition unit's counter into the local select. That path runs from clk_half_data
to clk_half_data, and the timing report of the same synthesis times it over a
clk_half period (1,666 ps) in every line. A full high phase means edges 1, 3, 5 of
clk_fast for clk_half and 1, 5, 9 for clk_qtr, and the short high phase of release
1.0 means edges 1, 2, 5 and 1, 2, 9.

=========================================================  ==========  =========
synthesis of                                               std cells   needed at
=========================================================  ==========  =========
dc2502b as committed                                       84,604      793 ps
dc2502b without the kept control gate (script of a67b341)  84,604      793 ps
dc2502b with the bypass legs cut from the test muxes       84,596      793 ps
dc2502b, gate clocks generated with ``-divide_by 1``       84,604      793 ps
dc2502b, mux clocks by edges 1, 3, 5 and 1, 5, 9           84,604      793 ps
dc2502b, gate clocks from clk_fast, full high phase        84,604      793 ps
dc2502b, clk_half gates short, clk_qtr gate full           84,364      793 ps
dc2502b, clk_qtr gate alone with the short high phase      79,218      1,627 ps
dc2502b, all three gates with the short high phase         79,108      1,627 ps
dc2502b with the functional constraints of a67b341         78,999      1,627 ps
the same, with clocks also at both mux outputs             79,105      1,627 ps
a67b341 as committed                                       79,806      1,627 ps
a67b341, clk_qtr gate with a full high phase               79,672      1,627 ps
=========================================================  ==========  =========

With the frozen clock structure, the estimate required the clk_half_data paths of
the condition units within one clk_fast period (793 ps) as long as clk_qtr kept a
full high phase, and the mapping then put an inverter after each register read by
both the unit and the readback. Once clk_qtr is generated with the short high
phase of release 1.0 (the root gates divide, constraints of commit 51219bc), the
estimate allows the clk_half period and the inverters go. The RTL change alone
does not reduce the count. The frozen RTL with the release constraints gives 807
cells fewer than release 1.0, which is the spread of the mapping between two
netlists of nearly the same logic. The sign-off timing never asked for 833 ps on
these paths, so the frozen netlist carried about 4,800 inverters that its timing
did not need.

Not checked
-----------

Why the waveform of clk_qtr sets the estimate for clk_half_data paths in the
frozen structure and not in the release structure was not found. Release 1.0
with a full-high-phase clk_qtr keeps 1,627 ps. The attribution of logic to units
follows the connections only and splits no cell between units. Each synthesis
ran once, and no layout or sign-off was run on any scratch netlist. Trial t1's
uncommitted state was not rebuilt.
