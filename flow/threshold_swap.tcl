# higher threshold off the critical paths
# The kit's L, R and SL cells of one function and size have the same outline, pins
# and blockages and differ only in their implant layers, so a cell changes threshold
# in place on the routed design and no wire moves. The repair's power recovery is not
# used here. It keeps no pass that only changes thresholds, and otherwise sizes cells
# down, which takes the wires off their nets.

# Sign-off asks +40 ps of setup slack at SS after the swap, and the other 10 ps cover
# the difference between this extraction and sign-off's. The hold margin is that of
# the repair after the tree (HOLD_SLACK_MARGIN), which this stage does not see.
set setup_margin 50
set hold_margin 10
set_propagated_clock [all_clocks]

# extracted wires, read back for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set swap_spef $::env(RESULTS_DIR)/5_2_swap.spef
write_spef $swap_spef
foreach corner {slow fast} {
  read_spef -corner $corner $swap_spef
}

proc output_pins {cell} {
  get_pins -quiet -of_objects $cell -filter "direction==output"
}

# cells driven from the given ports, through every cell whose master matches passing
proc fanout_cells {ports passing} {
  set found {}
  set drivers $ports
  while {[llength $drivers]} {
    set next {}
    foreach net [get_nets -quiet -of_objects $drivers] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $found $name] || ![regexp $passing [get_property $cell ref_name]]} continue
        dict set found $name 1
        lappend next {*}[output_pins $cell]
      }
    }
    set drivers $next
  }
  return [dict keys $found]
}

# cells that keep their threshold
# Registers, latches and clock gates stay as built, and so do both modes' clock trees
# from the clock ports to the register and SRAM clock pins, scan_clk's legs among them,
# since a slower cell there would move insertion delay and skew. The buffers of
# test_mode and scan_en are held by case analysis here and untimed, and keep the slew
# for which they were sized.
set registers {^(DFF|SDF|DHL|DLL|ASYNC|ICG)}
set kept {}
foreach name [fanout_cells [get_ports {clk_fast scan_clk}] {^(?!(DFF|SDF|DHL|DLL|ASYNC|fakeram))}] {
  dict set kept $name 1
}
foreach name [fanout_cells [get_ports {test_mode scan_en}] {^(BUF|INV)}] {
  dict set kept $name 1
}
# Spare cells keep the threshold that the metal-only procedure counts on.
foreach cell [get_cells -quiet spare_*] {
  dict set kept [get_full_name $cell] 1
}

proc worst {pins property} {
  set value 1e30
  foreach pin $pins {
    set value [expr {min($value, [get_property $pin $property])}]
  }
  return $value
}

# candidates, those with most setup slack first
set candidates {}
foreach cell [get_cells -filter "ref_name=~*_ASAP7_75t_L || ref_name=~*_ASAP7_75t_SL"] {
  set master [get_property $cell ref_name]
  if {[regexp $registers $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {[dict exists $kept [get_full_name $cell]]} continue
  set outputs [output_pins $cell]
  if {![llength $outputs]} continue
  lappend candidates [list $cell [worst $outputs slack_max]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

# pins whose slack a swap can lower: the cell's outputs for setup through it, and
# the drivers of its inputs for hold, whose load falls with the regular cell's pins
proc input_drivers {cell} {
  set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  concat [get_pins -quiet -of_objects $nets -filter "direction==output"] \
    [get_ports -quiet -of_objects $nets -filter "direction==input"]
}

# each cell takes the highest threshold that keeps setup over the margin at its
# outputs and its drivers, leaves hold at its drivers no lower, or over the hold
# margin, and adds no slew or capacitance violation
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc try_swap {cell base flavour setup_margin hold_margin} {
  set outputs [output_pins $cell]
  set drivers [input_drivers $cell]
  set master [get_property $cell ref_name]
  set hold_before [worst $drivers slack_min]
  set driver_setup_before [worst $drivers slack_max]
  set violations_before [limit_violations]
  replace_cell $cell ${base}_ASAP7_75t_$flavour
  if {[worst $outputs slack_max] >= $setup_margin
      && [worst $drivers slack_max] >= min($driver_setup_before, $setup_margin)
      && [worst $drivers slack_min] >= min($hold_before, $hold_margin)
      && [limit_violations] <= $violations_before} {
    return 1
  }
  replace_cell $cell $master
  return 0
}

# The test ports are released from their case analysis, so that the slew on their
# nets is checked too.
proc electrical_violations {} {
  set test_ports [get_ports {test_mode scan_en}]
  unset_case_analysis $test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_ports
  return $count
}

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violations_before [electrical_violations]
set swaps {}
foreach candidate $candidates {
  set cell [lindex $candidate 0]
  if {[worst [output_pins $cell] slack_max] < $setup_margin} continue
  regexp {^(\w+)_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> base flavour
  foreach higher [expr {$flavour eq "SL" ? {R L} : {R}}] {
    if {[try_swap $cell $base $higher $setup_margin $hold_margin]} {
      dict incr swaps "$flavour to $higher"
      break
    }
  }
}
dict for {change count} $swaps {
  puts "threshold swap: $change $count"
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set violations_after [electrical_violations]
puts [format "threshold swap: worst setup slack %.1f ps before, %.1f ps after" $setup_before $setup_after]
puts [format "threshold swap: worst hold slack %.1f ps before, %.1f ps after" $hold_before $hold_after]
puts "threshold swap: slew and capacitance violations $violations_before before, $violations_after after"
# Pin slacks are read rounded to 0.1 ps, so the design may end a fraction of a ps
# under the margin at which each swap was kept.
if {$setup_after < min($setup_margin - 1, $setup_before)} {
  error "threshold swap: worst setup slack $setup_after ps under the margin of $setup_margin ps"
}
if {$hold_after < $hold_before} {
  error "threshold swap: worst hold slack fell from $hold_before to $hold_after ps"
}
if {$violations_after > $violations_before} {
  error "threshold swap: slew and capacitance violations rose from $violations_before to $violations_after"
}
file delete $swap_spef
