source [file join [file dirname [info script]] scan_link.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# where a scan input's data comes from, past any buffers: a cell or a port
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          return [list $x $y]
        }
      }
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getLocation]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# scan wire: the distance from each scan input back to the cell or port that feeds it
proc scan_inputs {} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend inputs [$inst findITerm SI]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      lappend inputs [$inst findITerm D]
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend inputs [$inst findITerm A]
    }
  }
  return $inputs
}
proc scan_wire {} {
  set total 0
  foreach iterm [scan_inputs] {
    set from [scan_source [$iterm getNet]]
    if {$from eq {}} {
      error "scan: [[$iterm getInst] getName] has no source on its scan input"
    }
    lassign $from x y
    lassign [[$iterm getInst] getLocation] to_x to_y
    incr total [expr {abs($x - $to_x) + abs($y - $to_y)}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# scan inputs below the hold margin at either corner
proc short_hops {} {
  estimate_parasitics -placement
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set slack [get_property [get_pins "[plain_name $inst]/SI"] slack_min]
      if {$slack < $::env(HOLD_SLACK_MARGIN)} {
        incr count
      }
    }
  }
  return $count
}

set wire_before [scan_wire]
set short_before [short_hops]

# clock cells from the root down to the cell that drives a flop's clock pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set master [[$cell getMaster] getName]
    if {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
    if {[llength $path] > 64} {
      error "scan: no clock root above [$inst getName]"
    }
  }
  return $path
}

# Each tree is walked depth first, the latest branch of every clock cell first, so that
# nearly every flop feeds a flop of its own leaf or one whose clock arrives no later,
# and such a hop needs no hold delay. Within a leaf the flops follow the shortest step.
# The trees below the root mux are the same in the shift mode, so the functional
# arrivals order the shift hops as well.
proc walk {node tree position} {
  set branches {}
  foreach child [dict get $tree children $node] {
    lappend branches [list [dict get $tree arrival $child] $child]
  }
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    set child [lindex $branch 1]
    if {[dict exists $tree children $child]} {
      set steps [walk $child $tree $position]
    } else {
      set steps [nearest_steps [dict get $tree flops $child] $position]
    }
    lappend order {*}$steps
    set position [[lindex $steps end] getLocation]
  }
  return $order
}

proc nearest_steps {flops position} {
  lassign $position from_x from_y
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [$flop getLocation] from_x from_y
  }
  return $order
}

set flops_by_tree {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops_by_tree [clock_tree $inst] $inst
  }
}

# mean clock arrival under each clock cell, and the flops of each leaf
set die [$block getDieArea]
set position [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
set ordered {}
foreach tree_name [lsort [dict keys $flops_by_tree]] {
  set children {}
  set arrival_sum {}
  set flop_count {}
  set flops {}
  foreach inst [dict get $flops_by_tree $tree_name] {
    set leaf "leaf:[[[$inst findITerm CLK] getNet] getName]"
    set path [concat root [clock_path $inst] [list $leaf]]
    set clock_arrival [get_property [get_pins "[plain_name $inst]/CLK"] arrival_min_rise]
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      if {![dict exists $children $parent] || [lsearch -exact [dict get $children $parent] $child] < 0} {
        dict lappend children $parent $child
      }
    }
    foreach node $path {
      if {![dict exists $arrival_sum $node]} {
        dict set arrival_sum $node 0.0
      }
      dict set arrival_sum $node [expr {[dict get $arrival_sum $node] + $clock_arrival}]
      dict incr flop_count $node
    }
    dict lappend flops $leaf $inst
  }
  set arrival [dict map {node sum} $arrival_sum { expr {$sum / [dict get $flop_count $node]} }]
  set tree [dict create children $children arrival $arrival flops $flops]
  set order [walk root $tree $position]
  set position [[lindex $order end] getLocation]
  foreach inst $order {
    lappend ordered [list $tree_name $inst]
  }
  puts "scan: tree $tree_name [llength $order] flops on [dict size $flops] clock leaves"
}

# The chains come off whole: scan inputs, lockup latches and the port buffers' inputs,
# and the buffers that repair put on scan inputs alone. Nets that keep a load stay.
set freed {}
foreach iterm [scan_inputs] {
  lappend freed [$iterm getNet]
  $iterm disconnect
}
set removed 0
foreach net [lsort -unique $freed] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![[lindex [$net getITerms] 0] isOutputSignal] || ![is_buffer $driver]} {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan: chains taken off, $removed buffers on scan inputs alone removed"

link_chains $ordered
detailed_placement

puts [format "scan: wire %.0f um before ordering by clock, %.0f um after" $wire_before [scan_wire]]
puts "scan: scan inputs short of the hold margin: $short_before before ordering by clock, [short_hops] after"
