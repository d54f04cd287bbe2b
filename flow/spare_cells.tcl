# nearest free place of a given width in one row height, or {} where none is in reach
proc spare_free_x {y width target_x reach} {
  set best {}
  foreach row [dict get $::spare_pieces $y] {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [$row_box xMin]
    set spans [concat [dict get $::spare_used $y] [list [list [$row_box xMax] [$row_box xMax]]]]
    foreach span $spans {
      lassign $span low high
      if {$high <= [$row_box xMin]} continue
      set low [expr {min($low, [$row_box xMax])}]
      if {$low - $start >= $width} {
        set x [expr {max($start, min($target_x, $low - $width))}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width <= $low && ($best eq {} || abs($x - $target_x) < abs([lindex $best 0] - $target_x))} {
          set best [list $x $row]
        }
      }
      if {$low >= [$row_box xMax]} break
      set start [expr {max($start, $high)}]
    }
  }
  if {$best ne {} && abs([lindex $best 0] - $target_x) <= $reach} {
    return $best
  }
  return {}
}

proc spare_place_near {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set reach [expr {round(20 * $::spare_dbu)}]
  set base_y [expr {$::spare_first_row_y + (($target_y - $::spare_first_row_y) / $::spare_row_height) * $::spare_row_height}]
  for {set step 0} {$step < 80} {incr step} {
    foreach y [list [expr {$base_y + $step * $::spare_row_height}] [expr {$base_y - $step * $::spare_row_height}]] {
      if {![dict exists $::spare_pieces $y]} continue
      set found [spare_free_x $y $width $target_x $reach]
      if {$found eq {}} continue
      lassign $found x row
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend ::spare_used $y [list $x [expr {$x + $width}]]
      dict set ::spare_used $y [lsort -integer -index 0 [dict get $::spare_used $y]]
      return
    }
  }
  error "spare cells: no free site near [expr {$target_x / $::spare_dbu}] [expr {$target_y / $::spare_dbu}] for [$inst getName]"
}

# The stage's own variables stay untouched, since the flow sources this inside a procedure.
proc spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ::spare_dbu [$block getDbUnitsPerMicron]

  # one cluster: kind, cell, count
  # The library has no two-input multiplexer, so AO22 with a spare inverter on the
  # select stands in for one.
  set spare_kinds {
    sdfh   SDFHx1_ASAP7_75t_L   2
    nand2  NAND2xp5_ASAP7_75t_L 2
    nor2   NOR2xp33_ASAP7_75t_L 2
    aoi21  AOI21xp5_ASAP7_75t_L 1
    oai21  OAI21xp5_ASAP7_75t_L 1
    xor2   XOR2xp5_ASAP7_75t_L  1
    xnor2  XNOR2xp5_ASAP7_75t_L 1
    ao22   AO22x1_ASAP7_75t_L   1
    inv    INVx1_ASAP7_75t_L    2
    buf    BUFx2_ASAP7_75t_L    1
    hb     HB1xp67_ASAP7_75t_L  2
    tiehi  TIEHIx1_ASAP7_75t_L  1
    tielo  TIELOx1_ASAP7_75t_L  1
  }
  set hold_master TIELOx1_ASAP7_75t_L
  set cover_distance 26.0

  # cluster places
  # A cluster stands at the register centre of each unit where late changes are
  # likeliest. Then the register farthest from every cluster takes one, until every
  # register is within the cover distance of a cluster centre.
  set targets {}
  set unit_patterns {
    link0_rx  {g_link\[0\].u_link_rx/*}
    link0_tx  {g_link\[0\].u_link_tx/*}
    link1_rx  {g_link\[1\].u_link_rx/*}
    link1_tx  {g_link\[1\].u_link_tx/*}
    link2_rx  {g_link\[2\].u_link_rx/*}
    link2_tx  {g_link\[2\].u_link_tx/*}
    config    {u_config/*}
    packet    {u_packet/*}
    steps     {u_clocks/*step*}
    seq0      {g_seq\[0\].u_seq/*}
    seq1      {g_seq\[1\].u_seq/*}
    seq2      {g_seq\[2\].u_seq/*}
    seq3      {g_seq\[3\].u_seq/*}
  }
  foreach {unit pattern} $unit_patterns {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
      if {![[$inst getMaster] isSequential]} continue
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count == 0} {
      error "spare cells: no registers match $pattern"
    }
    lappend targets [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set cover [expr {round($cover_distance * $::spare_dbu)}]
  set register_places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set nearest 1e12
      foreach target $targets {
        lassign $target unit target_x target_y
        set nearest [expr {min($nearest, abs($x - $target_x) + abs($y - $target_y))}]
      }
      lappend register_places [list $x $y $nearest]
    }
  }
  while {1} {
    set farthest 0
    foreach place $register_places {
      if {[lindex $place 2] > $farthest} {
        lassign $place far_x far_y farthest
      }
    }
    if {$farthest <= $cover} break
    lappend targets [list cover $far_x $far_y]
    set register_places [lmap place $register_places {
      lassign $place x y nearest
      list $x $y [expr {min($nearest, abs($x - $far_x) + abs($y - $far_y))}]
    }]
  }

  # free sites by row
  # Rows are cut at the macros, so a row height can hold several row pieces.
  set rows [$block getRows]
  set ::spare_row_height [[[lindex $rows 0] getSite] getHeight]
  set ::spare_pieces {}
  set ::spare_used {}
  foreach row $rows {
    set y [lindex [$row getOrigin] 1]
    dict lappend ::spare_pieces $y $row
    dict set ::spare_used $y {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
      if {[dict exists $::spare_used $y]} {
        dict lappend ::spare_used $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {y spans} $::spare_used {
    dict set ::spare_used $y [lsort -integer -index 0 $spans]
  }

  set ::spare_first_row_y [tcl::mathfunc::min {*}[dict keys $::spare_pieces]]

  # cells, each input held low by the cluster's tie cell
  set cluster 0
  foreach target $targets {
    lassign $target unit x y
    set name "spare_${cluster}_$unit"
    set hold [odb::dbInst_create $block [$db findMaster $hold_master] ${name}_hold]
    spare_place_near $hold $x $y
    set low [odb::dbNet_create $block ${name}_low]
    [$hold findITerm L] connect $low
    foreach {kind master count} $spare_kinds {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
        spare_place_near $inst $x $y
        foreach iterm [$inst getITerms] {
          set term [$iterm getMTerm]
          if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
    }
    $hold setDoNotTouch 1
    $low setDoNotTouch 1
    puts [format "spare cells: cluster %d %s at %.2f %.2f" $cluster $unit [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}]]
    incr cluster
  }
  global_connect
  set per_cluster 0
  foreach {kind master count} $spare_kinds {
    incr per_cluster $count
  }
  puts "spare cells: $cluster clusters of $per_cluster spares, [expr {$cluster * $per_cluster}] spares in all"
}
spare_cells
