set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set die_centre_x [expr {($die_lx + $die_ux) / 2.0}]

proc macro_extent {master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set extent {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$extent eq {}} {
      set extent $corners
    } else {
      lassign $extent lx ly ux uy
      set extent [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
        [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
  }
  return [lmap value $extent {expr {double($value) / $dbu}}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc bit_order {names} {
  set keyed {}
  foreach name $names {
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend keyed [list [regsub {\[\d+\]$} $name {}] $index $name]
  }
  return [lmap entry [lsort -index 1 -integer [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# even spacing along one side, in the order given, south to north
proc spread_pins {names x y_low y_high layer} {
  set step [expr {($y_high - $y_low) / [llength $names]}]
  set y [expr {$y_low + $step / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

lassign [macro_extent fakeram_256x64] capture_lx capture_ly capture_ux capture_uy
lassign [macro_extent fakeram7_64x256] program_lx program_ly program_ux program_uy

set horizontal_layer M4
set vertical_layer M5
set edge_clearance 2.0

# south: clock at the centre of the capture rows
place_pin -pin_name clk_fast -layer $vertical_layer -location [list $die_centre_x $die_ly] \
  -force_to_die_boundary

# south: test and reset pins in the clock channel, scan ports beside the capture rows
set channel_half_width 4.5
set_io_pin_constraint -pin_names {scan_clk test_mode scan_en rst_fast_n rst_half_n rst_qtr_n} \
  -region [span bottom [expr {$die_centre_x - $channel_half_width}] [expr {$die_centre_x + $channel_half_width}]]
set_io_pin_constraint -pin_names [ports_matching scan_in*] \
  -region [span bottom [expr {$die_lx + $edge_clearance}] [expr {$capture_lx - $edge_clearance}]]
set_io_pin_constraint -pin_names [ports_matching scan_out*] \
  -region [span bottom [expr {$capture_ux + $edge_clearance}] [expr {$die_ux - $edge_clearance}]]

# west: probe bus over the whole edge, valid at the middle
set probe_data [bit_order [ports_matching probe_data*]]
set half [expr {[llength $probe_data] / 2}]
set probe_pins [concat [lrange $probe_data 0 [expr {$half - 1}]] [ports_matching probe_valid] \
  [lrange $probe_data $half end]]
spread_pins $probe_pins $die_lx [expr {$die_ly + $edge_clearance}] [expr {$die_uy - $edge_clearance}] \
  $horizontal_layer

# east: links below the program group, each link's receive and transmit together
set link_pins {}
foreach link {0 1 2} {
  set link_pins [concat $link_pins [bit_order [ports_matching link_rx$link*]] \
    [bit_order [ports_matching link_tx$link*]]]
}
spread_pins $link_pins $die_ux [expr {$die_ly + $edge_clearance}] [expr {$program_ly - $edge_clearance}] \
  $horizontal_layer

# north: trigger pins just west of the program group, packet port west of centre
set trigger_span 16.0
set_io_pin_constraint -pin_names [ports_matching trig_*] \
  -region [span top [expr {$program_lx - $trigger_span}] [expr {$program_lx - $edge_clearance}]]
set_io_pin_constraint -pin_names [ports_matching pkt_*] \
  -region [span top [expr {$die_lx + 0.2 * ($die_ux - $die_lx)}] [expr {$die_centre_x - $edge_clearance}]]

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer \
  -corner_avoidance $edge_clearance -min_distance 2 -min_distance_in_tracks
