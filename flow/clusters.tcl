# registers behind each clock gate, as {gate {inst ...}}; SRAM clock pins are left out
proc gated_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set registers {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
        lappend registers $sink
      }
    }
    if {[llength $registers]} {
      dict set banks [$inst getName] $registers
    }
  }
  return $banks
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
  lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# groups of at most eight points split across the wider side, and again while a group
# spans more than 150 um of width and height, as the tree stage makes its leaves
proc leaf_groups {points span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count == 1 || ($count <= 8 && $width + $height <= $span)} {
    return [list [expr {$width + $height}]]
  }
  set groups [expr {max(2, ($count + 7) / 8)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count * ($groups / 2) / $groups}]
  concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [leaf_groups [lrange $sorted $half end] $span]
}

# spread of every bank: box, reach from its median point, and the leaves that the tree
# stage would make, with their mean half-perimeter; returns {gate {leaves wire}}
proc report_banks {banks file title} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lines [list $title [format "%-52s %5s %7s %7s %7s %6s %7s" gate flops width height reach leaves leaf_um]]
  set totals {}
  dict for {gate registers} $banks {
    set points [lmap inst $registers {inst_centre $inst}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x [median $xs]
    set y [median $ys]
    set reach 0
    foreach point $points {
      set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    set leaves [leaf_groups $points [expr {150 * $dbu}]]
    set wire [tcl::mathop::+ {*}$leaves]
    dict set totals $gate [list [llength $leaves] $wire]
    lappend lines [format "%-52s %5d %7.1f %7.1f %7.1f %6d %7.1f" $gate [llength $registers] \
      [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
      [microns $reach] [llength $leaves] [microns [expr {$wire / [llength $leaves]}]]]
  }
  set leaf_count [tcl::mathop::+ {*}[lmap {gate item} $totals {lindex $item 0}]]
  set leaf_wire [tcl::mathop::+ {*}[lmap {gate item} $totals {lindex $item 1}]]
  lappend lines [format "%d registers under %d gates: %d leaves, %.0f um of leaf half-perimeter" \
    [llength [concat {*}[dict values $banks]]] [dict size $banks] $leaf_count [microns $leaf_wire]]
  utl::report [lindex $lines end]
  set stream [open $file a]
  puts $stream [join $lines \n]\n
  close $stream
  return $totals
}

# registers tied to the SRAM strips, as {inst kind}: kind pin for those that read or
# drive an SRAM pin or stand in a flood unit's channel, cone for those that capture the
# logic fed by the table read registers or launch into it (the engine's strip and lane
# registers, whose products take the read data along the whole strip)
proc strip_registers {} {
  set block [ord::get_db_block]
  set bound {}
  set pending {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set register [$other getInst]
        if {![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
        dict set bound $register pin
        set group [$register getGroup]
        if {[$iterm isOutputSignal] && [[$other getMTerm] getName] eq "D" &&
            $group ne "NULL" && [[$group getRegion] getName] eq "logic_band"} {
          lappend pending [[$register findITerm Q] getNet]
        }
      }
    }
  }

  set cone {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?df} $master]} {
        if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $bound $inst]} {
          dict set bound $inst cone
        }
      } elseif {![dict exists $cone $inst] && ![[$inst getMaster] isBlock] && $master ne "sg13g2_slgcp_1"} {
        dict set cone $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  dict for {inst flag} $cone {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      set register [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
      if {$register ne "" && [regexp {^sg13g2_s?df} [[$register getMaster] getName]] &&
          ![dict exists $bound $register]} {
        dict set bound $register cone
      }
    }
  }

  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group ne "NULL" && [[$group getRegion] getName] ne "logic_band"} {
      dict set bound $inst pin
    }
  }
  return $bound
}

# the stretch of one axis, as the interval of the other pins of each data net; the
# wire of these nets does not grow while the register stays where the sum of its
# distances to the intervals is least, and the point of that set nearest the centre
# is taken
proc free_point {intervals position centre} {
  set candidates [list $position $centre]
  foreach interval $intervals {
    lappend candidates {*}$interval
  }
  set best ""
  foreach candidate $candidates {
    set cost 0
    foreach interval $intervals {
      lassign $interval low high
      incr cost [expr {max(0, $low - $candidate, $candidate - $high)}]
    }
    if {$best eq "" || $cost < $best} {
      set best $cost
      set low_end $candidate
      set high_end $candidate
    } elseif {$cost == $best} {
      set low_end [expr {min($low_end, $candidate)}]
      set high_end [expr {max($high_end, $candidate)}]
    }
  }
  expr {min(max($centre, $low_end), $high_end)}
}

# the point where a register's data nets are no longer than now and that is nearest the
# centre of its bank; the clock, scan, enable and reset pins do not count
proc pull_point {inst centre_x centre_y} {
  set x_intervals {}
  set y_intervals {}
  foreach pin {D Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    lappend x_intervals [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    lappend y_intervals [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  lassign [inst_centre $inst] x y
  if {![llength $x_intervals]} {
    return [list $x $y]
  }
  list [free_point $x_intervals $x $centre_x] [free_point $y_intervals $y $centre_y]
}

# The placer's wire model pulls a gate's registers together only at the edge of the
# gated net, so each register moves, as far as its data nets allow without growing,
# towards the median point of its bank, with the ties that it drives. The rest of the
# placement stays, since a second global placement around the moved registers lost
# 0.08 and 0.43 ns of setup at global route in two trials (run tree-3). A register goes
# to the nearest bin of 20 x 19 um whose cells stay within 75% of its area, a little over
# the placement density, so that legalization moves its neighbours little.
proc cluster_registers {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  file delete $file
  set banks [gated_banks]
  report_banks $banks $file "gated registers after global placement (um)"

  # a bank that is more than half in the read logic stays along its strip as a whole
  set bound [strip_registers]
  set targets {}
  set strip_banks {}
  dict for {gate registers} $banks {
    set cone 0
    foreach inst $registers {
      if {[dict exists $bound $inst] && [dict get $bound $inst] eq "cone"} {
        incr cone
      }
    }
    if {2 * $cone > [llength $registers]} {
      lappend strip_banks $gate
      continue
    }
    set points [lmap inst $registers {inst_centre $inst}]
    set centre_x [median [lmap point $points {lindex $point 0}]]
    set centre_y [median [lmap point $points {lindex $point 1}]]
    foreach inst $registers {
      if {[dict exists $bound $inst] && [dict get $bound $inst] eq "pin"} continue
      lassign [inst_centre $inst] x y
      lassign [pull_point $inst $centre_x $centre_y] target_x target_y
      set distance [expr {abs($target_x - $centre_x) + abs($target_y - $centre_y)}]
      if {abs($target_x - $x) + abs($target_y - $y) > 10 * $dbu} {
        lappend targets [list $inst $target_x $target_y $distance]
      }
    }
  }

  set band ""
  foreach region [$block getRegions] {
    if {[$region getName] eq "logic_band"} {
      set band [lindex [$region getBoundaries] 0]
    }
  }
  if {$band eq ""} {
    utl::error FLW 73 "No logic band fence to cluster the registers in."
  }
  set site [[lindex [$block getRows] 0] getSite]
  set bin_width [expr {42 * [$site getWidth]}]
  set bin_height [expr {5 * [$site getHeight]}]
  set columns [expr {([$band xMax] - [$band xMin]) / $bin_width}]
  set rows [expr {([$band yMax] - [$band yMin]) / $bin_height}]
  set room [expr {0.75 * $bin_width * $bin_height}]

  # area of the cells that stay, by bin
  set leaving {}
  foreach item $targets {
    dict set leaving [lindex $item 0] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $leaving $inst]} continue
    lassign [inst_centre $inst] x y
    set column [expr {($x - [$band xMin]) / $bin_width}]
    set bin_row [expr {($y - [$band yMin]) / $bin_height}]
    if {$column < 0 || $bin_row < 0 || $column >= $columns || $bin_row >= $rows} continue
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set key [list $column $bin_row]
    set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
  }

  set moved 0
  set travel 0
  foreach item [lsort -integer -index 3 $targets] {
    lassign $item inst x y
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set column [expr {min($columns - 1, max(0, ($x - [$band xMin]) / $bin_width))}]
    set bin_row [expr {min($rows - 1, max(0, ($y - [$band yMin]) / $bin_height))}]
    set found ""
    for {set ring 0} {$found eq "" && $ring < $columns + $rows} {incr ring} {
      set nearest ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
          set key [list [expr {$column + $dx}] [expr {$bin_row + $dy}]]
          lassign $key c r
          if {$c < 0 || $r < 0 || $c >= $columns || $r >= $rows} continue
          if {[info exists used($key)] && $used($key) + $area > $room} continue
          if {$nearest eq "" || abs($dx) < $nearest} {
            set nearest [expr {abs($dx)}]
            set found $key
          }
        }
      }
    }
    if {$found eq ""} {
      utl::error FLW 74 "No room left in the logic band for [$inst getName]."
    }
    set used($found) [expr {[info exists used($found)] ? $used($found) + $area : $area}]

    # the target itself where it lies in the bin found, else the bin's centre
    lassign $found c r
    set low_x [expr {[$band xMin] + $c * $bin_width}]
    set low_y [expr {[$band yMin] + $r * $bin_height}]
    set new_x [expr {min(max($x, $low_x), $low_x + $bin_width) - [$master getWidth] / 2}]
    set new_y [expr {min(max($y, $low_y), $low_y + $bin_height) - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    set dx [expr {$new_x - $old_x}]
    set dy [expr {$new_y - $old_y}]
    $inst setLocation $new_x $new_y
    incr travel [expr {abs($dx) + abs($dy)}]
    incr moved

    # each tie drives one pin until the ties are shared, so it follows its register
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
      set tie [$driver getInst]
      lassign [$tie getLocation] tie_x tie_y
      $tie setLocation [expr {$tie_x + $dx}] [expr {$tie_y + $dy}]
    }
  }
  utl::report "Banks left along the SRAM strips: [join $strip_banks {, }]."
  utl::report [format "Pulled %d registers towards the middle of their banks, %.0f um in all." $moved [microns $travel]]
  report_banks $banks $file "gated registers pulled, $moved moved (um)"
  return $moved
}
