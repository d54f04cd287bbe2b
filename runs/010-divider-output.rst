Divider output without an inverter
==================================

The clock report of run full5 shows every divided leaf waiting for an inverter
between the divider register and its bypass mux, since the kit's flops have only an
inverting output and the register held the clocks true:

::

     2   13.5   67.2   90.4  167.7 v u_clocks/divider_q[0]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_SL)
     2   10.8   49.1   28.5  196.2 ^ _087117_/Y (INVx4_ASAP7_75t_SL)
     2    5.2   36.4   35.5  231.7 ^ u_clocks/u_half_mux/u_mux_cell/Y (AO22x2_ASAP7_75t_SL)

The same report shows the balancing step padding the clk_fast trunk with eight
delay buffers (203 ps at placement) to meet the control tree of clk_half.

Trials
------

Two trial layouts were built from commit e9368de with local changes, through the
GDS, outside the main build. Neither change was committed.

t1
  The divider register holds the clocks inverted, so that its inverting output
  drives the mux, and the register group gates of each condition unit are clocked
  beside the unit's configuration gate instead of behind it. Global placement ended
  at 937,436 um of wire against 870,868 um for the committed netlist, and global
  routing left one M2 edge at its capacity (74.1, 94.1 um), so the run stopped
  before detailed routing. The balancing step moved the control tree only 15 ps
  nearer the clk_fast tree than t2 did.

t2
  The divider change alone. It routed with no overflow, and ``signoff run --only
  slack,electrical,clocks`` passed slack (36 of 36), electrical (13 of 13) and
clocks (34 of 34), with setup slack +38.1 ps and hold slack +7.1 ps. The
  clock report below used one set of wires extracted by the flow, not the sign-off
  run's.

===================================  ==================  ==================
figure, func, SS                     full5               t2
===================================  ==================  ==================
clk_fast trunk padding at placement  203 ps              153 ps
clk_fast leaves                      444 to 471 ps       397 to 431 ps
divided registers                    473 to 517 ps       425 to 486 ps
SRAMs                                497 to 517 ps       449 to 486 ps
worst crossing skew, func SS / FF    46.4 / 30.3 ps      60.3 / 37.1 ps
worst crossing skew, shift SS        57.5 ps             58.9 ps
===================================  ==================  ==================

The full5 figures come from the sign-off run's extracted wires, the t2 figures from
the flow's own extraction, so the two columns are not measured alike.

Outcome
-------

Trial t2 takes 40 to 50 ps off every tree, but the clk_half to clk_qtr crossing then
reads 60.3 ps at SS, over the 60 ps that full5 meets, and the insertion budget is
still missed by 17 to 51 ps. The change was not adopted, and the clock_insertion
row keeps the figures of full5. The balancing step spreads the clk_half control
registers over about 60 ps against the clk_qtr registers that they meet, and that
spread, not the mean, sets the crossing figure. A next attempt would take the
divider change together with a narrower spread of the control tree, whose deepest
branch (the bridge's stage gate and its word gates) the trials did not change.
