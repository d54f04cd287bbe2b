set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CLOCK_CELLS_DEF)
set block [ord::get_db_block]

# root cell of each tree in the clock controller
set roots {
  fast u_clocks/u_fast_mux/u_mux_cell
  probe u_clocks/u_probe_gate/u_icg
  half_ctrl u_clocks/u_half_ctrl_gate/u_icg
  half_data u_clocks/u_half_data_gate/u_icg
  qtr u_clocks/u_qtr_gate/u_icg
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Each tree runs from its root cell's output through buffers, inverters and gates and
# ends at register and SRAM clock pins. The clock controller's cells (port mux,
# bypass legs, divided roots, root gates, forwarding drivers) are listed as root cells.
set tree_of {}
proc walk {nets tree stops} {
  upvar tree_of tree_of
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set name [$load getName]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
        if {[dict exists $tree_of $name]} continue
        dict set tree_of $name [expr {[string match {u_clocks\\/*} $name] ? "root" : $tree}]
        if {$name ni $stops} {
          lappend next {*}[output_nets $load]
        }
      }
    }
    set nets $next
  }
}

set root_cells {}
dict for {tree root} $roots {
  set inst [$block findInst [string map {/ \\/} $root]]
  if {$inst eq "NULL"} {
    error "root cell $root of tree $tree not found"
  }
  dict set tree_of [$inst getName] root
  lappend root_cells [$inst getName]
}
foreach port {clk_fast scan_clk} {
  walk [list [[$block findBTerm $port] getNet]] root $root_cells
}
dict for {tree root} $roots {
  walk [output_nets [$block findInst [string map {/ \\/} $root]]] $tree {}
}

set table [open $::env(CLOCK_CELLS_FILE) w]
dict for {name tree} $tree_of {
  puts $table "[string map {\\ {}} $name]\t$tree"
}
close $table
set counts {}
dict for {name tree} $tree_of {
  dict incr counts $tree
}
puts "clock cells: $counts"
