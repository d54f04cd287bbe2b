check_power_grid -net VDD
check_power_grid -net VSS

# utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "grid: cells, taps and macros %.1f um2 over a core of %.1f um2, %.2f%%" \
  $used $core_area [expr {100.0 * $used / $core_area}]]

# feed points
# The chip's supply lands on the M9 straps every 43.2 um along them. These
# points are the sources of the static IR analysis.
set feed_pitch 43.2
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set y_low [expr {double([$wire yMin]) / $dbu}]
      set y_high [expr {double([$wire yMax]) / $dbu}]
      for {set y [expr {$y_low + $feed_pitch / 2.0}]} {$y < $y_high} {set y [expr {$y + $feed_pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "grid: [llength $points] feed points on $net_name"
  puts "grid: sources.$net_name = \[[join $points {, }]\]"
}
