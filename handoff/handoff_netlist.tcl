set mode $::env(HANDOFF_MODE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)

if {[catch {link_design $::env(HANDOFF_TOP)} message]} {
  puts "FAIL netlist: the design does not link: $message"
  exit 1
}
set instances 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  incr instances
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  puts "FAIL netlist: $instances instances, [llength $unlinked] without a cell in the libraries: [lrange $unlinked 0 9]"
  exit 1
}

source [file join [file dirname [info script]] handoff_gates.tcl]

# every driven net annotated, apart from the nets that the expected list names
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated {}
set section ""
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} continue
  if {$section ne "" && [regexp {^\s+(\S+)} $line -> pin]} {
    lappend unannotated $pin
  }
}
set expected {}
if {[info exists ::env(HANDOFF_UNANNOTATED)] && $::env(HANDOFF_UNANNOTATED) ne ""} {
  set expected $::env(HANDOFF_UNANNOTATED)
}
set surprising {}
foreach pin $unannotated {
  set cell [get_property [get_cells -quiet -of_objects [get_pins -quiet $pin]] ref_name]
  if {![llength [lsearch -all -glob -inline $expected $cell]] && ![llength [lsearch -glob $expected $pin]]} {
    lappend surprising $pin
  }
}
if {[llength $surprising]} {
  puts "FAIL netlist: [llength $surprising] drivers without parasitics: [lrange $surprising 0 9]"
  exit 1
}

# the mode's own constraints, on the built tree
set ::clock_tree_built 1
if {[catch {source $::env(HANDOFF_SDC)} message]} {
  puts "FAIL netlist: the $mode constraints stop: $message"
  exit 1
}
# Expected without a clock check: the forwarded clock ports, which are clock
# sources, pins held by a tie cell (the clock pins of unused spare flops among
# them), pins that a set_max_delay bounds, and the gate enables that this session
# left open. Each pin that a warning lists is judged on its own.
with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# a tie cell drives the pin, through single-input cells at most
proc tied {pin} {
  for {set step 0} {$step < 50} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {[string match TIE* [get_property $cell ref_name]]} {
      return 1
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return 0
    }
  }
  return 0
}

# a set_max_delay bounds the pin, as for the asynchronous domain resets
proc bounded {pin} {
  set ends [find_timing_paths -to $pin -path_delay max]
  expr {[llength $ends] && [[lindex $ends 0] is_path_delay]}
}

set expected_endpoints 0
set surprising {}
foreach line [split $setup "\n"] {
  if {[regexp {^Warning: There are \d+ (unconstrained endpoints|unclocked register/latch pins)} $line]
      || [string trim $line] eq ""} continue
  if {![regexp {^\s+(\S+)$} $line -> endpoint] || [string match "Warning:*" [string trim $line]]} {
    lappend surprising [string trim $line]
    continue
  }
  set port [get_ports -quiet $endpoint]
  set pin [get_pins -quiet $endpoint]
  if {($port ne "" && $endpoint in $clock_sources) || ($pin ne "" && ([tied $pin] || [bounded $pin]))
      || $endpoint in $::opened_gate_pins} {
    incr expected_endpoints
  } else {
    lappend surprising $endpoint
  }
}
if {[llength $surprising]} {
  puts "FAIL netlist: the $mode constraints leave [llength $surprising] items unchecked: [lrange $surprising 0 9]"
  exit 1
}
set setup_slack [format %.1f [worst_slack -max]]
set hold_slack [format %.1f [worst_slack -min]]
set setup_total [format %.1f [total_negative_slack -max]]
puts "PASS netlist $mode: $instances instances linked, [llength $unannotated] drivers without parasitics (expected), worst setup $setup_slack ps (total $setup_total), worst hold $hold_slack ps, $expected_endpoints expected endpoints without a check"
