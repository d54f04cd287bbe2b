# clock names by tree, in the functional and the shift mode
set ::clock_trees {
  clk_fast fast clk_fast_probe probe clk_half_ctrl half_ctrl clk_half_data half_data clk_qtr qtr
  scan_clk fast scan_clk_probe probe scan_clk_half_ctrl half_ctrl scan_clk_half_data half_data scan_clk_qtr qtr
}
set ::tree_domains {fast clk_fast probe clk_fast half_ctrl clk_half half_data clk_half qtr clk_qtr}

proc pin_tree {pin} {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $::clock_trees $name]} {
      return [dict get $::clock_trees $name]
    }
  }
  return ""
}

# Register clock pins by tree, leaving out any register whose output is a clock.
proc tree_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set tree [pin_tree $pin]
    if {$tree eq ""} continue
    set drives_clock 0
    foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      dict lappend sinks $tree $pin
    }
  }
  return $sinks
}

# Launch and capture clock pins of every register pair whose data path crosses between
# domains; scan inputs are left out, since the chains are not functional crossings.
proc crossing_pairs {} {
  set clocks [dict keys $::clock_trees]
  set present [lmap clock $clocks { expr {[llength [get_clocks -quiet $clock]] ? $clock : [continue]} }]
  set pairs {}
  foreach launch $present {
    foreach capture $present {
      set launch_domain [dict get $::tree_domains [dict get $::clock_trees $launch]]
      set capture_domain [dict get $::tree_domains [dict get $::clock_trees $capture]]
      if {$launch_domain eq $capture_domain} continue
      set ends {}
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end direction] ne "input" || [get_property $end lib_pin_name] in {SI SE}} continue
        dict set ends [get_full_name $end] $end
      }
      dict for {name end} $ends {
        set capture_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
        if {[llength $capture_clock] != 1 || [pin_tree $capture_clock] eq ""} continue
        foreach start [get_fanin -to $end -startpoints_only] {
          if {![get_property $start is_register_clock]} continue
          if {[pin_tree $start] ne [dict get $::clock_trees $launch]} continue
          lappend pairs [list $launch_domain $capture_domain $start $capture_clock]
        }
      }
    }
  }
  return $pairs
}
