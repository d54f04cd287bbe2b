set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc db_inst {name} {
  set cells [get_cells $name]
  if {[llength $cells] != 1} {
    error "clock root: $name matches [llength $cells] cells"
  }
  return [sta::sta_to_db_inst $cells]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# root cells
set fast_mux [db_inst u_clocks/u_fast_mux/u_mux_cell]
set fast_root [output_net $fast_mux]
set root_gates [lmap cell [get_cells {u_clocks/u_probe_gate/u_icg u_clocks/u_half_ctrl_gate/u_icg u_clocks/u_half_data_gate/u_icg u_clocks/u_qtr_gate/u_icg}] { sta::sta_to_db_inst $cell }]
if {[llength $root_gates] != 4} {
  error "clock root: found [llength $root_gates] of the four root gates"
}

# Every divided tree must start at a gate on the fast root itself, with no register on the
# clock path, since that is what keeps the divided trees as short as the clk_fast tree.
foreach gate $root_gates {
  if {[[$gate findITerm CLK] getNet] ne $fast_root} {
    error "clock root: [$gate getName] is not clocked from the fast root"
  }
}

# strong, low-threshold root cells
# Every leaf waits for the port buffer, the mux and, on the divided trees, a root gate, so
# these few cells take the fastest threshold.
proc swap_master {inst master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "clock root: no cell $master"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $found
  $inst setDoNotTouch $kept
}
proc low_threshold {inst} {
  regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name
  swap_master $inst $name
}
foreach gate $root_gates {
  swap_master $gate ICGx4_ASAP7_75t_SL
}
low_threshold $fast_mux

# The root sits at the die centre, in one cluster, so that the root gates see the same root net.
set column 0
foreach inst [concat [list $fast_mux] $root_gates] {
  set x [expr {$centre_x - 4000 + 1000 * ($column % 8)}]
  set y [expr {$centre_y + $row_height * ($column / 8 - 1)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr column
}

# Pins held off the tree while it is built. The root gates are taken off the root net, so
# that each divided tree is built from its own gate and the clk_fast registers get a tree
# of their own rather than one balanced to the deepest gated branch. They go back on the
# root net, and the macros and forwarded clocks are hung on leaves of their trees, after
# the trees are built.
set ::clock_held {}
proc hold_pin {iterm role} {
  set inst [$iterm getInst]
  lappend ::clock_held [list $role [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  $iterm disconnect
}
foreach gate $root_gates {
  hold_pin [$gate findITerm CLK] root
}
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
foreach master $macro_masters {
  foreach macro [get_cells * -quiet -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $macro] {
      if {[sta::is_clock $pin]} {
        hold_pin [[sta::sta_to_db_inst $macro] findITerm [get_property $pin lib_pin_name]] macro
      }
    }
  }
}
# each forwarded clock leaves through its own gate, which is hung on a leaf
foreach gate {u_clocks/u_pkt_clk_gate/u_icg u_clocks/u_trig_clk_gate/u_icg} {
  hold_pin [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK] forward
}
puts "clock root: [llength $::clock_held] pins held off the tree"

# The tree builder moves gates and muxes toward their loads unless they are fixed, so the
# root stays fixed until the held pins are hung on again.
detailed_placement
foreach inst [concat [list $fast_mux] $root_gates] {
  $inst setPlacementStatus FIRM
}
set ::clock_root_cells [lmap inst [concat [list $fast_mux] $root_gates] { $inst getName }]

# trunk wires
set_wire_rc -clock -layers {M5 M6}
