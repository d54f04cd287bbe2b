read_db $::env(DB_FILE)

# cells without function (taps, end caps, fill, decap) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]
        || [string match ENDCAP* $type] || [string match CORE_ANTENNACELL* $type]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
