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

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc sink_kind {master} {
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^(DHL|DLL)} [$master getName]]} {
    return latch
  }
  return register
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Each tree runs from its root cell's output through buffers, inverters and gates and
# ends at register and SRAM clock pins. The clock controller's cells (port mux,
# bypass legs, divided roots, root gates, forwarding drivers) are listed as root cells.
# Beside the listed tree, each cell keeps the tree that it really hangs from, the
# nearest clock gate above it and its driver, for the sink table.
set tree_of {}
set placed_in {}
set sinks {}
proc walk {nets tree gate driver stops} {
  global tree_of placed_in sinks root_cells
  set front {}
  foreach net $nets {
    lappend front [list $net $gate $driver]
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net gate driver
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        set name [$load getName]
        if {[sequential $master]} {
          set pin [[$iterm getMTerm] getName]
          if {[string tolower $pin] ne "clk"} {
            error "clock net [plain [$net getName]] reaches pin $pin of [plain $name]"
          }
          dict set sinks $name [list [sink_kind $master] $tree $gate $driver]
          continue
        }
        if {[dict exists $tree_of $name]} {
          if {$name in $root_cells && ![dict exists $placed_in $name]} {
            dict set placed_in $name [list clock root - $driver]
          }
          continue
        }
        dict set tree_of $name [expr {[string match {u_clocks\\/*} $name] ? "root" : $tree}]
        dict set placed_in $name [list clock $tree $gate $driver]
        if {$name ni $stops} {
          set below $gate
          if {$tree ne "root" && [string match ICG* [$master getName]]} {
            set below $name
          }
          foreach out [output_nets $load] {
            lappend next [list $out $below $name]
          }
        }
      }
    }
    set front $next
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
  walk [list [[$block findBTerm $port] getNet]] root - $port $root_cells
}
dict for {tree root} $roots {
  set inst [$block findInst [string map {/ \\/} $root]]
  if {![dict exists $placed_in [$inst getName]]} {
    error "root cell $root of tree $tree not reached from the clock ports or the trees before it"
  }
  walk [output_nets $inst] $tree - [$inst getName] {}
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

# registers, latches and SRAMs that no tree reaches keep tree none and their clock pin's driver
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![sequential [$inst getMaster]] || [dict exists $sinks $name]} continue
  set driver -
  foreach iterm [$inst getITerms] {
    if {[string tolower [[$iterm getMTerm] getName]] ne "clk" || [$iterm getNet] eq "NULL"} continue
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set driver [[$source getInst] getName]
      }
    }
    foreach port [[$iterm getNet] getBTerms] {
      set driver [$port getName]
    }
  }
  dict set sinks $name [list [sink_kind [$inst getMaster]] none - $driver]
}

# clock cells and sinks, with their tree, nearest gate below the root and driver
set table [open $::env(CLOCK_SINKS_FILE) w]
puts $table "instance\tkind\ttree\tgate\tdriver"
foreach listing [list $placed_in $sinks] {
  dict for {name fields} $listing {
    puts $table [plain [join [linsert $fields 0 $name] \t]]
  }
}
close $table
set counts {}
dict for {name fields} $sinks {
  lassign $fields kind tree gate
  dict incr counts "$kind [expr {$gate eq "-" ? "ungated" : "gated"}] $tree"
}
puts "sinks: $counts"
