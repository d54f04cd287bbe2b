set side $::env(HANDOFF_SIDE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# The project's constraints pick their references from the timed tree, so the
# parasitics come first. A port load set after them is timed only once the SPEF
# is read again, which both sides do.
set spef $::env(HANDOFF_SPEF)
if {$side eq "project"} {
  if {$spef ne ""} {
    read_spef $spef
  }
  set ::clock_tree_built 1
  if {[catch {source $::env(HANDOFF_SDC)} message]} {
    puts "FAIL sdc: the project's constraints stop: $message"
    exit 1
  }
} else {
  set file [open $::env(HANDOFF_SDC)]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*(source|proc|package)\s.*$} $text line]} {
    puts "FAIL sdc: $::env(HANDOFF_SDC) does not stand alone: $line"
    exit 1
  }
  if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
    puts "FAIL sdc: $::env(HANDOFF_SDC) stops: $message"
    exit 1
  }
}
if {$spef ne ""} {
  read_spef $spef
}

# worst setup and hold slack through every port, INF where none is checked
set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "# written by handoff/handoff_sdc_check.tcl, $side constraints [file tail $::env(HANDOFF_SDC)]"
set ports 0
foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  foreach {quantity property} {setup slack_max hold slack_min} {
    set slack [get_property [get_ports $port] $property]
    if {[string is double -strict $slack]} {
      set slack [format %.3f $slack]
    }
    puts $figures "$port $quantity $slack"
  }
  incr ports
}
close $figures
puts "figures: $ports ports, worst setup [format %.1f [worst_slack -max]] ps, worst hold [format %.1f [worst_slack -min]] ps"
