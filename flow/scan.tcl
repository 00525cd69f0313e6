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

# the clock gate above a flop: its clock net's driver, across the tree's buffers and
# delay cells once the tree is built
proc clock_gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# flops {x y inst} from the one nearest x y, each followed by the nearest one left,
# then untangled: two hops are turned into the shorter pair (2-opt) until none is
proc flop_tour {flops x y} {
  set left $flops
  set tour {}
  while {[llength $left]} {
    set nearest ""
    set position 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set chosen $position
      }
      incr position
    }
    set flop [lindex $left $chosen]
    set left [lreplace $left $chosen $chosen]
    lappend tour $flop
    lassign $flop x y
  }

  set last [expr {[llength $tour] - 2}]
  for {set pass 0} {$pass < 10} {incr pass} {
    set improved 0
    for {set first 0} {$first < $last - 1} {incr first} {
      lassign [lindex $tour $first] ax ay
      lassign [lindex $tour $first+1] bx by
      for {set second [expr {$first + 2}]} {$second <= $last} {incr second} {
        lassign [lindex $tour $second] cx cy
        lassign [lindex $tour $second+1] dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) <
            abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set tour [lreplace $tour $first+1 $second {*}[lreverse [lrange $tour $first+1 $second]]]
          lassign [lindex $tour $first+1] bx by
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $tour
}

# the flops of each clock gate form a cluster, taken whole one after another from the
# clock pin, each in a tour of its own; the sequence is cut into runs that differ
# by one flop at most, so that a shift path crosses between gated trees only where one
# cluster ends; each chain ends in an AND with test_mode, so that scan_out stays low in
# functional mode
proc stitch_scan_chains {count} {
  global scan_twins
  set block [ord::get_db_block]

  set clusters {}
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
    lassign [$inst getLocation] x y
    dict lappend clusters [clock_gate_of $inst] [list $x $y $inst]
    incr total
  }
  if {$total < $count} {
    utl::error FLW 10 "Only $total scan flops for $count chains."
  }

  # clusters by nearest centre, from the clock pin
  set centres {}
  dict for {gate flops} $clusters {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    dict set centres $gate [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  }
  set box [[$block findBTerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set flops {}
  while {[dict size $centres]} {
    set nearest ""
    foreach gate [lsort [dict keys $centres]] {
      lassign [dict get $centres $gate] centre_x centre_y
      set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set next $gate
      }
    }
    set order [flop_tour [dict get $clusters $next] $x $y]
    lappend flops {*}$order
    lassign [lindex $order end] x y
    dict unset centres $next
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
  report_scan_hops
  return $lengths
}

# shift paths between flops of different clock gates, and the chains' length from pin
# to pin as the sum of the hops' distances, traced from scan_in across buffers
proc report_scan_hops {} {
  set block [ord::get_db_block]
  set hops 0
  set crossing 0
  set length 0
  for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set box [$scan_in getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$scan_in getNet]
    set gate ""
    while {$net ne "NULL"} {
      set next ""
      foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD" || ($pin eq "A" && [[$iterm getInst] getName] eq "scan_chain${chain}_gate")} {
            set next $iterm
          }
        }
      }
      if {$next eq ""} break
      lassign [$next getAvgXY] found next_x next_y
      incr length [expr {abs($next_x - $x) + abs($next_y - $y)}]
      set flop [$next getInst]
      if {[[$next getMTerm] getName] ne "SCD"} break
      set flop_gate [clock_gate_of $flop]
      if {$gate ne ""} {
        incr hops
        if {$flop_gate ne $gate} {
          incr crossing
        }
      }
      set gate $flop_gate
      lassign [[$flop findITerm Q] getAvgXY] found x y
      set net [[$flop findITerm Q] getNet]
    }
  }
  utl::report [format "Scan chains: %d shift paths, %d between clock gates, %.0f um from pin to pin." \
    $hops $crossing [microns $length]]
  list $hops $crossing [microns $length]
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
