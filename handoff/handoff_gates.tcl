# This timer passes no edge through a clock gate whose enable or test enable is
# held high, which stops the divided clocks at their root gate in the functional
# mode and every gated register in shift. In these sessions only, which write
# nothing back, each gate's test enable and any enable tied by a cell are left
# open, as the clock report does. The open pins are kept in opened_gate_pins.
set ::opened_gate_pins {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_property $pin lib_pin_name]
    set tied 0
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        set tied 1
      }
    }
    if {$name eq "SE" || ($name eq "ENA" && $tied)} {
      disconnect_pin $net $pin
      lappend ::opened_gate_pins [get_full_name $pin]
    }
  }
}
