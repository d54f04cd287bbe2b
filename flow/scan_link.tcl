set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the clocks that reach a flop in the loaded constraints name its tree
proc clock_tree {inst} {
  set pin [get_pins -quiet "[plain_name $inst]/CLK"]
  set names {}
  if {$pin ne ""} {
    foreach clock [get_property $pin clocks] {
      lappend names [get_full_name $clock]
    }
  }
  if {$names eq {}} {
    return "net:[[[$inst findITerm CLK] getNet] getName]"
  }
  return [join [lsort $names] +]
}

# the first stage of a synchronizer wrapper must not end a chain
proc first_stage {inst} {
  return [string match {*_sync/stage_q\[0\]*} [plain_name $inst]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr count]"
  }
  return [odb::dbNet_create $block $name]
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cuts the ordered flops, a list of {tree flop} pairs, into equal chains, the longer
# ones first, and links each from its scan_in port to its scan_out port.
proc link_chains {ordered} {
  set block [ord::get_db_block]
  set chain_count 16
  set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set total [llength $ordered]
  set short_length [expr {$total / $chain_count}]
  set long_chains [expr {$total % $chain_count}]
  set scan_enable [port_net scan_en]
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$short_length + ($chain < $long_chains ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set last [expr {[llength $members] - 1}]
    if {[first_stage [lindex $members $last 1]]} {
      set tree [lindex $members $last 0]
      for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        lassign [lindex $members $k] other_tree other
        if {$other_tree eq $tree && ![first_stage $other]} {
          set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
          break
        }
      }
      if {$k < 0} {
        error "scan: chain $chain can only end on a synchronizer's first stage"
      }
    }

    set source [port_net "scan_in\[$chain\]"]
    set previous_tree {}
    set previous_flop {}
    foreach member $members {
      lassign $member tree flop
      if {$previous_flop ne {} && $tree ne $previous_tree} {
        # lockup latch, open while the launching clock is low
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        place_beside $latch $previous_flop
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        set source [new_net "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $source
        incr lockups
      }
      set scan_in [$flop findITerm SI]
      $scan_in disconnect
      $scan_in connect $source
      set enable [$flop findITerm SE]
      if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable
      }
      set output [$flop findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [new_net "[plain_name $flop]_scan"]
        $output connect $source
      }
      set previous_tree $tree
      set previous_flop $flop
    }

    # the scan output port loses its tie and takes a buffer from the last flop
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      set port [port_net "scan_out\[$chain\]"]
      foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm Y] connect $port
    }
    place_beside $buffer $previous_flop
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $source

    puts "scan: chain $chain [llength $members] flops"
  }
  puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
}
