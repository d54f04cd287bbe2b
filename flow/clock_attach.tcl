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

proc nearest_leaf {leaves inst} {
  lassign [$inst getLocation] x y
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

# root cells movable again
foreach name $::clock_root_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# root gates straight on their muxes and the fast root
set fast_root [output_net [sta::sta_to_db_inst [get_cells u_clocks/u_fast_mux/u_mux_cell]]]
foreach {gate mux} {
  u_clocks/u_probe_gate/u_icg u_clocks/u_fast_mux/u_mux_cell
  u_clocks/u_half_ctrl_gate/u_icg u_clocks/u_half_mux/u_mux_cell
  u_clocks/u_half_data_gate/u_icg u_clocks/u_half_mux/u_mux_cell
  u_clocks/u_qtr_gate/u_icg u_clocks/u_qtr_mux/u_mux_cell
} {
  set clock_pin [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
  set mux_net [output_net [sta::sta_to_db_inst [get_cells $mux]]]
  if {[$clock_pin getNet] ne $mux_net} {
    hang_on_root $clock_pin $mux_net
  }
}

# held pins
set leaves {}
foreach held $::clock_held {
  lassign $held role inst_name pin_name net_name kept
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$role eq "root"} {
    $iterm connect $fast_root
    $inst setDoNotTouch $kept
    continue
  }
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [leaf_nets [$block findNet $net_name]]
  }
  set leaf [nearest_leaf [dict get $leaves $net_name] $inst]
  if {$leaf eq "NULL"} {
    error "clock attach: no leaf under $net_name for $inst_name"
  }
  $iterm connect $leaf
  $inst setDoNotTouch $kept
  puts "clock attach: $inst_name/$pin_name on [$leaf getName]"
}
