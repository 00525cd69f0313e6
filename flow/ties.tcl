set tie_cells {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

proc tie_net {inst} {
  global tie_cells
  [$inst findITerm [dict get $tie_cells [[$inst getMaster] getName]]] getNet
}

proc tie_insts {} {
  global tie_cells
  lmap inst [[ord::get_db_block] getInsts] {
    if {![dict exists $tie_cells [[$inst getMaster] getName]]} continue
    set inst
  }
}

proc region_name {group} {
  expr {$group eq "NULL" ? "none" : [[$group getRegion] getName]}
}

# a tie keeps the name of its region once the fences are gone
proc tie_region {tie} {
  if {[$tie getGroup] ne "NULL"} {
    return [region_name [$tie getGroup]]
  }
  set property [odb::dbStringProperty_find $tie region]
  expr {$property eq "NULL" ? "none" : [$property getValue]}
}

# tied pins are {iterm x y tie tie_x tie_y} in database units; the shared tie goes to
# the median of the ties that the placer put beside them, which stands in a free row
# and not over an SRAM's pins
proc median_point {points} {
  set middle [expr {[llength $points] / 2}]
  list [lindex [lsort -integer [lmap point $points {lindex $point 4}]] $middle] \
    [lindex [lsort -integer [lmap point $points {lindex $point 5}]] $middle]
}

proc reach {points x y} {
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y))}]
  }
  return $farthest
}

proc cluster_reach {points} {
  reach $points {*}[median_point $points]
}

# keys of the square of buckets around x y
proc bucket_keys {x y size} {
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  set keys {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      lappend keys [list [expr {$column + $dx}] [expr {$row + $dy}]]
    }
  }
  return $keys
}

# groups of at most fanout pins within reach of their tie: seeds are taken from west to
# east, each with its nearest free pins, the farthest dropped until the rest are within
# reach; then a group that is not full is dissolved wherever its pins fit into others
proc tie_clusters {points fanout reach} {
  set size [expr {2 * $reach}]
  set buckets {}
  set sweep {}
  set index 0
  foreach point $points {
    dict lappend buckets [list [expr {[lindex $point 1] / $size}] [expr {[lindex $point 2] / $size}]] $index
    lappend sweep [list $index [lindex $point 1]]
    set free($index) 1
    incr index
  }

  set groups {}
  foreach item [lsort -integer -index 1 $sweep] {
    set seed [lindex $item 0]
    if {!$free($seed)} continue
    lassign [lindex $points $seed] iterm x y
    set near {}
    foreach key [bucket_keys $x $y $size] {
      if {![dict exists $buckets $key]} continue
      foreach other [dict get $buckets $key] {
        if {!$free($other) || $other == $seed} continue
        set point [lindex $points $other]
        lappend near [list $other [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]]
      }
    }
    set members [concat $seed [lmap item [lrange [lsort -integer -index 1 $near] 0 [expr {$fanout - 2}]] {lindex $item 0}]]
    while {[llength $members] > 1} {
      set group [lmap member $members {lindex $points $member}]
      lassign [median_point $group] median_x median_y
      if {[reach $group $median_x $median_y] <= $reach} break
      set farthest -1
      set position 0
      foreach point [lrange $group 1 end] {
        incr position
        set distance [expr {abs([lindex $point 1] - $median_x) + abs([lindex $point 2] - $median_y)}]
        if {$distance > $farthest} {
          set farthest $distance
          set drop $position
        }
      }
      set members [lreplace $members $drop $drop]
    }
    foreach member $members {
      set free($member) 0
    }
    lappend groups $members
  }

  # groups that are not full, smallest first, into their neighbours
  set changed 1
  while {$changed} {
    set changed 0
    set centres {}
    set order {}
    set number 0
    foreach members $groups {
      lassign [median_point [lmap member $members {lindex $points $member}]] x y
      dict lappend centres [list [expr {$x / $size}] [expr {$y / $size}]] $number
      lappend order [list $number [llength $members]]
      incr number
    }
    foreach item [lsort -integer -index 1 $order] {
      lassign $item number count
      if {$count >= $fanout} break
      set moves {}
      set target ""
      foreach member [lindex $groups $number] {
        lassign [lindex $points $member] iterm x y
        set target ""
        foreach key [bucket_keys $x $y $size] {
          if {![dict exists $centres $key]} continue
          foreach other [dict get $centres $key] {
            set trial [lindex $groups $other]
            if {$other == $number || ![llength $trial]} continue
            if {[dict exists $moves $other]} {
              lappend trial {*}[dict get $moves $other]
            }
            lappend trial $member
            if {[llength $trial] <= $fanout && [cluster_reach [lmap index $trial {lindex $points $index}]] <= $reach} {
              set target $other
              break
            }
          }
          if {$target ne ""} break
        }
        if {$target eq ""} break
        dict lappend moves $target $member
      }
      if {$target eq ""} continue
      dict for {other added} $moves {
        lset groups $other [concat [lindex $groups $other] $added]
      }
      lset groups $number {}
      set changed 1
    }
    set groups [lmap members $groups {expr {[llength $members] ? $members : [continue]}}]
  }
  lmap members $groups {lmap member $members {lindex $points $member}}
}

# ties shared after global placement: repair_tie_fanout gave every tied pin a tie of
# its own, placed beside it; the pins of each polarity and region are grouped, the
# tie nearest each group's median drives the group from the median, and the rest go
proc share_ties {report {fanout 8} {reach_um 35.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]

  set pins {}
  set before [tie_insts]
  foreach tie $before {
    set net [tie_net $tie]
    # a tie on a port stays as it is
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set group [$tie getGroup]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $tie} continue
      if {[$load getGroup] ne "NULL" && [$load getGroup] ne $group} {
        utl::error FLW 70 "[$tie getName] and its load [$load getName] lie in different regions."
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 71 "Tied pin [$load getName]/[[$iterm getMTerm] getName] has no position."
      }
      set box [$tie getBBox]
      dict lappend pins [list [[$tie getMaster] getName] [region_name $group]] \
        [list $iterm $x $y $tie [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set kept {}
  dict for {key points} $pins {
    foreach cluster [tie_clusters $points $fanout $reach] {
      lassign [median_point $cluster] x y
      set keeper ""
      set nearest ""
      foreach point $cluster {
        lassign $point iterm pin_x pin_y tie tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set keeper $tie
        }
      }
      set net [tie_net $keeper]
      foreach point $cluster {
        set iterm [lindex $point 0]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set master [$keeper getMaster]
      $keeper setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $keeper setPlacementStatus PLACED
      odb::dbStringProperty_create $keeper region [lindex $key 1]
      dict set kept $keeper 1
    }
  }

  # ties left without loads
  set removed 0
  foreach tie $before {
    if {[dict exists $kept $tie]} continue
    set net [tie_net $tie]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  utl::report "Shared ties: [llength $before] ties before, $removed removed, [expr {[llength $before] - $removed}] left."
  report_ties $report $fanout $reach_um
}

# pins that moved out of their tie's reach after sharing (the read registers that go
# back to their SRAM pins) join the nearest tie of their polarity and region with room,
# or new ties of their own
proc rejoin_ties {report {fanout 8} {reach_um 35.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]

  set ties {}
  set moved {}
  foreach tie [tie_insts] {
    set box [$tie getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [[$tie getMaster] getName] [tie_region $tie]]
    set loads 0
    foreach iterm [[tie_net $tie] getITerms] {
      if {[$iterm getInst] eq $tie} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($pin_x - $x) + abs($pin_y - $y) > $reach} {
        dict lappend moved $key [list $iterm $pin_x $pin_y "" $pin_x $pin_y]
      } else {
        incr loads
      }
    }
    dict lappend ties $key [list $tie $x $y $loads]
  }

  set joined 0
  set added 0
  set number 0
  dict for {key points} $moved {
    set left {}
    foreach point $points {
      lassign $point iterm pin_x pin_y
      set best ""
      set nearest ""
      set position 0
      foreach item [dict get $ties $key] {
        lassign $item tie x y loads
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$loads < $fanout && $distance <= $reach && ($nearest eq "" || $distance < $nearest)} {
          set nearest $distance
          set best $position
        }
        incr position
      }
      if {$best eq ""} {
        lappend left $point
        continue
      }
      lassign [lindex [dict get $ties $key] $best] tie x y loads
      dict set ties $key [lreplace [dict get $ties $key] $best $best [list $tie $x $y [incr loads]]]
      $iterm disconnect
      $iterm connect [tie_net $tie]
      incr joined
    }
    if {![llength $left]} continue

    lassign $key cell region
    set master [[ord::get_db] findMaster $cell]
    foreach cluster [tie_clusters $left $fanout $reach] {
      while {[$block findInst [set name "${region}_tie[incr number]"]] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {}
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [dict get $::tie_cells $cell]] connect $net
      foreach point $cluster {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      lassign [median_point $cluster] x y
      $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $tie setPlacementStatus PLACED
      odb::dbStringProperty_create $tie region $region
      dict lappend ties $key [list $tie $x $y [llength $cluster]]
      incr added
    }
  }

  # ties that lost every pin
  set removed 0
  foreach tie [tie_insts] {
    set net [tie_net $tie]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  utl::report "Rejoined ties: $joined moved pins on ties with room, $added new ties, $removed removed."
  report_ties $report $fanout $reach_um
}

# every tie within fanout and reach of its pins, in its pins' region
proc report_ties {file fanout reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set loads {}
  set widest 0
  set farthest 0
  set errors {}
  foreach tie [tie_insts] {
    set net [tie_net $tie]
    set box [$tie getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set points {}
    set region [tie_region $tie]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $tie} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lappend points [list $iterm $pin_x $pin_y]
        if {[$load getGroup] ne "NULL" && [region_name [$load getGroup]] ne $region} {
          lappend errors "[$tie getName] in $region drives [$load getName] in [region_name [$load getGroup]]"
        }
      }
    }
    set count [llength $points]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      incr count [llength [$net getBTerms]]
    }
    dict incr counts [list [[$tie getMaster] getName] $region]
    dict incr loads $count
    if {$count == 0} {
      lappend errors "[$tie getName] drives nothing"
    } elseif {$count > $fanout} {
      lappend errors "[$tie getName] drives $count pins"
    }
    if {[llength $points]} {
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      lappend xs $x
      lappend ys $y
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set widest [expr {max($widest, $span)}]
      set distance [reach $points $x $y]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > round($reach_um * $dbu)} {
        lappend errors "[$tie getName] reaches [format %.1f [expr {$distance / double($dbu)}]] um"
      }
    }
  }

  set lines [list [format "%-14s %-12s %6s" cell region ties]]
  set total 0
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "%-14s %-12s %6d" {*}$key [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  lappend lines [format "%-27s %6d" total $total] ""
  lappend lines [format "%-8s %6s" pins ties]
  set pins 0
  foreach count [lsort -integer [dict keys $loads]] {
    lappend lines [format "%-8d %6d" $count [dict get $loads $count]]
    incr pins [expr {$count * [dict get $loads $count]}]
  }
  lappend lines "" "tied pins $pins, largest fanout [tcl::mathfunc::max {*}[dict keys $loads]] (limit $fanout)"
  lappend lines [format "farthest pin %.1f um from its tie (limit %.1f), widest net %.1f um half-perimeter" \
    [expr {$farthest / double($dbu)}] $reach_um [expr {$widest / double($dbu)}]]
  set stream [open $file w]
  puts $stream [join $lines \n]
  foreach error $errors {
    puts $stream "error: $error"
  }
  close $stream
  utl::report [join [lrange $lines end-1 end] \n]
  if {[llength $errors]} {
    utl::error FLW 72 "[llength $errors] ties break the sharing rules, the first: [lindex $errors 0]"
  }
}
