set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CELL_UNITS_DEF)
set block [ord::get_db_block]
interp recursionlimit {} 100000

proc plain {name} {
  return [string map {\\ {}} $name]
}

# unit of a hierarchical name: its first level, generate indices folded
proc unit_of {inst} {
  set name [plain [$inst getName]]
  if {[string first / $name] < 0} {
    return -
  }
  regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {[*]} unit
  return $unit
}

proc sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc latch {master} {
  return [regexp {^(DHL|DLL)} [$master getName]]
}

# Cells with synthesized or tool-made names get the units of the named cells that
# their outputs reach through other such cells, and of those that reach their inputs.
# The search stops at registers and latches, so it follows combinational cones only.
set memo {}
proc reach {inst direction} {
  global memo
  set key [list $inst $direction]
  if {[dict exists $memo $key]} {
    set units [dict get $memo $key]
    if {$units eq "pending"} {
      error "combinational loop through [plain [$inst getName]]"
    }
    return $units
  }
  dict set memo $key pending
  set units {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    if {$direction eq "in" && ![$iterm isInputSignal]} continue
    foreach other [$net getITerms] {
      if {$direction eq "out" && ![$other isInputSignal]} continue
      if {$direction eq "in" && ![$other isOutputSignal]} continue
      set next [$other getInst]
      set unit [unit_of $next]
      if {$unit ne "-"} {
        dict set units $unit 1
      } elseif {![sequential [$next getMaster]]} {
        foreach unit [reach $next $direction] {
          dict set units $unit 1
        }
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set units port 1
    }
  }
  set units [lsort [dict keys $units]]
  dict set memo $key $units
  return $units
}

# ends of a buffer's output through further buffers and latches: scan inputs (SI) or other pins
set ends_memo {}
proc scan_ends {inst} {
  global ends_memo
  if {[dict exists $ends_memo $inst]} {
    return [dict get $ends_memo $inst]
  }
  set scan 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      set master [$next getMaster]
      set pin [[$load getMTerm] getName]
      if {[sequential $master] && $pin eq "SI"} {
        set scan 1
      } elseif {[buffer $master] || ([latch $master] && $pin eq "D")} {
        lassign [scan_ends $next] more_scan more_other
        set scan [expr {$scan || $more_scan}]
        set other [expr {$other || $more_other}]
      } else {
        set other 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set other 1
    }
  }
  dict set ends_memo $inst [list $scan $other]
  return [list $scan $other]
}

set table [open $::env(CELL_UNITS_FILE) w]
puts $table "instance\ttype\tunit\tfanout\tfanin\tscan"
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set type block
  } elseif {[$master getType] ne "CORE"} {
    puts $table "$name\tphysical\t-\t-\t-\t-"
    dict incr counts physical
    continue
  } else {
    set type cell
  }
  set unit [unit_of $inst]
  set fanout -
  set fanin -
  if {$unit eq "-"} {
    set fanout [join [reach $inst out] ,]
    set fanin [join [reach $inst in] ,]
    if {$fanout eq ""} {
      set fanout none
    }
    if {$fanin eq ""} {
      set fanin none
    }
  }
  set scan -
  if {[buffer $master]} {
    lassign [scan_ends $inst] to_scan to_other
    set scan [expr {$to_scan ? ($to_other ? "part" : "only") : "no"}]
  }
  puts $table "$name\t$type\t$unit\t$fanout\t$fanin\t$scan"
  dict incr counts [expr {$unit ne "-" ? "named" : "flat"}]
}
close $table
puts "cells: $counts"
