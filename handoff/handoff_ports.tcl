package require json

set side $::env(HANDOFF_SIDE)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

# every port of the wrapper must reach a pin of the model
if {$side eq "model"} {
  set missing {}
  foreach port [get_ports *] {
    if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]} {
      lappend missing [get_full_name $port]
    }
  }
  if {[llength $missing]} {
    puts "FAIL model: port [join $missing {, }] reaches no pin of the model"
    exit 1
  }
}
if {$side eq "flat"} {
  source [file join [file dirname [info script]] handoff_gates.tcl]
  read_spef $::env(HANDOFF_SPEF)
}

# clocks and case analysis of the functional mode
# Port budgets, derates and uncertainty are left out, since the model carries
# none of them and the design that instantiates it adds its own. Clocks inside
# the block exist only on the flat side.
set kept {create_clock set_case_analysis set_load}
if {$side eq "flat"} {
  lappend kept create_generated_clock
}
set sdc [open $::env(HANDOFF_SDC)]
set command ""
foreach line [split [read $sdc] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
  if {[regexp {^\s*(\S+)} $command -> word] && $word in $kept} {
    eval $command
  }
  set command ""
}
close $sdc
set_propagated_clock [all_clocks]

# the model's arcs refer to the block's one input clock
set reference {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![get_property $clock is_generated] && [llength $sources] == 1
      && [get_property [lindex $sources 0] direction] eq "input"} {
    lappend reference [get_name $clock]
  }
}
if {[llength $reference] != 1} {
  error "expected one clock on an input port, found [llength $reference]: $reference"
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend inputs $name
  }
}
set outputs {}
set clock_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    lappend clock_outputs $name
  } else {
    lappend outputs $name
  }
}
set_input_delay 0 -clock $reference [get_ports $inputs]
set_output_delay 0 -clock $reference [get_ports $outputs]

proc checks {args} {
  with_output_to_variable text [list report_checks {*}$args -format json -group_path_count 10 -digits 6]
  if {[string trim $text] eq ""} {
    return {}
  }
  return [dict get [json::json2dict $text] checks]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Figures against the reference clock's edge at the block's clock pin. The
# arrivals along a path count from its clock's edge in the first period, and
# every clock here has its rising edge at the reference clock's.
proc edge_time {clock edge} {
  [sta::find_clock $clock] time [expr {$edge eq "rise" ? "rise" : "fall"}]
}

proc last_arrival {check key} {
  dict get [lindex [dict get $check $key] end] arrival
}

set figures [open $::env(HANDOFF_FIGURES) w]
puts $figures "# written by handoff/handoff_ports.tcl, $side side"
foreach port $inputs {
  foreach {quantity delay} {setup max hold min} {
    set worst ""
    foreach check [checks -from [get_ports $port] -path_delay $delay] {
      if {[dict get $check type] ne "check"} continue
      set data [expr {[last_arrival $check source_path] - [dict get [lindex [dict get $check source_path] 0] arrival]}]
      set latency [expr {[last_arrival $check target_clock_path]
        - [edge_time [dict get $check target_clock] [dict get $check target_clock_edge]]}]
      set margin [dict get $check margin]
      if {$quantity eq "setup"} {
        set figure [expr {$data + $margin - $latency}]
      } else {
        set figure [expr {$latency + $margin - $data}]
      }
      if {$worst eq "" || $figure > $worst} {
        set worst $figure
      }
    }
    if {$worst ne ""} {
      puts $figures "$port $quantity [ps $worst]"
    }
  }
}
foreach port $outputs {
  foreach {quantity delay} {output_max max output_min min} {
    set worst ""
    foreach check [checks -to [get_ports $port] -path_delay $delay] {
      set figure [expr {[last_arrival $check source_path]
        - [edge_time [dict get $check source_clock] [dict get $check source_clock_edge]]}]
      if {$worst eq "" || ($delay eq "max" && $figure > $worst) || ($delay eq "min" && $figure < $worst)} {
        set worst $figure
      }
    }
    if {$worst ne ""} {
      puts $figures "$port $quantity [ps $worst]"
    }
  }
}

# A forwarded clock's latency at its port, each edge from its own edge time,
# which the reference clock's rising edge starts.
foreach port $clock_outputs {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  foreach {quantity delay} {output_max max output_min min} {
    set worst ""
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $delay]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} continue
        set figure [expr {[$path arrival] - [edge_time $clock [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        if {$worst eq "" || ($delay eq "max" && $figure > $worst) || ($delay eq "min" && $figure < $worst)} {
          set worst $figure
        }
      }
      $paths finish
    }
    if {$worst ne ""} {
      puts $figures "$port $quantity [ps $worst]"
    }
  }
}
close $figures
puts "figures: [llength $inputs] inputs, [llength $outputs] outputs, [llength $clock_outputs] forwarded clocks"
