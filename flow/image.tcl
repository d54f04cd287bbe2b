set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# highlight group of each unit, by the top-level prefix of the instance name
set unit_groups {
  g_cond 2 u_units_gate 2
  u_ingress 1 u_local 1
  u_capture 5
  u_exchange 3 g_seq 3 u_trigger 3
  g_link 7
  u_packet 0 u_bridge 0 u_config 0 u_resets 0
}
set clock_group 4

set unit {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  set prefix [lindex [split [string map {\\ {}} $name] {/.[}] 0]
  if {[string match clk* $name] || [string match clock_* $name] || $prefix eq "u_clocks"} {
    dict set unit $name $clock_group
  } elseif {[dict exists $unit_groups $prefix]} {
    dict set unit $name [dict get $unit_groups $prefix]
  } else {
    lappend unnamed $inst
  }
}

# Synthesis names the registers by unit but not the logic between them. An unnamed
# cell takes the unit of a cell that it drives, cone by cone back from the
# registers, and what is left takes the unit of a cell that drives it.
proc spread {insts side} {
  upvar unit unit
  set left $insts
  while {[llength $insts]} {
    set left {}
    set found {}
    foreach inst $insts {
      set group ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$side eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
          if {$side eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          set other_name [[$other getInst] getName]
          if {[dict exists $unit $other_name] && [dict get $unit $other_name] != $::clock_group} {
            set group [dict get $unit $other_name]
            break
          }
        }
        if {$group ne ""} break
      }
      if {$group eq ""} {
        lappend left $inst
      } else {
        lappend found [$inst getName] $group
      }
    }
    if {![llength $found]} break
    set unit [dict merge $unit $found]
    set insts $left
  }
  return $left
}
set unnamed [spread [spread $unnamed loads] drivers]
puts "image: [dict size $unit] cells by unit, [llength $unnamed] left unshaded"

# clock trunks: clock nets that drive clock cells other than the leaf buffers
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach load [$net getITerms] {
    set load_name [[$load getInst] getName]
    if {[$load isInputSignal] && [dict exists $unit $load_name] && [dict get $unit $load_name] == $clock_group
        && ![string match clkbuf_leaf* $load_name]} {
      lappend trunks [$net getName]
      break
    }
  }
}
puts "image: [llength $trunks] clock trunk nets"

# The highlights need the layout viewer, which runs the drawing and exits.
proc draw {} {
  gui::fit
  dict for {name group} $::unit {
    gui::highlight_inst $name $group
  }
  foreach net $::trunks {
    gui::highlight_net $net $::clock_group
  }
  foreach control {Nets/Power Nets/Ground {Shape Types/Routing/*} Instances/Physical/* Misc/Instances/Names {Misc/Scale bar}} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Detailed view" visible true
  set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 640}]
  save_image -width $width $::env(IMAGE_FILE)
}
gui::show draw false
