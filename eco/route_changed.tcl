set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# changed nets
set changed [dict create]
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name in $::env(ECO_DEF_IN)"
  }
  if {[$net isSpecial]} {
    error "eco route: $name is a special net"
  }
  dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} {
  error "eco route: $::env(ECO_NETS) names no net"
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# held nets
# The router moves sound wires of other nets to make way, and keeps no FIXED or
# dont_touch wire in place, so every other net becomes special here, with its
# shapes as special wires. The routers route no special net and route around
# its shapes. This database is scratch: only the changed nets' wires leave it.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: [dict size $changed] changed nets, $held held nets"

# route
# Where violations are left against a held net, that net is released and routed
# anew with the changed nets, as for a pin without access point.
proc marker_nets {report} {
  if {![file exists $report]} {
    error "eco route: no violation report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $names] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
  }
  return [list $count [lsort -unique $nets]]
}

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
set released {}
set round 0
while {1} {
  incr round
  global_route -verbose
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -bridge_antennas -no_timing -verbose 1
  lassign [marker_nets $::env(ECO_DRC_REPORT)] violations nets
  puts "eco route: round $round, $violations violations"
  if {$violations == 0 || $round > $::env(ECO_RELEASE_ROUNDS)} break
  set new {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    $net destroySWires
    $net clearSpecial
    lappend new $name
  }
  if {[llength $new] == 0} break
  puts "eco route: released [join $new { }]"
  lappend released {*}$new
}

# results
set routed [lsort [concat [dict keys $changed] $released]]
set file [open $::env(ECO_ROUTED_NETS) w]
puts $file [join $routed "\n"]
close $file
write_def $::env(ECO_ROUTED_DEF)
set unrouted 0
# a net that a rewired pin left with its driver alone needs no wire
foreach name $routed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set faults [check_wiring -verbose]
set antennas [check_antennas]
puts "eco route: [dict size $changed] changed, [llength $released] released, $violations violations,\
  $faults wiring faults, $unrouted unrouted, $antennas antenna violations"
if {$violations > 0 || $faults > 0 || $unrouted > 0 || $antennas > 0} {
  error "eco route: the changed nets are not routed clean"
}
