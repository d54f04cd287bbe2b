source [file join [file dirname [info script]] scan_link.tcl]

set dbu [$block getDbUnitsPerMicron]
set band_height 10.0

# scan flops by tree, each tree in bands across the die, alternating direction
set flops_by_tree {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed; stitch after global placement"
  }
  dict lappend flops_by_tree [clock_tree $inst] $inst
}
set ordered {}
foreach tree [lsort [dict keys $flops_by_tree]] {
  set keyed {}
  foreach inst [dict get $flops_by_tree $tree] {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [list $tree [lindex $entry 2]]
  }
  puts "scan: tree $tree [llength $keyed] flops"
}

link_chains $ordered
