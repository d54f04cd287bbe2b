# port buffers
# Every functional port meets a buffer before any logic. Setup repair may take a
# port's buffer out where it sees no gain, as it did on probe_valid, so a port whose
# net reaches logic directly gets a buffer back here, on the router's wires and
# before detailed routing. The clock, test and scan ports are left to the tree
# builder, the test net repair and the chain stitching.
set port_buffer_cell BUFx3_ASAP7_75t_SL
set added {}
foreach port [get_ports -filter "direction==input"] {
  set name [get_full_name $port]
  if {$name in {clk_fast scan_clk test_mode scan_en} || [string match scan_* $name]} continue
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  set bare 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $load] ref_name]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer_name [string map {[ _ ] _} "port_buffer_$name"]
    insert_buffer -buffer_cell $port_buffer_cell -net $net -buffer_name $buffer_name -net_name ${buffer_name}_net
    lappend added $name
  }
}
puts "port buffers: [llength $added] added [lsort $added]"
