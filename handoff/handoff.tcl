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
    set die_box "[um [$die xMin] $dbu] [um [$die yMin] $dbu] [um [$die xMax] $dbu] [um [$die yMax] $dbu]"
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

    # obstructions on every signal layer
    puts $lef "  OBS"
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal} {
        puts $lef "    LAYER [$layer getName] ;\n      RECT $die_box ;"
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
