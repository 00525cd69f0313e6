source [file join [file dirname [info script]] setup.tcl]

# the latest rising clock arrival at a pin; enables reach the gated clock pins as
# data through the clock gates, so only clock paths count
proc clock_arrival {pin} {
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![string match "*(clock *" [$path tag]]} continue
    set arrival [sta::time_sta_ui [$path arrival]]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

# clock arrival at every register and SRAM clock pin, late at the given corner
proc report_clock_tree {file corner} {
  global macro
  sta::worst_slack_cmd max
  set arrivals {}
  set sram_arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }

  # an SRAM's clock pin is timed through its arcs to A_DOUT, so its arrival is
  # taken at the gate that drives it
  foreach pin [get_pins -quiet */A_CLK] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set arrival [clock_arrival $driver]
    if {$arrival ne ""} {
      lappend sram_arrivals [list [get_full_name $pin] $arrival]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {!$count} {
    utl::error FLW 40 "No clock arrival found at any register."
  }
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set lines [list "clock tree, late arrivals at the $corner corner (ns)" \
    [format "registers %d, insertion %.3f to %.3f, mean %.3f, skew %.3f" $count $low $high $mean [expr {$high - $low}]]]
  set srams [lmap item $sram_arrivals {lindex $item 1}]
  if {[llength $srams]} {
    set first [expr {min($low, [tcl::mathfunc::min {*}$srams])}]
    set last [expr {max($high, [tcl::mathfunc::max {*}$srams])}]
    lappend lines [format "with the SRAM clock pins, insertion %.3f to %.3f, skew %.3f" $first $last [expr {$last - $first}]]
  }
  lappend lines {*}[tree_cells]
  foreach item [lsort -index 0 $sram_arrivals] {
    lappend lines [format "%-40s %.3f" {*}$item]
  }
  utl::report [join $lines \n]
  set stream [open $file w]
  puts $stream [join $lines \n]
  close $stream
  sta::redirect_file_append_begin $file
  report_clock_latency -clock clk -digits 3
  sta::redirect_file_end
}

# points of a list of pins, as {pin x y} in database units
proc pin_points {pins} {
  lmap pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    list $pin $x $y
  }
}

# groups of at most size points, split across the wider side so that every group but
# a few is full; a group wider and higher than span together, in database units, is
# split again
proc partition {points size {span ""}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && ($span eq "" || $width + $height <= $span))} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {$count * ($groups / 2) / $groups}]
  concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [partition [lrange $sorted $half end] $size $span]
}

proc centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
}

# input capacitance of a pin at the slow corner, in fF
proc pin_capacitance {pin} {
  expr {1e15 * [[$pin liberty_port] capacitance [sta::find_scene slow] max]}
}

# the smallest buffer whose estimated load stays within its share: the pins' own
# capacitance at the slow corner and star wire from the buffer at the clock layer's
# 0.145 fF/um
proc sized_buffer {points x y} {
  set wire 0.0
  set pins 0.0
  foreach point $points {
    set wire [expr {$wire + abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
    set pins [expr {$pins + [pin_capacitance [lindex $point 0]]}]
  }
  set load [expr {$pins + 0.145 * [microns $wire]}]
  foreach {cell limit} {sg13g2_buf_4 40 sg13g2_buf_8 100} {
    if {$load <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# one buffer at the centre of each group, driving its pins; returns the new inputs
proc buffer_groups {groups name} {
  set inputs {}
  foreach group $groups {
    lassign [centre $group] x y
    set buffer [insert_buffer -buffer_cell [sized_buffer $group $x $y] \
      -load_pins [lmap point $group {lindex $point 0}] \
      -location [list [microns $x] [microns $y]] -buffer_name $name]
    lappend inputs [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
  }
  return $inputs
}

# latest clock arrival among sinks; an SRAM clock pin is taken at its driver
proc sink_arrival {pins} {
  global macro
  set worst ""
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
      set worst $arrival
    }
  }
  return $worst
}

# clock and register pins below a gated net, through the tree's buffers
proc gated_sinks {net} {
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] || [string match sg13g2_dly* [get_property $cell ref_name]]} {
      lappend sinks {*}[gated_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend sinks $pin
    }
  }
  return $sinks
}

# the always-on tree level by level, from the clock pin to the gates and free
# registers, with its wire and its power at the typical corner, where it switches in
# every cycle whatever the load
proc report_always_on {file} {
  set block [ord::get_db_block]
  set net [[$block findBTerm clk] getNet]
  set level [list $net]
  set lines [list "always-on tree, level by level (buffers, cells, half-perimeter wire of the nets they drive)"]
  set cells {}
  set depth 0
  while {[llength $level]} {
    set next {}
    set masters {}
    set wire 0
    set ends {}
    foreach net $level {
      set box [$net getTermBBox]
      incr wire [expr {[$box dx] + [$box dy]}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
          dict incr masters $master
          lappend cells [get_cells [$inst getName]]
          lappend next [[$inst findITerm X] getNet]
        } else {
          dict incr ends $master
        }
      }
    }
    if {[dict size $masters] || [dict size $ends]} {
      lappend lines [format "level %d: %s; wire %.0f um; ends %s" $depth \
        [join [lmap {master count} $masters {list $count $master}] ", "] [microns $wire] \
        [join [lmap {master count} $ends {list $count $master}] ", "]]
    }
    set level $next
    incr depth
  }
  lappend lines "always-on buffers and delay cells: [llength $cells]"
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clkdelay* [$inst getName]]} {
      dict incr delays [[$inst getMaster] getName]
    }
  }
  lappend lines "delay cells in the tree: [join [lmap {master count} $delays {list $count $master}] {, }]"
  sta::redirect_string_begin
  report_power -instances $cells -scene typ -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  foreach line [split $text \n] {
    if {[llength $line] == 5 && [string is double [lindex $line 3]]} {
      set total [expr {$total + [lindex $line 3]}]
    }
  }
  lappend lines [format "always-on buffer power at the typical corner: %.3f mW" [expr {1e3 * $total}]]
  utl::report [join $lines \n]
  set stream [open $file a]
  puts $stream \n[join $lines \n]
  close $stream
}

# cells of the clock network by kind and their area: above the gates every buffer and
# delay cell is always on; below them they are told apart by name
proc tree_cells {} {
  set kinds {always-on clkleaf leaf clkbranch upper clkdelay_root "root delay" clkdelay_leaf "leaf delay"}
  set counts {}
  set areas {}
  set pending [list [list [[[ord::get_db_block] findBTerm clk] getNet] always-on]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net side
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        lappend pending [list [[$inst findITerm GCLK] getNet] gated]
        continue
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
      set kind always-on
      if {$side eq "gated"} {
        set kind other
        foreach {prefix name} [lrange $kinds 1 end] {
          if {[string match $prefix* [$inst getName]]} {
            set kind $name
          }
        }
      }
      dict incr counts $kind
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
      lappend pending [list [[$inst findITerm X] getNet] $side]
    }
  }
  set lines [list "clock network cells by kind (count, area in um2)"]
  foreach kind {leaf upper "root delay" "leaf delay" other always-on} {
    if {[dict exists $counts $kind]} {
      lappend lines [format "  %-12s %6d %10.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
  }
  return $lines
}

read_stage place
read_constraints
set_max_transition $max_slew [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# units and hubs
# the always-on tree reaches each unit at hub buffers that drive its gates and free
# registers; the hub places reported are the centres of the units' registers
set gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set clock_net [get_nets [$root_net getName]]
set free [get_pins -of_objects $clock_net -filter "direction == input"]
set free [lmap pin $free {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  set pin
}]
set hubs {}
foreach gate $gates {
  set unit [lindex [split [get_full_name $gate] .] 0]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach point [pin_points [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
    dict lappend hubs $unit $point
  }
}
foreach pin $free {
  dict lappend hubs [lindex [split [get_full_name $pin] .] 0] {*}[pin_points [list $pin]]
}
dict for {unit points} $hubs {
  dict set hub_places $unit [centre $points]
}
utl::report "[llength $gates] clock gates in [dict size $hub_places] units; [llength $free] registers run free."
dict for {unit place} $hub_places {
  utl::report [format "  hub %-20s %8.1f %8.1f" $unit [microns [lindex $place 0]] [microns [lindex $place 1]]]
}

# gated trees
# leaf buffers take eight registers each by position, fewer where eight would spread
# over more than 150 um of width and height, and levels of at most eight buffers
# above them end in one root buffer; the gate stands at the root, so that the weak
# gate output drives no wire
set leaf_span [expr {150 * $dbu}]
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set level [pin_points [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  if {[llength $level] > 1} {
    set level [buffer_groups [partition $level 8 $leaf_span] clkleaf]
  }
  while {[llength $level] > 1} {
    set level [buffer_groups [partition $level 8] clkbranch]
  }
  lassign [lindex $level 0] pin x y
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
utl::report "Gated trees: [llength [get_cells -quiet clkleaf*]] leaf buffers and [llength [get_cells -quiet clkbranch*]] buffers above them under [llength $gates] gates."

# always-on tree
# the gates and free registers of each hub in groups of 8 under a hub buffer, then
# levels of at most 6 by position up to one buffer, and a buffer at the clock pin
set level {}
dict for {unit place} $hub_places {
  set loads {}
  foreach pin [get_pins -of_objects $clock_net -filter "direction == input"] {
    if {[lindex [split [get_full_name $pin] .] 0] eq $unit} {
      lappend loads $pin
    }
  }
  if {[llength $loads]} {
    lappend level {*}[buffer_groups [partition [pin_points $loads] 8] clkhub_$unit]
  }
}
set always_on [llength $level]
set depth 1
while {[llength $level] > 1} {
  set level [buffer_groups [partition $level 6] clktrunk_$depth]
  incr always_on [llength $level]
  incr depth
}
foreach bterm_pin [[$block findBTerm clk] getBPins] {
  set box [$bterm_pin getBBox]
}
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {max([$box yMin], [[$block getCoreArea] yMin]) + 5 * $dbu}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lindex $level 0 0] \
  -location [list [microns $pin_x] [microns $pin_y]] -buffer_name clkroot
incr always_on
utl::report "Always-on tree: $always_on buffers in [expr {$depth + 1}] levels to [dict size $hub_places] hubs."

# long clock wires, on the trunk and across wide banks
estimate_parasitics -placement
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# each gate gets a delay at its root, between it and its root buffer, sized so that
# its latest register comes within 0.1 ns of the latest of all: one cell, or two
# where the longest cell is too short. Balancing delay thus runs only while the gate
# is open (the SRAM wrappers' pin and control gates take theirs at their clock input,
# below), and free registers get theirs in front of them. The SRAM clocks and the
# registers that capture the read data aim 0.2 ns earlier, and no later, because the
# reads into the multipliers end in the engine's banks within the cycle. The SRAM
# read paths can spare the time, and the SRAM inputs gain hold within the skew limit.
set delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_2 0.13}
set sram_lead 0.2
set sram_clock_lead 0.2

# the cell whose delay at the slow corner is nearest the need, or in mode below the
# longest that does not exceed it
proc delay_cell {need {mode nearest}} {
  set best ""
  foreach {cell delay} $::delay_cells {
    if {$mode eq "below"} {
      set best $cell
      if {$delay <= $need} break
    } elseif {$best eq "" || abs($need - $delay) < abs($need - $best_delay)} {
      set best $cell
      set best_delay $delay
    }
  }
  return $best
}

# the root delay cell that a gate drives, if any
proc root_delay {output} {
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match clkdelay_root* [get_full_name $cell]]} {
      return $cell
    }
  }
  return ""
}

proc reads_sram {register} {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] && [get_property [get_cells -of_objects $driver] ref_name] eq $::macro} {
      return 1
    }
  }
  return 0
}

# the pin and control gates of each SRAM wrapper take the request of a unit up to
# 1,750 um away at their enables; their balancing delay goes to the gate's clock
# input, so that the gate's clock is as late as its registers' launch (design
# review, finding 18), at the cost of always-on delay cells
proc delay_above {gate} {
  global macro
  set name [get_full_name $gate]
  set unit [lindex [split $name .] 0]
  set memory [get_cells -quiet $unit.memory]
  expr {[llength $memory] && [get_property $memory ref_name] eq $macro &&
        [regexp {\.(pin|control)_gate\.gate$} $name]}
}

# groups as {kind pin sinks lead}: kind gate puts delay at the gate's output, input
# at the gate's clock input, free in front of the registers
proc balance_groups {} {
  global gates free macro sram_lead sram_clock_lead
  set groups {}
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [gated_sinks [get_nets -of_objects $output]]
    set lead 0.0
    foreach sink $sinks {
      set cell [get_cells -of_objects $sink]
      if {[get_property $cell ref_name] eq $macro} {
        set lead $sram_clock_lead
        break
      }
      if {[reads_sram $cell]} {
        set lead $sram_lead
      }
    }
    if {[delay_above $gate]} {
      lappend groups [list input [get_pins [get_full_name $gate]/CLK] $sinks $lead]
    } else {
      lappend groups [list gate $output $sinks $lead]
    }
  }
  set drivers {}
  foreach pin $free {
    dict lappend drivers [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]] $pin
  }
  dict for {driver pins} $drivers {
    lappend groups [list free $pins $pins 0.0]
  }
  return $groups
}

set groups [balance_groups]
set leading {}
foreach group $groups {
  lassign $group kind pin sinks lead
  if {$lead > 0} {
    foreach sink $sinks {
      dict set leading [get_full_name $sink] $lead
    }
  }
}
# the latest group is taken before any delay, so that a delay cell that overshoots is
# sized down again rather than followed by the rest
sta::worst_slack_cmd max
set latest 0.0
foreach group $groups {
  lassign $group kind pin sinks lead
  set arrival [sink_arrival $sinks]
  if {$arrival ne "" && $arrival + $lead > $latest} {
    set latest [expr {$arrival + $lead}]
    set latest_pin [get_full_name [lindex $pin 0]]
  }
}
utl::report [format "Latest group before balancing: %.3f ns, below %s." $latest $latest_pin]
set added 0
set resized 0
set swapped {}
for {set pass 1} {$pass <= 8} {incr pass} {
  sta::worst_slack_cmd max
  set inserts {}
  set swaps {}
  foreach group $groups {
    lassign $group kind pin sinks lead
    set arrival [sink_arrival $sinks]
    if {$arrival eq ""} continue
    set need [expr {$latest - 0.1 - $arrival - $lead}]
    set cell [expr {$kind eq "gate" ? [root_delay $pin] : ""}]
    if {$cell ne ""} {
      # the cell is resized by its own delay against the table's, since its load
      # makes it slower or faster; a tree that the longest cell leaves early gets a
      # second cell, and a cell resized twice stays, since it swings between two sizes
      if {($need < 0.04 && $need > ($lead > 0 ? -0.04 : -0.1)) || [dict exists $swapped [get_full_name $cell]] &&
          [dict get $swapped [get_full_name $cell]] >= 2} continue
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set delay [expr {[clock_arrival $output] - [clock_arrival $input]}]
      set ratio [expr {$delay / [dict get $delay_cells [get_property $cell ref_name]]}]
      set master [delay_cell [expr {($delay + $need) / $ratio}]]
      if {$master eq [get_property $cell ref_name] && $need <= -0.1} {
        set master [delay_cell [expr {($delay + $need) / $ratio}] below]
      }
      if {$master ne [get_property $cell ref_name]} {
        lappend swaps [list $cell $master]
      } elseif {$need >= 0.04} {
        lappend inserts [list $kind $pin $need]
      }
    } elseif {$need >= 0.04} {
      lappend inserts [list $kind $pin $need]
    }
  }

  # resizing leaves the estimated wires stale, which the next insertion refuses
  # (EST-0104), so the resizes come last and the wires are estimated again after them
  foreach item $inserts {
    lassign $item kind pin need
    lassign [centre [pin_points $pin]] x y
    if {$kind eq "gate"} {
      insert_buffer -buffer_cell [delay_cell $need] -net [get_nets -of_objects $pin] \
        -location [list [microns $x] [microns $y]] -buffer_name clkdelay_root
    } else {
      insert_buffer -buffer_cell [delay_cell $need below] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name clkdelay_$kind
    }
  }
  foreach item $swaps {
    replace_cell {*}$item
    dict incr swapped [get_full_name [lindex $item 0]]
  }
  utl::report [format "Balance pass %d: latest %.3f ns, %d delay cells added, %d resized." $pass $latest \
    [llength $inserts] [llength $swaps]]
  incr added [llength $inserts]
  incr resized [llength $swaps]
  if {![llength $inserts] && ![llength $swaps]} break
  detailed_placement
  estimate_parasitics -placement
}
set above 0
foreach gate $gates {
  if {[delay_above $gate]} {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $gate]/CLK]] -filter "direction == output"]]
    while {[string match clkdelay* [get_full_name $driver]]} {
      incr above
      set input [get_pins -of_objects $driver -filter "direction == input"]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    }
  }
}
set roots [get_cells -quiet clkdelay_root*]
set chained 0
foreach gate $gates {
  set cell [root_delay [get_pins -of_objects $gate -filter "direction == output"]]
  if {$cell ne "" && [root_delay [get_pins -of_objects $cell -filter "direction == output"]] ne ""} {
    incr chained
  }
}
utl::report "Balanced the gated trees with $added delay cells ($resized resizes): [llength $roots] at the roots below the gates ($chained trees with two or more), $above at the clock inputs of the SRAM wrappers' pin and control gates."

# delay cells and their delays at the slow corner
set delays {}
foreach cell [get_cells -quiet clkdelay*] {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set output [get_pins -of_objects $cell -filter "direction == output"]
  dict lappend delays [get_property $cell ref_name] [expr {[clock_arrival $output] - [clock_arrival $input]}]
}
dict for {master values} $delays {
  utl::report [format "  %-22s %4d, %.3f to %.3f ns" $master [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# early leaves
# a bank that stretches along an SRAM strip reaches its near registers well before its
# far ones, and the SRAM reads into the multipliers cross banks with no time to spare;
# a leaf buffer whose registers are all more than 0.25 ns ahead of the latest gets a
# delay cell at its input, and registers hung on a delay cell get a buffer in front
set early_limit 0.25
set leaf_cells 0
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::worst_slack_cmd max
  set early {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro} continue
    set arrival [clock_arrival $pin]
    set name [get_full_name $pin]
    if {$arrival ne "" && [dict exists $leading $name]} {
      set arrival [expr {$arrival + [dict get $leading $name]}]
    }
    if {$arrival ne "" && $latest - $arrival > $early_limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict lappend early [get_full_name $driver] [list $pin $arrival]
    }
  }
  set inserted 0
  dict for {driver items} $early {
    set need [expr {$latest - 0.1 - [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]}]
    if {$need < 0.08} continue
    set driver [get_pins $driver]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set cell [get_cells -of_objects $driver]
    if {[llength $loads] == [llength $items] && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set pins [get_pins -of_objects $cell -filter "direction == input"]
      lassign [centre [pin_points $pins]] x y
      set delay [delay_cell $need below]
    } else {
      # a buffer in front of the registers themselves is sized by their load, since a
      # sg13g2_buf_2 before six registers 300 um apart broke the clock-pin slew in route-3
      set points [pin_points [lmap item $items {lindex $item 0}]]
      set pins [lmap point $points {lindex $point 0}]
      lassign [centre $points] x y
      set delay [sized_buffer $points $x $y]
    }
    insert_buffer -buffer_cell $delay -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name clkdelay_leaf
    incr inserted
  }
  incr leaf_cells $inserted
  if {!$inserted} break
  detailed_placement
  estimate_parasitics -placement
}
utl::report "Gave early leaves $leaf_cells delay cells."

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
read_constraints
set_max_transition $max_slew [current_design]
estimate_parasitics -placement
detailed_placement

report_clock_tree $build/cts/clock_tree.rpt slow
report_always_on $build/cts/clock_tree.rpt
report_timing_groups $build/cts/timing_before_repair.rpt slow
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
  write_stage cts tree
  exit
}

# repair at the slow and fast corners together
# with a setup margin, since routing read 0.45 ns worse than this estimate in route-1;
# hold keeps 0.04 ns, since repair stops short of its own margin and the sign-off's
# extraction reads hold up to 0.015 ns worse
set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -setup -skip_last_gasp -setup_margin 0.1
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -setup_margin 0.1 -skip_buffering
}
repair_timing -hold -hold_margin 0.04
detailed_placement
check_placement -verbose

# cells that repair added, by name
set known {}
foreach name $before {
  dict set known $name 1
}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} continue
  if {![regexp {^[a-z_]+} [$inst getName] prefix]} {
    set prefix other
  }
  dict incr added $prefix
}
utl::report "Repair added [join [lmap {prefix count} $added {list $count $prefix}] {, }] cells."

write_stage cts
report_timing_groups $build/cts/timing.rpt slow
