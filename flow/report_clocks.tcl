source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Extracted wires are written out and read back for each corner, since one
# read_spef without a corner left the fast corner's hold a few ps off.
if {$::env(REPORT_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORT_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} else {
  estimate_parasitics -placement
}

proc value_or {values key default} {
  if {[dict exists $values $key]} {
    return [dict get $values $key]
  }
  return $default
}

# worst and total slack by capture clock, each corner
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst {}
    set total {}
    set count {}
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 1e9 -unique_paths_to_endpoint] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      if {$slack < 0} {
        dict set total $clock [expr {[value_or $total $clock 0.0] + $slack}]
        dict incr count $clock
      }
    }
    foreach clock [lsort [dict keys $worst]] {
      puts [format "clocks: %-5s %-3s %-16s worst %9.1f ps  total %11.1f ps  failing %6d" $corner $delay $clock \
        [dict get $worst $clock] [value_or $total $clock 0.0] [value_or $count $clock 0]]
    }
  }
}
