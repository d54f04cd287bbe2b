# hold on the router's wires
# Hold repair runs on placement and global-route estimates with HOLD_SLACK_MARGIN, and
# a few paths still end some 12 ps shorter on the extracted wires at FF. A wider margin
# there pads thousands of scan inputs, so each endpoint under this stage's margin gets
# one delay cell in front of it instead, on a free site beside its pin, and the router
# connects the changed nets. The margin covers the difference between this extraction
# and sign-off's. The stage runs on the extracted wires that the threshold swap read.
set hold_eco_margin 4
set hold_eco_setup_margin 60
set hold_eco_cell HB1xp67_ASAP7_75t_R

set hold_eco_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_eco_margin \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    error "hold eco: port [get_full_name $pin] under the margin, [get_property $path slack] ps"
  }
  set setup [get_property $pin slack_max]
  if {$setup < $hold_eco_setup_margin} {
    error "hold eco: [get_full_name $pin] has [get_property $path slack] ps of hold and only $setup ps of setup"
  }
  lappend hold_eco_pins [list $pin [get_property $path slack]]
}
puts "hold eco: [llength $hold_eco_pins] endpoints under $hold_eco_margin ps at FF"

if {[llength $hold_eco_pins]} {
  set block [ord::get_db_block]

  # The placed cells are held while the new ones are legalized, so that no routed cell moves.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }

  set places {}
  foreach inst $held {
    lappend places [$inst getLocation]
  }

  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set touched {}
  foreach entry $hold_eco_pins {
    lassign $entry pin slack
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell $hold_eco_cell -load_pins [list $pin] -location [list $x $y] \
                  -buffer_name hold -net_name hold_net]
    puts [format "hold eco: %s before %s, %.1f ps" [get_full_name $buffer] [get_full_name $pin] $slack]
  }
  detailed_placement

  set moved 0
  foreach inst $held place $places {
    if {[$inst getLocation] ne $place} {
      incr moved
    }
    $inst setPlacementStatus PLACED
  }
  if {$moved} {
    error "hold eco: legalizing the delay cells moved $moved routed cells"
  }

  # the wires of the cut nets go, and the router connects them again
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args

  # hold and setup on the new wires
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set eco_spef $::env(RESULTS_DIR)/5_2_hold_eco.spef
  write_spef $eco_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
  }
  file delete $eco_spef
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "hold eco: worst hold slack %.1f ps, worst setup slack %.1f ps" $hold_after $setup_after]
  if {$hold_after < 0} {
    error "hold eco: worst hold slack $hold_after ps after the change"
  }
}
