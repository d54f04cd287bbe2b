set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$::env(HANDOFF_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}

# the project's constraints on the built tree, which pick each budget's reference register
set ::clock_tree_built 1
source $::env(HANDOFF_PROJECT_SDC)
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "reference: [string map {, { }} $name]"
}

# Everything the session holds, with each reference written out as its pin,
# under a line that names the source. The read-back fails a view that still
# sources a script.
set written $::env(HANDOFF_FILE).write_sdc
write_sdc -no_timestamp -digits 4 $written
set file [open $written]
set text [read $file]
close $file
file delete $written
set file [open $::env(HANDOFF_FILE) w]
puts $file "# written by handoff/handoff_sdc.tcl from [file tail $::env(HANDOFF_PROJECT_SDC)] on [file tail $::env(HANDOFF_NETLIST)], corners $corners"
puts -nonewline $file $text
close $file
puts "written: $::env(HANDOFF_FILE), [regexp -all -line {^set_(input|output)_delay} $text] port delays, [regexp -all -- {-reference_pin} $text] with a reference pin"
