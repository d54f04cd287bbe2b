read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_verilog $::env(HANDOFF_WRAPPER)

set failures {}
proc fail {message} {
  lappend ::failures "FAIL lef: $message"
}

# reference from the design's own DEF
set reference {}
set file [open $::env(HANDOFF_REFERENCE)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend reference $line
}
close $file

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  expr {round($microns * $::dbu)}
}
proc box_key {layer x1 y1 x2 y2} {
  list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

set design [lindex [lsearch -inline -index 0 $reference design] 1]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL lef: no macro $design"
  exit 1
}

# outline
lassign [lrange [lsearch -inline -index 0 $reference die] 1 end] die_x1 die_y1 die_x2 die_y2
if {[$master getType] ne "BLOCK"} {
  fail "$design is of class [$master getType], not BLOCK"
}
if {[$master getWidth] != [dbu [expr {$die_x2 - $die_x1}]] || [$master getHeight] != [dbu [expr {$die_y2 - $die_y1}]]} {
  fail "size [expr {[$master getWidth] / double($dbu)}] by [expr {[$master getHeight] / double($dbu)}], die [expr {$die_x2 - $die_x1}] by [expr {$die_y2 - $die_y1}]"
}

# shapes of each pin in the LEF
set shapes {}
set directions {}
set uses {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set directions $name [$mterm getIoType]
  dict set uses $name [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes $name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# every signal pin of the DEF, on the same layer, shape and edge
set signal_pins 0
foreach line [lsearch -all -inline -index 0 $reference pin] {
  lassign $line - name direction use layer x1 y1 x2 y2
  if {$use in {POWER GROUND}} continue
  if {![dict exists $directions $name]} {
    fail "pin $name missing"
    continue
  }
  incr signal_pins
  if {[dict get $directions $name] ne $direction} {
    fail "pin $name is [dict get $directions $name], the DEF has $direction"
  }
  if {[box_key $layer $x1 $y1 $x2 $y2] ni [dict get $shapes $name]} {
    fail "pin $name has no $layer shape at $x1 $y1 $x2 $y2, it has [dict get $shapes $name]"
  }
}
foreach name [dict keys $directions] {
  if {[dict get $uses $name] in {POWER GROUND}} continue
  if {![llength [lsearch -index 1 [lsearch -all -inline -index 0 $reference pin] $name]]} {
    fail "pin $name is not in the DEF"
  }
}

# supply pins on every top strap of the DEF
set strap_layers {}
set straps 0
foreach line [lsearch -all -inline -index 0 $reference strap] {
  lassign $line - net layer x1 y1 x2 y2
  dict set strap_layers $layer 1
  if {![dict exists $uses $net] || [dict get $uses $net] ni {POWER GROUND}} {
    fail "no supply pin $net"
    continue
  }
  incr straps
  if {[box_key $layer $x1 $y1 $x2 $y2] ni [dict get $shapes $net]} {
    fail "supply pin $net has no $layer strap at $x1 $y1 $x2 $y2"
  }
}
if {!$straps} {
  fail "the DEF gives no top strap"
}

# obstructions over the die on every routing layer below the straps, none on them
set lowest_strap 1000
foreach layer [dict keys $strap_layers] {
  set lowest_strap [expr {min($lowest_strap, [[$tech findLayer $layer] getRoutingLevel])}]
}
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] >= $lowest_strap} {
    fail "obstruction on strap layer [$layer getName]"
  }
  dict incr covered [$layer getName] [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set die_area [expr {[$master getWidth] * [$master getHeight]}]
set blocked {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest_strap} continue
  set area [expr {[dict exists $covered [$layer getName]] ? [dict get $covered [$layer getName]] : 0}]
  if {$area < 0.99 * $die_area} {
    fail "obstruction on [$layer getName] covers [format %.1f [expr {100.0 * $area / $die_area}]]% of the die"
  } else {
    lappend blocked [$layer getName]
  }
}

# every signal pin reachable from its die edge on its own layer, through a
# channel clear of obstruction by the layer's spacing
set channels 0
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set width [$master getWidth]
set height [$master getHeight]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set clearance [$layer getSpacing]
      set x1 [expr {[$box xMin] - $clearance}]
      set y1 [expr {[$box yMin] - $clearance}]
      set x2 [expr {[$box xMax] + $clearance}]
      set y2 [expr {[$box yMax] + $clearance}]
      if {[$box xMin] == 0} {
        lassign {0 west} x1 edge
      } elseif {[$box xMax] == $width} {
        lassign [list $width east] x2 edge
      } elseif {[$box yMin] == 0} {
        lassign {0 south} y1 edge
      } elseif {[$box yMax] == $height} {
        lassign [list $height north] y2 edge
      } else {
        fail "pin [$mterm getName] does not touch the die edge"
        continue
      }
      set covered 0
      if {[dict exists $obstructions [$layer getName]]} {
        foreach rect [dict get $obstructions [$layer getName]] {
          lassign $rect ox1 oy1 ox2 oy2
          if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
            set covered 1
            break
          }
        }
      }
      if {$covered} {
        fail "pin [$mterm getName] has no channel to the $edge edge on [$layer getName]: an obstruction lies within [expr {double($clearance) / $dbu}] um of it"
      } else {
        incr channels
      }
    }
  }
}

# one instance of the block in a wrapper, every port joined to a pin
if {[catch {link_design $::env(HANDOFF_WRAPPER_TOP)} message]} {
  fail "wrapper does not link: $message"
} else {
  set block [ord::get_db_block]
  set instances [$block getInsts]
  if {[llength $instances] != 1 || [[[lindex $instances 0] getMaster] getName] ne $design} {
    fail "wrapper holds [llength $instances] instances, expected one $design"
  } else {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        fail "wrapper port [$bterm getName] reaches no pin of $design"
      }
    }
  }
}

foreach failure $failures {
  puts $failure
}
if {[llength $failures]} {
  exit 1
}
puts "PASS lef: $signal_pins signal pins as in the DEF, $channels with a clear channel to their edge, $straps supply straps on [join [dict keys $strap_layers] { }], obstructions on [join $blocked { }]"
