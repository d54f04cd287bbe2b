set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# order instances by the generate indices in their names
proc index_key {inst pattern} {
  set name [$inst getName]
  set key {}
  foreach {match index} [regexp -all -inline $pattern $name] {
    lappend key [format %04d $index]
  }
  return "[join $key .] $name"
}

proc sort_by_index {insts pattern} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [index_key $inst $pattern] $inst]
  }
  set sorted {}
  foreach pair [lsort -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# synthesized area
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# flops count at the size of their scan twins, which replace them in this stage
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set capture_master fakeram_256x64
set program_master fakeram7_64x256
set capture_macros [sort_by_index [macros_of $capture_master] {\[(\d+)\]}]
set program_macros [sort_by_index [macros_of $program_master] {\[(\d+)\]}]
if {[llength $capture_macros] != 16 || [llength $program_macros] != 4} {
  error "floorplan expects 16 $capture_master and 4 $program_master, found [llength $capture_macros] and [llength $program_macros]"
}
set capture_master_db [[ord::get_db] findMaster $capture_master]
set program_master_db [[ord::get_db] findMaster $program_master]
set capture_width [um [$capture_master_db getWidth]]
set capture_height [um [$capture_master_db getHeight]]
set program_width [um [$program_master_db getWidth]]
set program_height [um [$program_master_db getHeight]]

# outline
# The core is sized so that cells, taps and macros fill 62% of it. Taps are
# estimated from the row count and the tap spacing, and measured after tapcell.
set utilization 0.62
set max_aspect 1.3
set core_margin 4.32
set tap_distance 25.0
set tap_master_db [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_cell_area [expr {[um [$tap_master_db getWidth]] * [um [$tap_master_db getHeight]]}]

# pair channels hold the pins of two facing macros and their hold buffers
set capture_channel 12.96
set clock_channel 10.8
set program_channel 17.28
set side_strip_min 14.0

set capture_row_width [expr {8 * $capture_width + 4 * $capture_channel + $clock_channel}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set tap_estimate [expr {($side / $row_height) * ($side / (2 * $tap_distance) + 4) * $tap_cell_area}]
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set side [expr {sqrt($core_area)}]
}
set core_width [expr {max($side, $capture_row_width + 2 * $side_strip_min)}]
set core_height [expr {$core_area / $core_width}]

# x on whole tap pitches of sites and tracks, y on whole pairs of rows and tracks
set x_grid 0.432
set y_grid 2.16
set core_width [snap_up $core_width $x_grid]
set core_height [snap $core_height $y_grid]

# The outline was frozen at RTL freeze, where the sizing above gave this core. A later
# netlist keeps it, and the sizing only checks that it still fills the core near 62%.
set frozen_width 225.504
set frozen_height 224.640
set frozen_fill [expr {$core_area * $utilization / ($frozen_width * $frozen_height)}]
puts [format "floorplan: sized core %.3f x %.3f, frozen core %.3f x %.3f filled to %.1f%%" \
  $core_width $core_height $frozen_width $frozen_height [expr {100 * $frozen_fill}]]
if {abs($frozen_fill - $utilization) > 0.02} {
  error "the netlist fills the frozen core to [format %.1f [expr {100 * $frozen_fill}]]%, too far from 62%"
}
set core_width $frozen_width
set core_height $frozen_height
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
if {$aspect > $max_aspect} {
  error "core $core_width x $core_height exceeds aspect $max_aspect"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $site_name

# routing tracks
# M2 follows the cell rows: seven tracks a row, the first and last 45 nm in.
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}

set_routing_layers -signal M2-M7 -clock M4-M7

# capture rows
# Two rows of eight along the south edge. Each pair faces its pins into a
# shared channel (west macro mirrored), pairs stand back to back, and the
# clock channel at the die centre carries the clk_fast pin and trunk.
set macro_y_grid 0.048
set die_centre_x [expr {$die_width / 2.0}]
set pair_width [expr {2 * $capture_width + $capture_channel}]
set west_start [expr {$die_centre_x - $clock_channel / 2.0 - 2 * $pair_width}]
set east_start [expr {$die_centre_x + $clock_channel / 2.0}]
set pair_starts [list $west_start [expr {$west_start + $pair_width}] \
  $east_start [expr {$east_start + $pair_width}]]

# Stacked macros stand a few M4 pitches apart, since the supply pins along
# their edges break the M4 spacing rules where the macros abut.
set macro_stack_gap 0.288
set capture_row_y [list $core_ly [snap_up [expr {$core_ly + $capture_height + $macro_stack_gap}] $macro_y_grid]]
set index 0
foreach inst $capture_macros {
  set row [expr {$index / 8}]
  set pair [expr {($index % 8) / 2}]
  set facing_east [expr {$index % 2 == 0}]
  set x [lindex $pair_starts $pair]
  if {$facing_east} {
    set orientation MY
  } else {
    set x [expr {$x + $capture_width + $capture_channel}]
    set orientation R0
  }
  set y [snap [lindex $capture_row_y $row] $macro_y_grid]
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.001] $y] \
    -orientation $orientation -exact
  incr index
}

# program group
# A 2 x 2 group in the north-east corner. The west column is mirrored so that
# both columns face one channel, which opens south towards the sequencers.
set program_east_x [expr {$core_ux - $program_width}]
set program_west_x [expr {$program_east_x - $program_channel - $program_width}]
set program_top_y [snap [expr {$core_uy - $program_height}] $macro_y_grid]
set program_bottom_y [snap [expr {$program_top_y - $program_height - $macro_stack_gap}] $macro_y_grid]
set index 0
foreach inst $program_macros {
  set y [expr {$index < 2 ? $program_top_y : $program_bottom_y}]
  if {$index % 2 == 0} {
    set x $program_west_x
    set orientation MY
  } else {
    set x $program_east_x
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.001] $y] \
    -orientation $orientation -exact
  incr index
}

foreach inst [concat $capture_macros $program_macros] {
  $inst setPlacementStatus FIRM
}

# channel keep-outs
# Global placement keeps logic thin in the pin channels so that the hold
# buffers at the macro inputs still find room there after the clock tree.
set channel_density 30
set capture_top [expr {[lindex $capture_row_y 1] + $capture_height}]
foreach start $pair_starts {
  set x1 [expr {$start + $capture_width}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round(($x1 + $capture_channel) * $dbu)}] [expr {round($capture_top * $dbu)}]]
  $blockage setMaxDensity $channel_density
}
set x1 [expr {$program_west_x + $program_width}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($x1 * $dbu)}] [expr {round($program_bottom_y * $dbu)}] \
  [expr {round(($x1 + $program_channel) * $dbu)}] [expr {round($core_uy * $dbu)}]]
$blockage setMaxDensity $channel_density

# figures
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]
foreach inst [concat $capture_macros $program_macros] {
  set box [$inst getBBox]
  puts [format "floorplan: macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
