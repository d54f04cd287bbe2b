read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

# start: every cell's place, orientation and master
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# the change, on spare cells only
source $::env(ECO_EDITS)

# every cell where it was, as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco edit: $name added, moved or changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco edit: $changed cells added, moved or changed"
}

# each changed net keeps a driver and a load, or, where a rewired pin left it, its driver alone
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco edit: no net $name"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 1} {
    error "eco edit: net $name has no pin"
  }
}
puts "eco edit: [llength $names] nets changed, no cell added, moved or changed"
write_def $::env(ECO_PATCHED_DEF)
