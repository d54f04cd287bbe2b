source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# the database keeps the netlist's escaped brackets and dividers in instance names
proc escaped {name} {
  return [string map {[ \\[ ] \\] / \\/} $name]
}

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# start: every cell's place and status, for the comparison after placement
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# fill cells come out, to leave room for the new cells; they are placed again at the end
remove_fillers

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTE_LAYERS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the patch
set new_cells {}
set new_registers {}
set touched_nets {}
set chain_length {}
set chain_next {}
set chain_of {}

proc eco_chain_length {chain length} {
  dict set ::chain_length $chain $length
}

proc eco_chain_member {flop chain next pin} {
  dict set ::chain_of $flop $chain
  dict set ::chain_next $flop [list $next $pin]
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name origin} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend ::new_cells $name
}

# new registers are scan flops, as the swap after the floorplan makes them
proc eco_register {name synth_master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $synth_master -> drive flavour]} {
    error "eco: no scan twin for $synth_master"
  }
  eco_cell [escaped $name] SDFHx${drive}_ASAP7_75t_$flavour $name
  lappend ::new_registers $name
}

proc eco_connect {name pin net_name} {
  set net [net_of $net_name]
  [pin_of [inst_of $name] $pin] connect $net
  dict set ::touched_nets $net_name 1
}

proc eco_rewire {name pin old_name new_name} {
  set iterm [pin_of [inst_of $name] $pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne $old_name} {
    error "eco: $name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [net_of $new_name]
  dict set ::touched_nets $old_name 1
  dict set ::touched_nets $new_name 1
  puts $::report "rewired $name/$pin from $old_name to $new_name"
}

set removed_cells {}
proc eco_remove {name} {
  set inst [inst_of $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set ::touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
}

source $::env(ECO_PATCH)

# nets that lost every pin go; the others are rerouted
set dropped_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr dropped_nets
  }
}
puts $report "patch: [llength $new_cells] cells added ([llength $new_registers] registers), [llength $removed_cells] removed, $dropped_nets nets dropped"

# first places: the mean of the placed cells on each new cell's data nets, in rounds,
# so that new cells fed only by new cells follow them
proc data_net {net} {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    return 0
  }
  set name [$net getName]
  if {[string match clknet* $name] || [llength [$net getITerms]] > 40} {
    return 0
  }
  return 1
}

set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set still {}
  foreach name $unplaced {
    set inst [inst_of $name]
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![data_net $net] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "UNPLACED"
            || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr xs $x
        incr ys $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach box [$bterm getBPins] {
          set shape [lindex [$box getBoxes] 0]
          incr xs [$shape xMin]
          incr ys [$shape yMin]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $name
      continue
    }
    $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: no place found for [llength $unplaced] cells, such as [lindex $unplaced 0]"
}

# clock: each new register joins the nearest leaf net of the tree below the
# net that clocks it in the changed netlist
proc clock_leaves {root} {
  set leaves {}
  set work [list $root]
  set seen {}
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend work [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master_name]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {inst net} {
  lassign [$inst getLocation] x y
  set best 1e18
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      set best [expr {min($best, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  return $best
}

set register_leaves {}
foreach name $new_registers {
  set inst [inst_of $name]
  set clock_pin [pin_of $inst CLK]
  set root [$clock_pin getNet]
  $clock_pin disconnect
  set leaves [clock_leaves $root]
  dict set register_leaves $name $leaves
  if {[llength $leaves] == 0} {
    error "eco: no clock leaf below [$root getName] for $name"
  }
  set best [lindex $leaves 0]
  foreach leaf $leaves {
    if {[distance $inst $leaf] < [distance $inst $best]} {
      set best $leaf
    }
  }
  $clock_pin connect $best
  dict set touched_nets [$best getName] 1
  puts $report "clock $name on [$best getName] below [$root getName]"
}

# scan: each new register goes into the shortest chain, after the nearest flop of
# its own clock tree there. Where that chain has none, it follows the nearest flop of
# the chain between two lockup latches, as the stitching after placement makes them.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0

proc chain_flops {chain} {
  set flops {}
  dict for {flop next} $::chain_next {
    if {[dict get $::chain_of $flop] == $chain} {
      lappend flops $flop
    }
  }
  return $flops
}

proc lockup {source clock near} {
  set name "scan_lockup_eco_$::lockups"
  incr ::lockups
  set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend ::new_cells $name
  [pin_of $latch D] connect $source
  [pin_of $latch CLK] connect $clock
  set output [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [pin_of $latch Q] connect $output
  dict set ::touched_nets [$source getName] 1
  dict set ::touched_nets [$clock getName] 1
  dict set ::touched_nets "${name}_q" 1
  return $output
}

foreach name $new_registers {
  set inst [inst_of $name]
  lassign [$inst getLocation] x y
  set tree {}
  foreach leaf [dict get $register_leaves $name] {
    dict set tree [$leaf getName] 1
  }
  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set best {}
  foreach chain [lsort -integer [dict keys $chain_length]] {
    if {[dict get $chain_length $chain] != $shortest} {
      continue
    }
    foreach other [chain_flops $chain] {
      set other_inst [inst_of $other]
      set same [dict exists $tree [[[pin_of $other_inst CLK] getNet] getName]]
      lassign [$other_inst getLocation] other_x other_y
      set far [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq {} || $same > [lindex $best 1] || ($same == [lindex $best 1] && $far < [lindex $best 2])} {
        set best [list $other $same $far $chain]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no chain flop for $name"
  }
  lassign $best previous_name same far chain
  set previous [inst_of $previous_name]
  lassign [dict get $chain_next $previous_name] next_name next_pin
  set next_pin_term [pin_of [inst_of $next_name] $next_pin]
  set link [[pin_of $previous QN] getNet]
  if {[$next_pin_term getNet] ne $link} {
    error "eco: scan pin $next_name/$next_pin is not on [$link getName]"
  }
  set source $link
  if {!$same} {
    set source [lockup $link [[pin_of $previous CLK] getNet] $previous]
  }
  [pin_of $inst SI] connect $source
  [pin_of $inst SE] connect [[pin_of $previous SE] getNet]
  set output [[pin_of $inst QN] getNet]
  if {!$same} {
    set output [lockup $output [[pin_of $inst CLK] getNet] $inst]
  }
  $next_pin_term disconnect
  $next_pin_term connect $output
  dict set touched_nets [$link getName] 1
  dict set touched_nets [$output getName] 1
  dict set touched_nets [[[pin_of $previous SE] getNet] getName] 1
  dict set chain_length $chain [expr {[dict get $chain_length $chain] + 1}]
  dict set chain_of $name $chain
  if {$same} {
    dict set chain_next $name [list $next_name $next_pin]
    dict set chain_next $previous_name [list $name SI]
  } else {
    dict unset chain_next $previous_name
  }
  puts $report "scan $name after $previous_name on chain $chain[expr {$same ? {} : {, between lockup latches}}]"
}
puts $report "chain lengths: [dict values $chain_length], $lockups lockup latches"

# only the new cells move: the others are locked through each legalization
# Repair's sizing can shift a start cell by a site, so each start cell goes back
# to its own place first.
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} {
      continue
    }
    lassign [dict get $::start_places $name] x y
    if {[$inst getLocation] ne [list $x $y]} {
      $inst setLocation $x $y
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

legalize

# The copied cones come with the sizes of a synthesis that saw none of these
# wires, and they add loads to nets of the start cells. Repair buffers and sizes
# the new logic on estimated wires, with every start cell marked untouchable.
estimate_parasitics -placement
set untouchable {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouchable $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
foreach inst $untouchable {
  $inst setDoNotTouch 0
}
legalize

# every cell that the start did not have is new, repair's buffers included
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
puts $report "cells added with repair: [llength $new_cells]"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] x y status master
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y} {
      incr moved
      puts $report "moved $name ($master at $x $y, now [[$inst getMaster] getName] at $new_x $new_y)"
    }
  }
}
puts $report "start cells moved: $moved"
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# the changed nets are routed again; the others keep their wires
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets to route: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[file size $drc_report] > 0} {
  error "eco: the router left violations, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

close $report
write_db $::env(RESULTS_DIR)/5_route.odb
