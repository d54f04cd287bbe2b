read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_WRAPPER_TOP)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set instances [$block getInsts]
if {[llength $instances] != 1} {
  puts "FAIL wrapper: [llength $instances] instances, expected the block alone"
  exit 1
}
set instance [lindex $instances 0]
set master [$instance getMaster]
set margin [expr {round($::env(HANDOFF_MARGIN) * $dbu)}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]

# the block in the middle of a die that is larger by the margin on every side
$block setDieArea [odb::new_Rect 0 0 $width $height]
$instance setOrigin $margin $margin
$instance setPlacementStatus FIRM

# Each port is a copy of its pin's shape, moved out to the wrapper's edge on the
# same layer, so that the wire between them runs straight through the margin.
set pins 0
set track_centres {}
foreach bterm [$block getBTerms] {
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $shapes] != 1} {
    puts "FAIL wrapper: pin [$bterm getName] has [llength $shapes] shapes, expected one"
    exit 1
  }
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  set x1 [expr {$x1 + $margin}]
  set x2 [expr {$x2 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set y2 [expr {$y2 + $margin}]
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$x1 == $margin} {
    set x1 0
    set x2 $dx
  } elseif {$x2 == $width - $margin} {
    set x1 [expr {$width - $dx}]
    set x2 $width
  } elseif {$y1 == $margin} {
    set y1 0
    set y2 $dy
  } elseif {$y2 == $height - $margin} {
    set y1 [expr {$height - $dy}]
    set y2 $height
  } else {
    puts "FAIL wrapper: pin [$bterm getName] does not touch the block's edge"
    exit 1
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict lappend track_centres [$layer getName] [expr {[$layer getDirection] eq "HORIZONTAL" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  incr pins
}

# Tracks at each layer's pitch, and on the pins' layers through the pins, whose
# tracks inside the block are not in the abstract.
proc micron {value} {
  expr {double($value) / $::dbu}
}
set top_signal [[$tech findLayer $::env(HANDOFF_TOP_SIGNAL_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal} continue
  set pitch [$layer getPitch]
  set x_offset [expr {$pitch / 2}]
  set y_offset [expr {$pitch / 2}]
  if {[dict exists $track_centres [$layer getName]]} {
    set centres [dict get $track_centres [$layer getName]]
    set offsets [lsort -unique [lmap centre $centres {expr {$centre % $pitch}}]]
    if {[llength $offsets] != 1} {
      puts "FAIL wrapper: the [$layer getName] pins lie on [llength $offsets] track patterns"
      exit 1
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set y_offset [lindex $offsets 0]
    } else {
      set x_offset [lindex $offsets 0]
    }
  }
  make_tracks [$layer getName] -x_offset [micron $x_offset] -x_pitch [micron $pitch] \
    -y_offset [micron $y_offset] -y_pitch [micron $pitch]
}

set_routing_layers -signal [[$tech findRoutingLayer 2] getName]-$::env(HANDOFF_TOP_SIGNAL_LAYER)
global_route
detailed_route -output_drc $::env(HANDOFF_DRC)

# every net routed, joined by metal from port to pin, and clean
set unrouted {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
source $::env(HANDOFF_WIRING_FAULTS)
set wiring_faults [wiring_faults]

# The router lets a wire end on a pin that an obstruction covers, so each wire
# is also held to the layer's spacing from the obstructions on its pin's layer.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set blocked {}
foreach bterm [$block getBTerms] {
  set wire [[$bterm getNet] getWire]
  if {$wire eq "NULL"} continue
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {![dict exists $obstructions [$layer getName]]} continue
  set clearance [$layer getSpacing]
  set bounds [$wire getBBox]
  foreach rect [dict get $obstructions [$layer getName]] {
    lassign $rect x1 y1 x2 y2
    set dx [expr {max(0, $x1 - [$bounds xMax], [$bounds xMin] - $x2)}]
    set dy [expr {max(0, $y1 - [$bounds yMax], [$bounds yMin] - $y2)}]
    if {$dx < $clearance && $dy < $clearance} {
      lappend blocked [$bterm getName]
      break
    }
  }
}
set violations 0
if {[file exists $::env(HANDOFF_DRC)]} {
  set file [open $::env(HANDOFF_DRC)]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
set failures 0
if {[llength $unrouted]} {
  puts "FAIL wrapper: [llength $unrouted] of $pins nets unrouted: [lrange $unrouted 0 9]"
  incr failures
}
if {$wiring_faults} {
  puts "FAIL wrapper: $wiring_faults wiring faults (opens or dead ends)"
  incr failures
}
if {[llength $blocked]} {
  puts "FAIL wrapper: [llength $blocked] wires within spacing of an obstruction on their pin's layer: [lrange $blocked 0 9]"
  incr failures
}
if {$violations} {
  puts "FAIL wrapper: $violations router DRC violations"
  incr failures
}
if {$failures} {
  exit 1
}
puts "PASS wrapper: $pins ports routed to their pins through a margin of $::env(HANDOFF_MARGIN) um, no unrouted net, no wiring fault, no DRC violation, every wire clear of the obstructions"
