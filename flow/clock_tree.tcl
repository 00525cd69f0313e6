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
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    }
  }
  set lines [list "clock tree, late arrivals at the $corner corner (ns)" \
    [format "registers %d, insertion %.3f to %.3f, mean %.3f, skew %.3f" $count $low $high $mean [expr {$high - $low}]] \
    "tree buffers $buffers"]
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

# groups of at most size points, split in halves across the wider side
proc partition {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [partition [lrange $sorted 0 [expr {$half - 1}]] $size] [partition [lrange $sorted $half end] $size]
}

proc centre {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
}

# the smallest buffer whose estimated load stays within its share: pins at 5 fF and
# star wire from the buffer at the clock layer's 0.145 fF/um
proc sized_buffer {points x y} {
  set wire 0.0
  foreach point $points {
    set wire [expr {$wire + abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
  }
  set load [expr {5.0 * [llength $points] + 0.145 * [microns $wire]}]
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

read_stage place
read_constraints
set_max_transition $max_slew [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk] getNet]

# units and hubs
# each unit's gates go to one hub at the centre of the unit's gated registers, so that
# the always-on tree reaches one point per unit and distance is carried below the gates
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
foreach gate $gates {
  set unit [lindex [split [get_full_name $gate] .] 0]
  lassign [dict get $hub_places $unit] x y
  set inst [sta::sta_to_db_inst $gate]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
utl::report "Placed [llength $gates] clock gates at [dict size $hub_places] unit hubs; [llength $free] registers run free."
dict for {unit place} $hub_places {
  utl::report [format "  hub %-20s %8.1f %8.1f" $unit [microns [lindex $place 0]] [microns [lindex $place 1]]]
}
estimate_parasitics -placement

# gated trees
# the fanout limit of 8 holds on clock nets too, so leaf clusters take 8 sinks at most;
# only the nets below the gates are listed, so the builder neither buffers the
# always-on tree nor balances the gated trees against each other
set gated_nets {}
foreach gate $gates {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 1} {
    lappend gated_nets [[sta::sta_to_db_net $net] getName]
  }
}
clock_tree_synthesis -clk_nets [join $gated_nets " "] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sg13g2_buf_4 -distance_between_buffers 250 \
  -dont_use_dummy_load

# tree buffers over the fanout limit
# in a compact bank the upper levels of a gated tree get no buffer, so that its root
# drives 16 or 32 buffers; each group of 8 of them, by position, gets a buffer of its own
set split 0
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]] \
    -filter "direction == input"]
  if {[llength $loads] <= 8} continue
  set points [pin_points $loads]
  set groups [expr {int(ceil([llength $points] / 8.0))}]
  set size [expr {int(ceil([llength $points] / double($groups)))}]
  incr split [llength [buffer_groups [partition $points $size] clkbuf_split]]
}
utl::report "Split the loads of tree buffers over the fanout limit with $split buffers."

# leaf buffers with registers far apart
# each group of registers beyond reach of its buffer gets a buffer at the group's centre
set reach [expr {150.0 * $dbu}]
set far 0
foreach buffer [get_cells -quiet -filter "ref_name =~ sg13g2_buf_*" clkbuf_*] {
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  lassign [[sta::sta_to_db_pin $output] getAvgXY] found x0 y0
  set remote {}
  foreach point [pin_points [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
    lassign $point pin x y
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] &&
        abs($x - $x0) + abs($y - $y0) > $reach} {
      lappend remote $point
    }
  }
  if {[llength $remote]} {
    incr far [llength [buffer_groups [partition $remote 8] clkbuf_far]]
  }
}
utl::report "Gave registers beyond 150 um of their leaf buffer $far buffers of their own."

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

# long clock wires, on the trunk and from the gates to their trees
estimate_parasitics -placement
repair_clock_nets
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# each gate gets delay cells at its output until its latest register is within 0.1 ns
# of the latest of all, so that balancing delay runs only while the gate is open
# (the SRAM wrappers' pin and control gates at their clock input, below);
# free registers get theirs in front of them. The SRAM clocks and the registers that
# capture the read data aim 0.15 ns earlier, which the reads into the multipliers
# need and the SRAM read paths can spare
set delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08}
set sram_lead 0.15
proc delay_cell {need} {
  foreach {cell delay} $::delay_cells {
    if {$need >= $delay} break
  }
  return $cell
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
  global gates free macro sram_lead
  set groups {}
  foreach gate $gates {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [gated_sinks [get_nets -of_objects $output]]
    set lead 0.0
    foreach sink $sinks {
      set cell [get_cells -of_objects $sink]
      if {[get_property $cell ref_name] eq $macro || [reads_sram $cell]} {
        set lead $sram_lead
        break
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
set added 0
for {set pass 1} {$pass <= 8} {incr pass} {
  sta::worst_slack_cmd max
  set arrivals {}
  set latest 0.0
  foreach group $groups {
    lassign $group kind pin sinks lead
    set arrival [sink_arrival $sinks]
    if {$arrival eq ""} continue
    lappend arrivals [list $kind $pin [expr {$arrival + $lead}]]
    set latest [expr {max($latest, $arrival + $lead)}]
  }
  set inserted 0
  foreach item $arrivals {
    lassign $item kind pin arrival
    set need [expr {$latest - 0.1 - $arrival}]
    if {$need < 0.04} continue
    lassign [centre [pin_points $pin]] x y
    if {$kind eq "gate"} {
      insert_buffer -buffer_cell [delay_cell $need] -net [get_nets -of_objects $pin] \
        -location [list [microns $x] [microns $y]] -buffer_name clkdelay
    } else {
      insert_buffer -buffer_cell [delay_cell $need] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name clkdelay
    }
    incr inserted
  }
  utl::report [format "Balance pass %d: latest %.3f ns, %d delay cells added." $pass $latest $inserted]
  incr added $inserted
  if {!$inserted} break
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
utl::report "Balanced the gated trees with $added delay cells, [expr {$added - $above}] below the gates and $above at the clock inputs of the SRAM wrappers' pin and control gates."

# early leaves
# a wide bank's tree reaches its near registers well before its far ones, and the SRAM
# reads into the multipliers cross banks with no time to spare; a leaf buffer whose
# registers are all more than 0.2 ns ahead of the latest gets a delay cell at its
# input, and registers hung on a buffer that also drives the tree get theirs in front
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
    if {$arrival ne "" && $latest - $arrival > 0.2} {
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
      set delay [delay_cell $need]
    } else {
      # a buffer in front of the registers themselves is sized by their load, since a
      # sg13g2_buf_2 before six registers 300 um apart broke the clock-pin slew in route-3
      set points [pin_points [lmap item $items {lindex $item 0}]]
      set pins [lmap point $points {lindex $point 0}]
      lassign [centre $points] x y
      set delay [sized_buffer $points $x $y]
    }
    insert_buffer -buffer_cell $delay -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name clkdelay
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
report_timing_groups $build/cts/timing_before_repair.rpt slow
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} {
  write_stage cts tree
  exit
}

# repair at the slow and fast corners together
# with a margin, since routing read 0.45 ns worse than this estimate in route-1
repair_timing -setup -skip_last_gasp -setup_margin 0.1
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_timing -setup -skip_last_gasp -setup_margin 0.1 -skip_buffering
}
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

write_stage cts
report_timing_groups $build/cts/timing.rpt slow
report_always_on $build/cts/clock_tree.rpt
