source [file join [file dirname [info script]] clock_pairs.tcl]

set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set crossing_limit 60

proc output_net_of {cell} {
  foreach iterm [[sta::sta_to_db_inst [get_cells $cell]] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Loads of a trunk, behind which its delay buffers go. The clk_fast trunk leaves the
# root gates on the root net.
proc trunk_loads {tree} {
  set nets {
    fast u_clocks/u_fast_mux/u_mux_cell probe u_clocks/u_probe_gate/u_icg
    half_ctrl u_clocks/u_half_ctrl_gate/u_icg half_data u_clocks/u_half_data_gate/u_icg
    qtr u_clocks/u_qtr_gate/u_icg
  }
  set loads {}
  foreach iterm [[output_net_of [dict get $nets $tree]] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$tree eq "fast" && [string match {u_clocks\\/*} [$inst getName]]} continue
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return [lmap load $loads { string map {\\ {}} $load }]
}

# latest arrival at each register pair, per pair of trees
proc crossing_spread {pairs} {
  set spread {}
  foreach pair $pairs {
    lassign $pair launch_domain capture_domain launch capture
    set key [list [pin_tree $launch] [pin_tree $capture]]
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    if {[dict exists $spread $key]} {
      lassign [dict get $spread $key] low high count
      dict set spread $key [list [expr {min($low, $skew)}] [expr {max($high, $skew)}] [incr count]]
    } else {
      dict set spread $key [list $skew $skew 1]
    }
  }
  return $spread
}

proc print_spread {title spread} {
  puts "clock balance: $title"
  dict for {key value} $spread {
    lassign $value low high count
    puts [format "  %-10s -> %-10s %6d pairs, launch minus capture %7.1f to %7.1f ps" {*}$key $count $low $high]
  }
}

# Delay each tree needs so that the middle of every crossing's spread comes to the lead
# that the budget gives the launching tree over the capturing one, found by relaxation and
# then shifted so that the latest tree gets none.
proc tree_delays {spread} {
  set trees [lsort -unique [concat {*}[dict keys $spread]]]
  set delay [dict create {*}[concat {*}[lmap tree $trees { list $tree 0.0 }]]]
  for {set round 0} {$round < 200} {incr round} {
    foreach tree $trees {
      set wants {}
      dict for {key value} $spread {
        lassign $key launch capture
        lassign $value low high
        set middle [expr {($low + $high) / 2.0 - [tree_lead $capture] + [tree_lead $launch]}]
        if {$launch eq $tree && $capture ne $tree} {
          lappend wants [expr {[dict get $delay $capture] - $middle}]
        } elseif {$capture eq $tree && $launch ne $tree} {
          lappend wants [expr {[dict get $delay $launch] + $middle}]
        }
      }
      if {[llength $wants]} {
        dict set delay $tree [expr {[tcl::mathop::+ {*}$wants] / [llength $wants]}]
      }
    }
    set least [tcl::mathfunc::min {*}[dict values $delay]]
    dict for {tree value} $delay {
      dict set delay $tree [expr {$value - $least}]
    }
  }
  return $delay
}

# Lead of each tree over the divided trees that it meets. Every tree starts at the same
# root, so clk_fast is centred on its crossings. The probe tree meets only the data
# tree, and its registers count among the clk_fast leaves, which must stay within
# 60 ps of each other, so it leads by 10 ps only.
proc tree_lead {tree} {
  dict get {fast 0.0 probe 10.0 half_ctrl 0.0 half_data 0.0 qtr 0.0} $tree
}

proc mean_tree_arrival {sinks tree} {
  set total 0.0
  foreach pin [dict get $sinks $tree] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength [dict get $sinks $tree]]}]
}

estimate_parasitics -placement
set pairs [crossing_pairs]
set sinks [tree_sinks]
set spread [crossing_spread $pairs]
print_spread "before" $spread

# Two rounds: the first buffer's delay is measured on the trunk itself, and the second
# round takes up what the first left.
for {set round 0} {$round < 2} {incr round} {
  set wanted [tree_delays $spread]
  dict for {tree delay} $wanted {
    # one delay buffer adds 25 to 30 ps, so a smaller wish would overshoot
    if {$delay < 20} continue
    set before [mean_tree_arrival $sinks $tree]
    set loads [trunk_loads $tree]
    set added 0
    set step 20.0
    while {$delay - $added > $step / 2} {
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $loads] \
        -buffer_name clock_delay_$tree -net_name clock_delay_$tree
      incr count($tree)
      estimate_parasitics -placement
      set added [expr {[mean_tree_arrival $sinks $tree] - $before}]
      set step [expr {$added / $count($tree)}]
      set loads [trunk_loads $tree]
    }
    puts [format "clock balance: %-10s %5.1f ps wanted, %5.1f ps added" $tree $delay $added]
  }
  set spread [crossing_spread $pairs]
}
print_spread "after" $spread

