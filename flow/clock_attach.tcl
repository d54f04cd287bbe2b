set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}]
}

# Cuts the tree cells between a root pin and its source net, and removes those left driving nothing.
proc hang_on_root {iterm root} {
  set net [$iterm getNet]
  $iterm disconnect
  $iterm connect $root
  while {$net ne "NULL" && $net ne $root} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL" || ![is_tree_cell $driver]} {
      break
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set upstream [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Leaf nets of the tree under a net: nets driven by tree cells with an even number of
# inverters from the top, not behind any clock gate, found with their drivers' places.
proc leaf_nets {top} {
  set found {}
  set queue [list [list $top 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    set deeper 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_cell $inst]} continue
      set out [output_net $inst]
      if {$out eq "NULL"} continue
      set flip [string match *INV* [[$inst getMaster] getName]]
      lappend queue [list $out [expr {$inversions + $flip}]]
      set deeper 1
    }
    if {!$deeper && $inversions % 2 == 0 && $net ne $top} {
      lappend found [list $net [[driver_of $net] getLocation]]
    }
  }
  return $found
}

proc nearest_leaf {leaves x y} {
  set best NULL
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net place
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# root cells movable again
foreach name $::clock_root_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# root gates straight on the fast root
set fast_root [output_net [sta::sta_to_db_inst [get_cells u_clocks/u_fast_mux/u_mux_cell]]]
foreach gate {u_clocks/u_probe_gate/u_icg u_clocks/u_half_ctrl_gate/u_icg u_clocks/u_half_data_gate/u_icg u_clocks/u_qtr_gate/u_icg} {
  set clock_pin [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
  if {[$clock_pin getNet] ne $fast_root} {
    hang_on_root $clock_pin $fast_root
  }
}

# held pins
set leaves {}
foreach held $::clock_held {
  lassign $held role inst_name pin_name net_name kept
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$role eq "root"} {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $fast_root
    }
    $inst setDoNotTouch $kept
    continue
  }
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_nets [$block findNet $net_name]]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set leaf [nearest_leaf [dict get $leaves $net_name] $x $y]
  if {$leaf eq "NULL"} {
    error "clock attach: no leaf under $net_name for $inst_name"
  }
  if {$role ne "macro"} {
    $iterm connect $leaf
    $inst setDoNotTouch $kept
    puts "clock attach: $inst_name/$pin_name on [$leaf getName]"
    continue
  }

  # Each macro gets a buffer of its own beside its clock pin, in parallel with the nearest
  # leaf buffer, since several macros on one leaf overloaded it and broke the clock slew.
  set leaf_driver [driver_of $leaf]
  set name "clock_macro_[string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]"
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $leaf_driver]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set offset [expr {[[$leaf_driver getMaster] getWidth] + 1000}]
  set left [[$inst getBBox] xMin]
  $buffer setLocation [expr {$x < $left + 1000 ? $left - $offset : $x}] $y
  $buffer setPlacementStatus PLACED
  $inst setDoNotTouch $kept
  puts "clock attach: $inst_name/$pin_name on $name beside [$leaf_driver getName]"
}

# low-threshold divided trees
# The divided trees start a root gate later than clk_fast and carry the nested gates of
# their branches, and clk_fast is padded to meet them, so their buffers and clock gates
# take the fastest threshold. So does the port buffer that every tree shares.
proc tree_cells {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {!([is_tree_cell $inst] || ([string match ICG* $master] && $pin eq "CLK"))} continue
      lappend found $inst
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $found
}
proc to_low_threshold {inst} {
  regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
  if {$name eq [[$inst getMaster] getName]} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $name]
  $inst setDoNotTouch $kept
  return 1
}
set swapped 0
foreach gate {u_clocks/u_half_ctrl_gate/u_icg u_clocks/u_half_data_gate/u_icg u_clocks/u_qtr_gate/u_icg} {
  foreach inst [tree_cells [output_net [sta::sta_to_db_inst [get_cells $gate]]]] {
    incr swapped [to_low_threshold $inst]
  }
}
set port_net [[[$block findBTerm clk_fast] getNet] getName]
foreach inst [tree_cells [$block findNet $port_net]] {
  if {[string match u_clocks* [$inst getName]]} continue
  incr swapped [to_low_threshold $inst]

  # the port buffer drives the long trunk from the south pin to the root at the centre
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  }
}
puts "clock attach: $swapped tree cells of the divided trees and the port swapped to low threshold"
