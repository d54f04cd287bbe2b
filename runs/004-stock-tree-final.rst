Stock clock tree to GDS
=======================

With the floorplan, density and routing changes of record 003, the design was
taken from synthesis to GDS on the stock clock tree (``make final gds``, with
the project's clock hooks switched off on the command line, 8 threads). The
netlist is the synthesis of 23:40, 85,517 cells and 19,337 registers. The
global route ended without overflow and the detailed route without a
violation:

::

  route: no overflowed edges after global routing
  [INFO GRT-0018] Total wirelength: 1301302 um
  Total wire length = 1083842 um.
  Total number of vias = 1265028.

Stage times
-----------

========================  =========  ============
stage                     wall (s)   memory (GB)
========================  =========  ============
floorplan (2_1 to 2_4)    7.8        1.2
global placement          18.4       1.6
resize and legalize       11.8       1.5
clock tree and repair     59.4       1.6
global route and repair   41.1       1.9
detailed route            25.7       2.6
fill and final report     13.6       1.8
GDS merge                 15.9       1.0
========================  =========  ============

``make final gds`` took 3 min 30 s from the synthesized netlist.

Area and figures
----------------

=====================================  =============  =============
figure                                 placed         routed
=====================================  =============  =============
standard cells                         100,651        128,185
standard cell area (um2)               14,989.8       17,600.1
cell and macro area (um2)              32,450.0       35,060.4
utilization of the core                63.2%          68.3%
hold buffers (tree, global route)                     20,788, 3,456
router DRC violations                                 0
=====================================  =============  =============

Slack by clock group
--------------------

Worst setup slack at the slow corner and worst hold slack at the fast corner,
in ps, from ``flow/report_clocks.tcl``: after the tree on placement estimates,
after detailed routing on extracted wires (the final database gives the same
figures).

================  ===============  ===============  ===============  ===============
capture clock     setup, tree      hold, tree       setup, routed    hold, routed
================  ===============  ===============  ===============  ===============
clk_fast          -970.9           -149.2           -836.6           5.3
clk_fast_probe    34.1             1.4              2.2              4.5
clk_half          356.2            83.6             501.5            51.2
clk_half_ctrl     -65.4            -48.8            -167.4           1.8
clk_half_data     -5.4             -52.5            -186.9           0.4
clk_half_pkt      463.4            35.2             386.4            92.1
clk_qtr           529.2            41.2             526.9            43.4
clk_qtr_gated     29.7             -9.7             -106.6           6.5
clk_qtr_trig      1081.8           15.0             1076.6           46.5
================  ===============  ===============  ===============  ===============

Total negative setup slack after routing is -42,540 ps at the slow corner
(-40,880 in clk_fast) and -2,697 ps at the fast corner. Hold is met at both
corners after routing.

Diagnosis
---------

The worst clk_fast paths end at the scan_out ports. Their output delay counts
from the ideal clock edge, because nothing reads the constraints again once the
tree is built, so the whole insertion delay of about 500 ps counts against
them. The project's clock hooks read the constraints again after the tree.
The setup misses of the divided groups after routing come from the hold
buffers of the stock tree's offset (record 002), which lie on paths that also
bind setup.

Not run here: the early sign-off on this placement, and any sign-off timing.
These figures rest on the stock tree and will not stand once the project's
clock scripts build the tree.
