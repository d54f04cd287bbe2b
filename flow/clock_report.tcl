set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# A timer passes no clock edge through a gate whose enable or test enable is held at 1,
# which held the control tree in both modes and every gated register in shift. In this
# session only, which writes no database, every test enable and every tied enable is
# taken off.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  [$inst findITerm SE] disconnect
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} continue
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      $enable disconnect
      break
    }
  }
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted, [file tail $::env(CLOCK_SPEF)]"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

source [file join [file dirname [info script]] clock_pairs.tcl]

# arrival midway between the early and late edge, as the port budgets count it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return 1e9
  }
  expr {($early + $late) / 2.0}
}

# targets at the slow corner in the functional mode; skews everywhere
set fast_latest 380
set crossing_latest 440
set divided_latest 450
set skew_limit 60
set budgets [expr {$mode eq "func" && $corner eq "slow"}]

set table [open $::env(CLOCK_TABLE) w]
set misses 0
proc row {text {miss ""}} {
  upvar table table misses misses
  if {$miss ne ""} {
    incr misses
    append text "  MISS $miss"
  }
  puts $table $text
  puts $text
}

row "clock report, $mode, $corner, wires: $wires"

set sinks [tree_sinks]
set pairs [crossing_pairs]

# registers that launch or capture a crossing
set crossing_pins {}
foreach pair $pairs {
  lassign $pair launch_domain capture_domain launch capture
  dict set crossing_pins [get_full_name $launch] 1
  dict set crossing_pins [get_full_name $capture] 1
}

# insertion delay and skew by domain
row "insertion delay, $mode, $corner (ps from the clock port)"
row [format "  %-9s %7s %7s %7s %7s" domain registers min max skew]
set by_domain {}
dict for {tree pins} $sinks {
  dict lappend by_domain [dict get $::tree_domains $tree] {*}$pins
}
dict for {domain pins} $by_domain {
  set unreached [lmap pin $pins { expr {abs([arrival $pin]) < 1e6 ? [continue] : $pin} }]
  if {[llength $unreached]} {
    row "  $domain: [llength $unreached] registers without a clock edge, first [get_full_name [lindex $unreached 0]]" "unclocked"
    set pins [lmap pin $pins { expr {abs([arrival $pin]) < 1e6 ? $pin : [continue]} }]
  }
  set times [lmap pin $pins { arrival $pin }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set miss {}
  if {$high - $low > $skew_limit} {
    lappend miss "skew over $skew_limit"
  }
  if {$budgets && $domain eq "clk_fast" && $high > $fast_latest} {
    lappend miss "over $fast_latest"
  }
  if {$budgets && $domain ne "clk_fast"} {
    set late_crossing 0
    set late_other 0
    foreach pin $pins time $times {
      if {[dict exists $crossing_pins [get_full_name $pin]]} {
        incr late_crossing [expr {$time > $crossing_latest}]
      } else {
        incr late_other [expr {$time > $divided_latest}]
      }
    }
    if {$late_crossing} {
      lappend miss "$late_crossing crossing registers over $crossing_latest"
    }
    if {$late_other} {
      lappend miss "$late_other other registers over $divided_latest"
    }
  }
  row [format "  %-9s %7d %7.1f %7.1f %7.1f" $domain [llength $pins] $low $high [expr {$high - $low}]] [join $miss ", "]
}

# macros on their register trees
set macro_times {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock]} continue
    foreach cell [get_cells * -quiet -filter "ref_name == [$master getName]"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend macro_times [arrival $pin]
        }
      }
    }
  }
}
if {[llength $macro_times]} {
  set high [tcl::mathfunc::max {*}$macro_times]
  set miss [expr {$budgets && $high > $divided_latest ? "over $divided_latest" : ""}]
  row [format "  %-9s %7d %7.1f %7.1f" macros [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] $high] $miss
} else {
  row "  macros: no clock pin reached" "macro clocks"
}

# crossing skew by pair of trees, launch minus capture
row "crossing skew, $mode, $corner (launch minus capture, ps)"
row [format "  %-9s %-9s %7s %8s %8s %8s" launch capture pairs least most worst]
set spread {}
foreach pair $pairs {
  lassign $pair launch_domain capture_domain launch capture
  if {[arrival $launch] > 1e6 || [arrival $capture] > 1e6} continue
  set skew [expr {[arrival $launch] - [arrival $capture]}]
  set key [list [pin_tree $launch] [pin_tree $capture]]
  if {[dict exists $spread $key]} {
    lassign [dict get $spread $key] low high count
    dict set spread $key [list [expr {min($low, $skew)}] [expr {max($high, $skew)}] [incr count]]
  } else {
    dict set spread $key [list $skew $skew 1]
  }
}
if {![dict size $spread]} {
  row "  no crossing found" "crossings"
}
foreach key [lsort [dict keys $spread]] {
  lassign [dict get $spread $key] low high count
  set worst [expr {max(abs($low), abs($high))}]
  row [format "  %-9s %-9s %7d %8.1f %8.1f %8.1f" {*}$key $count $low $high $worst] \
    [expr {$worst > $skew_limit ? "over $skew_limit" : ""}]
}
close $table

exit [expr {$misses > 0}]
