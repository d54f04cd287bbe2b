# clock cells that carry no logic function
# Placement removes buffers before it starts, and would take the forwarded clock drivers
# with them. They are fixed in the netlist from here on.
set kept 0
foreach pattern {u_clocks/u_pkt_clk_buf/* u_clocks/u_trig_clk_buf/*} {
  foreach inst [get_cells -quiet $pattern] {
    set_dont_touch $inst
    incr kept
  }
}
if {$kept != 2} {
  error "expected 2 forwarding cells to keep, found $kept"
}
