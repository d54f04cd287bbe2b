First synthesis and the number of condition units
=================================================

The first synthesis of the whole RTL (``make synth``, 8 threads, SS
libraries, LVT first) took 8 s and gave 78,453 cells with NUM_COND = 32, the
planned number, of which 17,526 were registers and 20 the SRAMs. The same
script on scratch copies with other values of NUM_COND gave:

========  =======  =========  ==========
NUM_COND  cells    registers  area um2
========  =======  =========  ==========
24        65,868   14,827     26,845.8
32        78,453   17,526     28,707.0
36        84,924   19,339     29,734.7
40        92,414   20,843     30,840.9
========  =======  =========  ==========

Each unit costs about 1,600 to 1,750 cells, so NUM_COND = 36 comes nearest
85,000 and was set as the RTL's default. With the later RTL (ingress split for
the divided clocks, gated forwarded clocks) the synthesis gives 85,517 cells,
19,337 of them registers, 11,764 um2 of standard cells and 17,077 um2 of
SRAMs. The synthesis estimate of the layout misses 833 ps by 7 ps, on the
link_tx outputs only, whose port delay counts from the ideal clock edge before
the tree.
