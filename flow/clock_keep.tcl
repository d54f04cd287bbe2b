# clock cells that carry no logic function
# Placement removes buffers before it starts, and would take the matched bypass legs and
# the forwarded clock drivers with them. They are fixed in the netlist from here on.
set kept 0
foreach pattern {u_clocks/u_half_delay/* u_clocks/u_qtr_delay/* u_clocks/u_pkt_clk_buf/* u_clocks/u_trig_clk_buf/*} {
  foreach inst [get_cells -quiet $pattern] {
    set_dont_touch $inst
    incr kept
  }
}
if {$kept != 6} {
  error "expected 6 bypass and forwarding cells to keep, found $kept"
}
