set view $::env(HANDOFF_VIEW)
set output $::env(HANDOFF_FILE)

# one corner's cells at most, so that no corner's delays reach another's view
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

proc um {value dbu} {
  format %.3f [expr {double($value) / $dbu}]
}

# The outline less the cut rectangles, as rectangles: vertical slabs between
# the cuts' x edges, each split where cuts cross it, and equal neighbouring slabs
# joined.
proc free_rects {outline cuts} {
  lassign $outline left bottom right top
  set edges [list $left $right]
  foreach cut $cuts {
    lappend edges [lindex $cut 0] [lindex $cut 2]
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set spans {}
    foreach cut $cuts {
      lassign $cut cx1 cy1 cx2 cy2
      if {$cx1 < $x2 && $cx2 > $x1} {
        lappend spans [list $cy1 $cy2]
      }
    }
    set free {}
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y1 y2
      if {$y1 > $y} {
        lappend free [list $y $y1]
      }
      set y [expr {max($y, $y2)}]
    }
    if {$y < $top} {
      lappend free [list $y $top]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $x2
    } else {
      lappend slabs [list $x1 $x2 $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab x1 x2 free
    foreach span $free {
      lappend rects [list $x1 [lindex $span 0] $x2 [lindex $span 1]]
    }
  }
  return $rects
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

switch $view {
  lef {
    # The abstract blocks every signal layer over the whole die and leaves the
    # layers above them to the supply straps, which become the supply pins, so
    # that the chip's grid can join them and route between them.
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set top_signal [[[[ord::get_db] getTech] findLayer $::env(HANDOFF_TOP_SIGNAL_LAYER)] getRoutingLevel]
    set die [$block getDieArea]
    set lef [open $output w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO [$block getName]\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN [$block getName] 0 0 ;"
    puts $lef "  SIZE [um [$die dx] $dbu] BY [um [$die dy] $dbu] ;"

    # signal pins
    foreach bterm [lsort -command compare_names [$block getBTerms]] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      puts $lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT"
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $lef "      LAYER [[$box getTechLayer] getName] ;"
          puts $lef "        RECT [um [$box xMin] $dbu] [um [$box yMin] $dbu] [um [$box xMax] $dbu] [um [$box yMax] $dbu] ;"
        }
      }
      puts $lef "    END\n  END [$bterm getName]"
    }

    # supply pins on the straps above the signal layers
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      set shapes {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
          set layer [$box getTechLayer]
          if {[$layer getRoutingLevel] <= $top_signal} continue
          dict lappend shapes [$layer getName] "[um [$box xMin] $dbu] [um [$box yMin] $dbu] [um [$box xMax] $dbu] [um [$box yMax] $dbu]"
        }
      }
      if {![dict size $shapes]} {
        error "supply net [$net getName] has no strap above $::env(HANDOFF_TOP_SIGNAL_LAYER)"
      }
      puts $lef "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT"
      dict for {layer rects} $shapes {
        puts $lef "      LAYER $layer ;"
        foreach rect [lsort -unique $rects] {
          puts $lef "        RECT $rect ;"
        }
      }
      puts $lef "    END\n  END [$net getName]"
    }

    # A channel runs from each signal pin to its die edge on the pin's layer,
    # clear of obstruction by the layer's spacing, so that the chip can reach the
    # pin on that layer from outside the block. The block routes other nets on
    # the neighbouring tracks, so a channel cannot be as wide as the spacing to a
    # wide shape. The obstruction of a pin layer is therefore given the layer's
    # minimum width as its width for the spacing rules.
    set channels {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set clearance [$layer getSpacing]
          set x1 [expr {[$box xMin] - $clearance}]
          set y1 [expr {[$box yMin] - $clearance}]
          set x2 [expr {[$box xMax] + $clearance}]
          set y2 [expr {[$box yMax] + $clearance}]
          if {[$box xMin] == [$die xMin]} {
            set x1 [$die xMin]
          } elseif {[$box xMax] == [$die xMax]} {
            set x2 [$die xMax]
          } elseif {[$box yMin] == [$die yMin]} {
            set y1 [$die yMin]
          } elseif {[$box yMax] == [$die yMax]} {
            set y2 [$die yMax]
          } else {
            error "pin [$bterm getName] does not touch the die edge"
          }
          dict lappend channels [$layer getName] [list \
            [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
            [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
        }
      }
    }

    # obstructions on every signal layer, the die less the channels
    puts $lef "  OBS"
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal} continue
      set cuts {}
      if {[dict exists $channels [$layer getName]]} {
        set cuts [dict get $channels [$layer getName]]
        puts $lef "    LAYER [$layer getName] DESIGNRULEWIDTH [um [$layer getWidth] $dbu] ;"
      } else {
        puts $lef "    LAYER [$layer getName] ;"
      }
      foreach rect [free_rects [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $cuts] {
        puts $lef "      RECT [join [lmap value $rect {um $value $dbu}]] ;"
      }
    }
    puts $lef "  END\nEND [$block getName]\n\nEND LIBRARY"
    close $lef
  }
  netlist - physical {
    # fill, decap and tap cells have supply pins only, and stay out of the
    # functional netlist
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
      set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]
      if {![llength $signals]} {
        lappend physical $master
      }
    }
    if {$view eq "netlist"} {
      write_verilog -remove_cells $physical $output
    } else {
      write_verilog -include_pwr_gnd $output
    }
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

    # The model gives a forwarded clock no arc, so the chip could not time the
    # ports that refer to it. Each edge's latency at the port is added as an arc
    # from the input clock, early times in a group with a condition as above.
    set input_clock {}
    foreach clock [all_clocks] {
      set source [lindex [get_property $clock sources] 0]
      if {![get_property $clock is_generated] && [get_property $source direction] eq "input"} {
        lappend input_clock [get_full_name $source]
      }
    }
    if {[llength $input_clock] != 1} {
      error "expected one clock on an input port, found $input_clock"
    }
    set arcs {}
    foreach clock [all_clocks] {
      set port [get_ports -quiet [get_full_name [lindex [get_property $clock sources] 0]]]
      if {$port eq "" || [get_property $port direction] ne "output"} continue
      with_output_to_variable properties [list report_clock_properties $clock]
      if {![regexp "\n[get_name $clock]\\s+\\S+\\s+\\S+\\s+(\\S+)" $properties -> fall_edge]} {
        error "no waveform for clock [get_name $clock]"
      }
      foreach {group condition} {late max early min} {
        set rise [expr {[get_property $port arrival_${condition}_rise]}]
        set fall [expr {[get_property $port arrival_${condition}_fall] - $fall_edge}]
        set text "      timing() {\n        related_pin : \"$input_clock\";\n        timing_type : rising_edge;\n"
        if {$group eq "early"} {
          append text "        sdf_cond : \"1'b1\";\n"
        }
        append text "        cell_rise(scalar) {\n          values(\"[format %.2f $rise]\");\n        }\n"
        append text "        rise_transition(scalar) {\n          values(\"[format %.2f [get_property $port slew_${condition}_rise]]\");\n        }\n"
        append text "        cell_fall(scalar) {\n          values(\"[format %.2f $fall]\");\n        }\n"
        append text "        fall_transition(scalar) {\n          values(\"[format %.2f [get_property $port slew_${condition}_fall]]\");\n        }\n      }\n"
        dict append arcs [get_full_name $port] $text
      }
    }
    set file [open $output]
    set lines [split [read $file] "\n"]
    close $file
    set file [open $output w]
    set inside ""
    foreach line $lines {
      if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $arcs $name]} {
        set inside $name
      } elseif {$inside ne "" && $line eq "    \}"} {
        puts -nonewline $file [dict get $arcs $inside]
        dict unset arcs $inside
        set inside ""
      }
      puts $file $line
    }
    close $file
    if {[dict size $arcs]} {
      error "no pin group for [dict keys $arcs] in $output"
    }
  }
  default {
    error "unknown hand-off view $view"
  }
}
