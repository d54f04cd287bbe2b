set block [ord::get_db_block]
set db [ord::get_db]

# reset synchronizers stay plain flops
set scan_exclude {u_resets/u_*_sync/*}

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

proc excluded {name patterns} {
  set plain [string map {\\ {}} $name]
  foreach pattern $patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# plain flop to scan twin: DFFHQNxN to SDFHxN keeps QN, DFFHQx4 to SDFHx4
# gets an inverter on D so that QN carries the old Q
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name $scan_exclude]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orientation
    $scan_flop setPlacementStatus PLACED
  }
  foreach pin {CLK D} {
    if {[dict exists $connections $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $connections $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict exists $connections QN]} {
    [$scan_flop findITerm QN] connect [dict get $connections QN]
  } elseif {[dict exists $connections Q]} {
    set inverter_master [$db findMaster INVx1_ASAP7_75t_$flavour]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_polarity"]
    set data [odb::dbNet_create $block "${name}_scan_polarity"]
    if {[dict exists $connections D]} {
      [$scan_flop findITerm D] disconnect
      [$inverter findITerm A] connect [dict get $connections D]
    }
    [$inverter findITerm Y] connect $data
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm QN] connect [dict get $connections Q]
    incr inverted
  }
  incr swapped
}

# clock gates that synthesis left with a tied test enable take test_mode,
# so that no shifted enable can stop a chain's clock
set regated 0
set unloaded {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $test_mode} {
    continue
  }
  set tied 1
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        set tied 0
      }
    }
  }
  if {!$tied} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    lappend unloaded $net
  }
  incr regated
}

# The flow gives every gate a tie of its own before this step. The ties are
# destroyed only here, since the list that the loop above walks still holds them.
foreach net $unloaded {
  odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
  odb::dbNet_destroy $net
}

puts "scan: $swapped flops swapped, $inverted with an inverter on D, [llength $kept] kept, $regated clock gates on test_mode"
foreach name $kept {
  puts "scan: kept $name"
}
