set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)

# one corner's cells at most, so that no corner's delays reach another's view
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $output
  }
  netlist {
    # fill, decap and tap cells carry no function and stay in the GDS only
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
      }
    }
    write_verilog -remove_cells $physical $output
  }
  spef {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
    write_spef $output
  }
  liberty {
    set ::clock_tree_built 1
    source $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    write_timing_model -library_name [file rootname [file tail $output]] $output
  }
  default {
    error "unknown hand-off view $view"
  }
}
