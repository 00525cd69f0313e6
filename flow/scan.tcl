set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# scan flops replace every flop but the reset synchronizer's; each keeps its name
# and connections, with SCE on scan_en and SCD left open until the chains are stitched
proc replace_scan_flops {} {
  global scan_twins
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$flop getName]
    if {[regexp {(^|\.)reset_synchronizer\.} $name]} continue

    set connections {}
    foreach iterm [$flop getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$flop getGroup]
    odb::dbInst_destroy $flop
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
  }
  utl::report "Replaced $replaced flops by scan flops."
  return $replaced
}

# chains follow a serpentine over horizontal strips of the placed flops, cut into
# runs that differ by one flop at most; each chain ends in an AND with test_mode,
# so that scan_out stays low in functional mode
proc stitch_scan_chains {count {strip_height 40.0}} {
  global scan_twins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round($strip_height * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $along $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    utl::error FLW 10 "Only $total scan flops for $count chains."
  }

  set test_mode [[$block findBTerm test_mode] getNet]
  set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
  set lengths {}
  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    lappend lengths $length

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach member $members {
      set flop [lindex $member 2]
      [$flop findITerm SCD] connect $net
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm Q] connect $net
      }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_idle_ties $tied
    }
    set out_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    $scan_out connect $out_net
    set gate [odb::dbInst_create $block $gate_master "scan_chain${chain}_gate"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out_net
    set box [$scan_out getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMin]}]
    $gate setPlacementStatus PLACED
  }
  utl::report "Stitched $total scan flops into $count chains of [lsort -unique -integer $lengths] flops."
  return $lengths
}

# the RTL ties scan_out low: drop the tie once nothing else reads it
proc remove_idle_ties {net} {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} return
  foreach driver $drivers {
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}
